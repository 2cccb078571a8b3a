module cpc_head_mac_layer_check (
  input logic       clk,
  input logic       head_write_valid,
  input logic [1:0] head_write_layer
);

  logic past_valid;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (past_valid) begin
      cover (head_write_valid);
    end
  end

  cpc_head_write_rules #(
    .CHECK (1'b1)
  ) u_write_rules (
    .clk             (clk),
    .act_write_valid (head_write_valid),
    .act_write_layer (head_write_layer)
  );

endmodule

bind cpc_mac_array cpc_head_mac_layer_check u_layer_check (.*);
