module cpc_head_select_rules #(
  parameter bit CHECK = 1'b0,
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
  input logic [1:0]             select_layer
);

  logic       past_valid;
  logic       pass_start;
  logic       pass_end;
  logic [4:0] start_age;
  logic [4:0] end_age;
  logic [1:0] start_layer;

  logic scheduled;
  logic spaced;
  logic ended;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // pixel 0 and the last pixel of the last slot of a pass
  assign pass_start = select_valid && select_last && select_pixel == 3'd0;
  assign pass_end = select_valid && select_last && select_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_age <= 5'd31;
      end_age <= 5'd31;
    end else begin
      start_age <= pass_start ? 5'd0 : (start_age == 5'd31 ? 5'd31 : start_age + 5'd1);
      end_age <= pass_end ? 5'd0 : (end_age == 5'd31 ? 5'd31 : end_age + 5'd1);
    end
    if (pass_start) begin
      start_layer <= select_layer;
    end
  end

  assign scheduled = (~(select_valid ? select_columns : '0) | column_scheduled) == '1;
  assign spaced = !pass_start || start_age >= 5'd20;
  assign ended = !pass_end || (end_age >= 5'd20 && start_age <= 5'd7 && !pass_start && select_layer == start_layer);

  always_comb begin
    if (past_valid && !rst) begin
      if (CHECK) begin
        assert (scheduled);
        assert (spaced);
        assert (ended);
      end else begin
        assume (scheduled);
        assume (spaced);
        assume (ended);
      end
    end
  end

endmodule
