module cpc_head_column_gate_check (
  input logic clk,
  input logic rst,
  input logic scheduled,
  input logic busy,
  input logic operand_valid_q,
  input logic product_valid_q,
  input logic partial_valid_q,
  input logic sum_valid_q,
  input logic sum_last_q,
  input logic result_valid_q,
  input logic scaled_valid_q,
  input logic rounded_valid_q,
  input logic pending_q
);

  logic       past_valid;
  logic       gate_closed;
  logic [8:0] control;
  logic [8:0] control_held;

  initial past_valid = 1'b0;

  assign control = {operand_valid_q, product_valid_q, partial_valid_q, sum_valid_q, sum_last_q,
                    result_valid_q, scaled_valid_q, rounded_valid_q, pending_q};

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    gate_closed <= !(scheduled || busy || rst);
    control_held <= control;
  end

  // a cycle with the gate's enable low leaves the control registers as they were
  always_comb begin
    if (past_valid && gate_closed) begin
      assert (control == control_held);
    end
  end

endmodule

bind cpc_mac_column cpc_head_column_gate_check u_gate_check (.*);
