module cpc_mac_array #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               select_valid,
  input  logic [MAC_COLUMNS-1:0]             select_columns,
  input  logic [MAC_COLUMNS-1:0]             column_scheduled,
  input  logic [2:0]                         select_pixel,
  input  logic                               select_first,
  input  logic                               select_last,
  input  logic                               select_final,
  input  logic [1:0]                         select_layer,
  input  logic [4:0]                         select_tile,
  input  logic [2:0]                         select_pass,
  input  logic [8:0][7:0]                    window_pixels,
  input  logic [MAC_COLUMNS-1:0][8:0][7:0]   column_weights,
  input  logic [MAC_COLUMNS-1:0]             column_bias_load,
  input  logic [MAC_COLUMNS-1:0]             column_scale_load,
  input  logic [MAC_COLUMNS-1:0]             column_shift_load,
  input  logic [MAC_COLUMNS-1:0][15:0]       column_bias,
  input  logic [MAC_COLUMNS-1:0][15:0]       column_scale,
  input  logic [MAC_COLUMNS-1:0][4:0]        column_shift,
  output logic [3:0]                         act_write_request,
  output logic [7:0]                         act_write_address,
  output logic [63:0]                        act_write_data,
  output logic                               head_write_valid,
  output logic [1:0]                         head_write_layer,
  output logic [3:0]                         head_write_channel,
  output logic                               busy
);

  logic [2:0]             operand_pixel_q;
  logic                   operand_first_q;
  logic                   operand_last_q;
  logic                   operand_final_q;
  logic [2:0]             product_pixel_q;
  logic                   product_first_q;
  logic                   product_last_q;
  logic                   product_final_q;
  logic [2:0]             partial_pixel_q;
  logic                   partial_first_q;
  logic                   partial_last_q;
  logic                   partial_final_q;
  logic [7:0]             sum_select_q;
  logic                   sum_final_q;
  logic [7:0]             result_select_q;
  logic                   result_final_q;
  logic [7:0]             scaled_select_q;
  logic                   scaled_final_q;
  logic [7:0]             rounded_select_q;
  logic                   rounded_final_q;

  logic [1:0]             pass_layer_q;
  logic [4:0]             pass_tile_q;
  logic [2:0]             pass_index_q;

  logic [3:0]             write_request_q;
  logic [7:0]             write_address_q;
  logic [63:0]            write_data_q;
  logic                   head_valid_q;
  logic [1:0]             head_layer_q;
  logic [3:0]             head_channel_q;

  logic [MAC_COLUMNS-1:0][63:0] words;
  logic [MAC_COLUMNS-1:0] pending;
  logic [MAC_COLUMNS-1:0] column_busy;
  logic [MAC_COLUMNS-1:0] grant;
  logic [63:0]            granted_word;
  logic [3:0]             granted_channel;

  // pixel control shared by the columns
  always_ff @(posedge clk) begin
    operand_pixel_q <= select_pixel;
    operand_first_q <= select_first;
    operand_last_q <= select_last;
    operand_final_q <= select_final;
    product_pixel_q <= operand_pixel_q;
    product_first_q <= operand_first_q;
    product_last_q <= operand_last_q;
    product_final_q <= operand_final_q;
    partial_pixel_q <= product_pixel_q;
    partial_first_q <= product_first_q;
    partial_last_q <= product_last_q;
    partial_final_q <= product_final_q;
    sum_select_q <= 8'(1) << partial_pixel_q;
    sum_final_q <= partial_final_q;
    result_select_q <= sum_select_q;
    result_final_q <= sum_final_q;
    scaled_select_q <= result_select_q;
    scaled_final_q <= result_final_q;
    rounded_select_q <= scaled_select_q;
    rounded_final_q <= scaled_final_q;
  end

  // columns
  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_column
    cpc_mac_column u_column (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .scheduled      (column_scheduled[c]),
      .operand_load   (select_valid & select_columns[c]),
      .weight_load    (select_pixel == 3'd0),
      .pixels         (window_pixels),
      .weights        (column_weights[c]),
      .bias_load      (column_bias_load[c]),
      .scale_load     (column_scale_load[c]),
      .shift_load     (column_shift_load[c]),
      .bias           (column_bias[c]),
      .scale          (column_scale[c]),
      .shift          (column_shift[c]),
      .partial_pixel  (partial_pixel_q),
      .partial_first  (partial_first_q),
      .partial_last   (partial_last_q),
      .rounded_select (rounded_select_q),
      .rounded_final  (rounded_final_q),
      .write_grant    (grant[c]),
      .word           (words[c]),
      .word_pending   (pending[c]),
      .busy           (column_busy[c])
    );
  end

  // write address of the pass being requantized
  // Each pass is captured on its last slot and its words are written long
  // before the next last slot arrives, at least three slots later.
  always_ff @(posedge clk) begin
    if (select_valid & select_last & (select_pixel == 3'd0)) begin
      pass_layer_q <= select_layer;
      pass_tile_q <= select_tile;
      pass_index_q <= select_pass;
    end
  end

  // write arbitration, lowest column first
  always_comb begin
    grant = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      if (pending[c] && grant == '0) begin
        grant[c] = 1'b1;
      end
    end
  end

  always_comb begin
    granted_word = '0;
    granted_channel = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      if (grant[c]) begin
        granted_word = words[c];
        granted_channel = 4'(int'(pass_index_q) * MAC_COLUMNS + c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_request_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      write_request_q <= '0;
      head_valid_q <= 1'b0;
      if (pending != '0) begin
        write_request_q[{pass_layer_q[0], granted_channel[3]}] <= 1'b1;
        head_valid_q <= pass_layer_q != 2'd0;
      end
    end
  end

  // L4 words hold four pixels and the upper half is written as zero
  always_ff @(posedge clk) begin
    if (pending != '0) begin
      write_address_q <= {granted_channel[2:0], pass_tile_q};
      write_data_q <= (pass_layer_q == 2'd3) ? {32'd0, granted_word[31:0]} : granted_word;
      head_layer_q <= pass_layer_q;
      head_channel_q <= granted_channel;
    end
  end

  assign act_write_request = write_request_q;
  assign act_write_address = write_address_q;
  assign act_write_data = write_data_q;
  assign head_write_valid = head_valid_q;
  assign head_write_layer = head_layer_q;
  assign head_write_channel = head_channel_q;
  assign busy = (column_busy != '0) | (write_request_q != '0);

endmodule
