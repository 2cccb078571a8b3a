module cpc_head_layer_check (
  input logic       clk,
  input logic       act_write_valid,
  input logic [1:0] act_write_layer,
  input logic       word_arrives
);

  logic past_valid;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  cpc_head_write_rules u_write_rules (.*);

  // the layer test of word_arrives never decides
  always_comb begin
    if (past_valid) begin
      assert (word_arrives == act_write_valid);
      cover (word_arrives);
    end
  end

endmodule

bind cpc_head cpc_head_layer_check u_layer_check (.*);
