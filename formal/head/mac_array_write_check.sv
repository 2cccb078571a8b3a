module cpc_head_mac_write_check #(
  parameter int MAC_COLUMNS = 3
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   select_valid,
  input logic [MAC_COLUMNS-1:0] select_columns,
  input logic [MAC_COLUMNS-1:0] column_scheduled,
  input logic [2:0]             select_pixel,
  input logic                   select_last,
  input logic                   select_final,
  input logic [1:0]             select_layer,
  input logic                   head_write_valid,
  input logic [1:0]             head_write_layer,
  input logic                   busy
);

  logic       past_valid;
  logic       write_valid;
  logic [1:0] write_layer;
  logic       due;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  cpc_head_array_model #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_model (.*);

  cpc_head_select_rules #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_select_rules (.*);

  cpc_head_array_busy_rule #(
    .CHECK (1'b1)
  ) u_busy_rule (
    .clk        (clk),
    .rst        (rst),
    .due        (due),
    .array_busy (busy)
  );

  // the head unit's writes are those of the model
  always_comb begin
    if (!past_valid) begin
      assume (rst);
    end
    if (past_valid) begin
      assert (head_write_valid == write_valid);
      assert (!write_valid || head_write_layer == write_layer);
      cover (head_write_valid && head_write_layer == 2'd3);
    end
  end

endmodule

bind cpc_mac_array cpc_head_mac_write_check #(.MAC_COLUMNS(MAC_COLUMNS)) u_write_check (.*);
