module cpc_mac_array_props #(
  parameter int MAC_COLUMNS = 3,
  parameter bit MUTANT = 1'b0
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   select_valid,
  input logic [2:0]             select_pixel,
  input logic                   select_last,
  input logic                   select_final,
  input logic [2:0]             select_pass,
  input logic [MAC_COLUMNS-1:0] pending,
  input logic [2:0]             pass_index_q
);

  logic       started_q = 1'b0;
  logic       written_q = 1'b0;
  logic [2:0] other_index_q;
  logic [2:0] clean_index;
  logic [2:0] mutant_index;

  cpc_select_rules #(
    .DRIVER (1'b0)
  ) u_rules (
    .clk          (clk),
    .rst          (rst),
    .select_valid (select_valid),
    .select_pixel (select_pixel),
    .select_last  (select_last),
    .select_final (select_final),
    .select_pass  (select_pass)
  );

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    if (started_q && pending != '0) begin
      written_q <= 1'b1;
    end
  end

  // pass index as the other version loads it
  always_ff @(posedge clk) begin
    if (select_valid & select_last & ((select_pixel == 3'd0) == MUTANT)) begin
      other_index_q <= select_pass;
    end
  end

  assign clean_index = MUTANT ? other_index_q : pass_index_q;
  assign mutant_index = MUTANT ? pass_index_q : other_index_q;

  // the index is read only while a column's word is pending
  always_comb begin
    if (started_q && pending != '0) begin
      assert (pass_index_q == other_index_q);
    end
    if (started_q && select_valid && select_last && select_pixel != 3'd0) begin
      assert (clean_index == select_pass);
    end
    if (started_q && select_valid && select_last && select_pixel > 3'd1) begin
      assert (mutant_index == select_pass);
    end
  end

  // every column writes, and the versions differ after a pass was written
  always_comb begin
    if (started_q) begin
      cover (pending == '1);
      cover (written_q && pass_index_q != other_index_q);
    end
  end

endmodule

`ifdef MUTANT_RTL
bind cpc_mac_array cpc_mac_array_props #(.MAC_COLUMNS (MAC_COLUMNS), .MUTANT (1'b1)) u_props (.*);
`else
bind cpc_mac_array cpc_mac_array_props #(.MAC_COLUMNS (MAC_COLUMNS), .MUTANT (1'b0)) u_props (.*);
`endif
