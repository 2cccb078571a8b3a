module capture_rtl_tb;

  `include "capture_setup.svh"

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  held_inputs held = '0;
  wire [CHAINS-1:0] scan_out;

  // scan_en stays low: the registers are loaded directly, and capture gives
  // every clock gate its functional enable
  cpc dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    `include "capture_ports.svh"
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  logic [FLOPS-1:0] values [PATTERNS];
  held_inputs inputs [PATTERNS];
  string folder;

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  `include "capture_clocks.svh"
  `include "capture_registers.svh"

  `include "capture_macros_rtl.svh"

  initial begin
    logic [FLOPS-1:0] state;
    int after_file;
    int read_data_file;
    int wrong;

    if (!$value$plusargs("folder=%s", folder)) fail("no +folder given");
    $readmemb({folder, "/values.mem"}, values);
    $readmemb({folder, "/held.mem"}, inputs);
    if ($isunknown(values[PATTERNS - 1]) || $isunknown(inputs[PATTERNS - 1])) begin
      fail({"pattern files in ", folder, " are short or unreadable"});
    end
    read_data_file = $fopen({folder, "/read_data.txt"}, "r");
    after_file = $fopen({folder, "/after.txt"}, "w");
    if (read_data_file == 0 || after_file == 0) fail({"no read data from the netlist simulation in ", folder});
    check_widths();

    for (int mode = 0; mode < MODES; mode++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        held = inputs[pattern];
        load_registers(values[pattern]);
        load_macros(read_data_file, mode, pattern);
        #1;

        // every register must read back as loaded before the clock
        read_registers(state);
        wrong = 0;
        for (int index = 0; index < FLOPS; index++) begin
          if (state[index] !== 1'bz && state[index] !== values[pattern][index]) wrong++;
        end
        if (wrong) fail($sformatf("%0d registers do not hold pattern %0d after loading", wrong, pattern));

        capture_edges(mode);
        read_registers(state);
        $fwrite(after_file, "capture %0d %0d\n%b\n", mode, pattern, state);
      end
    end

    $fclose(after_file);
    $display("scan capture RTL: %0d captures of %0d patterns in %0d clock modes", MODES * PATTERNS, PATTERNS, MODES);
    $display("BENCH PASS");
    $finish;
  end

endmodule
