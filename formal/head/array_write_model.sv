module cpc_head_array_model #(
  parameter int MAC_COLUMNS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   select_valid,
  input  logic                   select_last,
  input  logic                   select_final,
  input  logic [MAC_COLUMNS-1:0] select_columns,
  input  logic [1:0]             select_layer,
  output logic                   write_valid,
  output logic [1:0]             write_layer,
  output logic                   due
);

  logic       pass_end;
  logic [2:0] column_count;
  logic       stage_valid [1:7];
  logic [2:0] stage_count [1:7];
  logic [1:0] stage_layer [1:7];
  logic [2:0] words_left;
  logic [1:0] words_layer;
  logic       stages_busy;

  // The words of a pass are written nine to eleven cycles after the last
  // pixel of its last slot is selected, one a cycle in column order.
  assign pass_end = select_valid && select_last && select_final;

  always_comb begin
    column_count = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      column_count = column_count + 3'(select_columns[c]);
    end
    stages_busy = 1'b0;
    for (int k = 1; k <= 7; k++) begin
      stages_busy = stages_busy || stage_valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 7; k++) begin
        stage_valid[k] <= 1'b0;
      end
      words_left <= '0;
      write_valid <= 1'b0;
    end else begin
      stage_valid[1] <= pass_end && column_count != 3'd0;
      for (int k = 2; k <= 7; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
      end
      words_left <= words_left - 3'(words_left != 3'd0) + (stage_valid[7] ? stage_count[7] : 3'd0);
      write_valid <= words_left != 3'd0 && words_layer != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    stage_count[1] <= column_count;
    stage_layer[1] <= select_layer;
    for (int k = 2; k <= 7; k++) begin
      stage_count[k] <= stage_count[k - 1];
      stage_layer[k] <= stage_layer[k - 1];
    end
    if (stage_valid[7]) begin
      words_layer <= stage_layer[7];
    end
    write_layer <= words_layer;
  end

  assign due = stages_busy || words_left != 3'd0 || write_valid;

endmodule
