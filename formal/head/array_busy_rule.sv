module cpc_head_array_busy_rule #(
  parameter bit CHECK = 1'b0
) (
  input logic clk,
  input logic rst,
  input logic due,
  input logic array_busy
);

  logic past_valid;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (past_valid && !rst) begin
      if (CHECK) begin
        assert (!due || array_busy);
      end else begin
        assume (!due || array_busy);
      end
    end
  end

endmodule
