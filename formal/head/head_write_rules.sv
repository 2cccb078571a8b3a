module cpc_head_write_rules #(
  parameter bit CHECK = 1'b0
) (
  input logic       clk,
  input logic       act_write_valid,
  input logic [1:0] act_write_layer
);

  logic past_valid;
  logic layered;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  assign layered = !act_write_valid || act_write_layer != 2'd0;

  always_comb begin
    if (past_valid) begin
      if (CHECK) begin
        assert (layered);
      end else begin
        assume (layered);
      end
    end
  end

endmodule
