module scan_tb;

  parameter int SCAN_CHAINS = 21;

  // compared bits beyond the longest chain
  localparam int MARGIN = 128;
  localparam int SHOWN = 5;

  logic test_clock = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // Both clock ports take the test clock. The functional inputs stay low, so
  // both resets are asserted, which shift must not notice.
  cpc dut (
    .clk             (test_clock),
    .cfg_clk         (test_clock),
    .rst_n           (1'b0),
    .cfg_rst_n       (1'b0),
    .ctu_in_data     ('0),
    .ctu_in_valid    (1'b0),
    .ctu_in_last     (1'b0),
    .ctu_in_ready    (),
    .split_out_data  (),
    .split_out_valid (),
    .split_out_ready (1'b0),
    .s_axi_awaddr    ('0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_wdata     ('0),
    .s_axi_wstrb     ('0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_bresp     (),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    ('0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "chain_probes.svh"

  int flop_chain [FLOPS];
  int flop_position [FLOPS];
  bit flop_inverted [FLOPS];
  int chain_length [SCAN_CHAINS];
  bit last_inverted [SCAN_CHAINS];
  bit sent [SCAN_CHAINS][$];
  bit [31:0] generator [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int flop_mismatches;
  int bits_checked;

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  // flip-flop table, one row a probe
  task automatic read_table();
    string path;
    int fd;
    int count;
    int chain;
    int position;
    int inverted;

    if (!$value$plusargs("table=%s", path)) fail("no +table given");
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    count = 0;
    while ($fscanf(fd, "%d %d %d\n", chain, position, inverted) == 3) begin
      if (count >= FLOPS) fail($sformatf("%s holds more than %0d rows", path, FLOPS));
      if (chain < 0 || chain >= SCAN_CHAINS) fail($sformatf("%s row %0d: chain %0d", path, count + 1, chain));
      if (position != chain_length[chain]) fail($sformatf("%s row %0d: position %0d out of order", path, count + 1, position));
      flop_chain[count] = chain;
      flop_position[count] = position;
      flop_inverted[count] = inverted[0];
      chain_length[chain]++;
      last_inverted[chain] = inverted[0];
      count++;
    end
    if (!$feof(fd)) fail($sformatf("%s row %0d not understood", path, count + 1));
    $fclose(fd);
    if (count != FLOPS) fail($sformatf("%s holds %0d rows for %0d probes", path, count, FLOPS));
    foreach (chain_length[c]) begin
      if (chain_length[c] == 0) fail($sformatf("chain %0d is not in %s", c, path));
    end
  endtask

  // xorshift bit stream, a different one for each chain
  function automatic bit next_bit(int chain);
    bit [31:0] state;

    state = generator[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[chain] = state;
    return state[0];
  endfunction

  initial begin
    int seed;
    int longest;
    int cycles;
    bit expected;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    foreach (chain_length[c]) chain_length[c] = 0;
    read_table();

    longest = 0;
    foreach (chain_length[c]) begin
      longest = chain_length[c] > longest ? chain_length[c] : longest;
      generator[c] = 32'h9e37_79b9 * (c + 1) ^ seed;
    end
    cycles = longest + MARGIN;

    // shift
    // A bit driven before rising edge k leaves the chain at edge k + length,
    // through the last flip-flop's inverting output.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      foreach (chain_length[c]) begin
        if (cycle >= chain_length[c]) begin
          expected = sent[c][cycle - chain_length[c]] ^ !last_inverted[c];
          bits_checked++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < SHOWN) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end
        sent[c].push_back(next_bit(c));
        scan_in[c] = sent[c][cycle];
      end
      #1.5 test_clock = 1'b1;
      #2.5 test_clock = 1'b0;
    end

    // every flip-flop against its place and polarity in the map
    #1;
    for (int f = 0; f < FLOPS; f++) begin
      expected = !(sent[flop_chain[f]][cycles - 1 - flop_position[f]] ^ flop_inverted[f]);
      if (probe[f] !== expected) begin
        if (flop_mismatches < SHOWN) begin
          $display("chain %0d position %0d: output %b, expected %b", flop_chain[f], flop_position[f], probe[f], expected);
        end
        flop_mismatches++;
      end
    end

    foreach (mismatches[c]) begin
      if (mismatches[c]) $display("chain %0d: %0d of its bits wrong at scan_out", c, mismatches[c]);
    end
    $display("scan shift: %0d chains of %0d flip-flops, %0d bits checked at scan_out, %0d flip-flop outputs checked",
             SCAN_CHAINS, FLOPS, bits_checked, FLOPS);
    $display("FIGURE scan_chains %0d", SCAN_CHAINS);
    $display("FIGURE scan_flops %0d", FLOPS);
    $display("FIGURE scan_bits_checked %0d", bits_checked);
    if (mismatches.sum() || flop_mismatches) begin
      fail($sformatf("%0d bits wrong at scan_out, %0d flip-flops off their mapped place", mismatches.sum(), flop_mismatches));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
