module capture_tb;

  `include "capture_setup.svh"

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  held_inputs held = '0;

  cpc dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    `include "capture_ports.svh"
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [CHAINS-1:0] stream [PATTERNS * CYCLES];
  held_inputs inputs [PATTERNS];
  string folder;
  int unload_file;
  int read_data_file;

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  `include "capture_clocks.svh"

  // one pattern in, the last capture out
  task automatic shift(input int pattern, input string last_capture);
    if (last_capture != "") $fwrite(unload_file, "capture %s\n", last_capture);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern < 0 ? '0 : stream[pattern * CYCLES + cycle];
      #1;
      if (last_capture != "") $fwrite(unload_file, "%b\n", scan_out);
      #1 clk = 1'b1;
      cfg_clk = 1'b1;
      #2 clk = 1'b0;
      cfg_clk = 1'b0;
    end
  endtask

  `include "capture_macros.svh"

  initial begin
    string last;
    int captures;

    if (!$value$plusargs("folder=%s", folder)) fail("no +folder given");
    $readmemb({folder, "/shift.mem"}, stream);
    $readmemb({folder, "/held.mem"}, inputs);
    if ($isunknown(stream[PATTERNS * CYCLES - 1]) || $isunknown(inputs[PATTERNS - 1])) begin
      fail({"pattern files in ", folder, " are short or unreadable"});
    end

    // A first shift flushes the unknown start state, and the macros then get
    // known contents, because a read of a word that shift never wrote would
    // be unknown in the model.
    shift(-1, "");
    fill_macros();

    unload_file = $fopen({folder, "/unload.txt"}, "w");
    read_data_file = $fopen({folder, "/read_data.txt"}, "w");
    if (unload_file == 0 || read_data_file == 0) fail({"cannot write in ", folder});

    // Each load also unloads the capture before it. scan_en changes only
    // while both clocks are low, so every clock gate's latch takes its
    // functional enable before the capture edge.
    last = "";
    captures = 0;
    for (int mode = 0; mode < MODES; mode++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        held = inputs[pattern];
        shift(pattern, last);
        dump_macros(mode, pattern);
        scan_en = 1'b0;
        capture_edges(mode);
        scan_en = 1'b1;
        last = $sformatf("%0d %0d", mode, pattern);
        captures++;
      end
    end
    shift(-1, last);

    $fclose(unload_file);
    $fclose(read_data_file);
    $display("scan capture netlist: %0d captures of %0d flip-flops on %0d chains, %0d shift cycles each",
             captures, FLOPS, CHAINS, CYCLES);
    $display("BENCH PASS");
    $finish;
  end

endmodule
