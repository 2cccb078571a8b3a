module cpc_select_rules #(
  parameter bit DRIVER = 1'b0,
  parameter int FINAL_GAP = 16
) (
  input logic       clk,
  input logic       rst,
  input logic       select_valid,
  input logic [2:0] select_pixel,
  input logic       select_last,
  input logic       select_final,
  input logic [2:0] select_pass
);

  logic       started_q = 1'b0;
  logic [4:0] since_final_q = 5'(FINAL_GAP);
  logic       previous_reset_q;
  logic       previous_last_q;
  logic [2:0] previous_pixel_q;
  logic [2:0] previous_pass_q;

  logic       last_slot;
  logic       chain_kept;
  logic       final_late;
  logic       gap_kept;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    previous_reset_q <= rst;
    previous_last_q <= last_slot;
    previous_pixel_q <= select_pixel;
    previous_pass_q <= select_pass;
    if (last_slot & select_final) begin
      since_final_q <= '0;
    end else if (since_final_q < 5'(FINAL_GAP)) begin
      since_final_q <= since_final_q + 5'd1;
    end
  end

  // pixels of a last slot
  // A last slot's pixel 0 may not follow the final pixel of the one before
  // within FINAL_GAP cycles. L1 with its three channels gives exactly 16, and
  // the array's words need 6 + MAC_COLUMNS.
  assign last_slot = select_valid & select_last;
  assign chain_kept = !(last_slot && select_pixel != 3'd0)
                   || (!previous_reset_q && previous_last_q && select_pixel == previous_pixel_q + 3'd1 && select_pass == previous_pass_q);
  assign final_late = !(last_slot && select_final) || select_pixel != 3'd0;
  assign gap_kept = !(last_slot && select_pixel == 3'd0) || since_final_q >= 5'(FINAL_GAP);

  // asserted by the sequencer, assumed by the array
  always_comb begin
    if (!started_q) begin
      assume (rst);
    end else if (DRIVER) begin
      assert (chain_kept);
      assert (final_late);
      assert (gap_kept);
    end else begin
      assume (chain_kept);
      assume (final_late);
      assume (gap_kept);
    end
  end

endmodule
