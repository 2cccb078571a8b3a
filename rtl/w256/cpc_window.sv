module cpc_window #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               ctu_read,
  input  logic [3:0]                         act_read,
  input  logic                               weight_read,
  input  logic [3:0]                         footprint_place,
  input  logic                               footprint_slot,
  input  logic [2:0]                         weight_pass,
  input  logic                               weight_load,
  input  logic [2:0]                         weight_tap,
  input  logic                               weight_half,
  input  logic [3:0]                         weight_kind,
  input  logic [3:0]                         head_slot,
  input  logic [127:0]                       ctu_read_data,
  input  logic [3:0][63:0]                   act_read_data,
  input  logic [255:0]                       weight_read_data,
  input  logic                               select_slot,
  input  logic [2:0]                         select_position,
  input  logic                               select_pad_left,
  input  logic                               select_pad_top,
  output logic [8:0][7:0]                    window_pixels,
  output logic [MAC_COLUMNS-1:0][8:0][7:0]   column_weights,
  output logic [MAC_COLUMNS-1:0]             column_bias_load,
  output logic [MAC_COLUMNS-1:0]             column_scale_load,
  output logic [MAC_COLUMNS-1:0]             column_shift_load,
  output logic [MAC_COLUMNS-1:0][15:0]       column_bias,
  output logic [MAC_COLUMNS-1:0][15:0]       column_scale,
  output logic [MAC_COLUMNS-1:0][4:0]        column_shift,
  output logic                               head_load_valid,
  output logic [3:0]                         head_load_slot,
  output logic [127:0]                       head_load_data,
  output logic [255:0]                       weight_word
);

  // footprint placements
  localparam logic [3:0] PLACE_CTU_ROW = 4'd1;
  localparam logic [3:0] PLACE_CTU_EDGE = 4'd4;
  localparam logic [3:0] PLACE_ACT_LOW = 4'd7;
  localparam logic [3:0] PLACE_ACT_HIGH = 4'd10;
  localparam logic [3:0] PLACE_ACT_BOTH = 4'd13;
  localparam logic [3:0] PLACE_SMALL_TOP = 4'd14;
  localparam logic [3:0] PLACE_SMALL_BOTTOM = 4'd15;

  // kinds of parameter rows
  localparam logic [3:0] KIND_BIAS = 4'd5;
  localparam logic [3:0] KIND_SCALE = 4'd7;
  localparam logic [3:0] KIND_SHIFT = 4'd9;
  localparam logic [3:0] KIND_HEAD = 4'd10;

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_CTU = 2'd1;
  localparam logic [1:0] SOURCE_ACT = 2'd2;
  localparam logic [1:0] SOURCE_ACT_UPPER = 2'd3;

  function automatic int column_channels(int c);
    return (16 - c + MAC_COLUMNS - 1) / MAC_COLUMNS;
  endfunction

  function automatic int column_start(int c);
    int start;
    start = 0;
    for (int k = 0; k < c; k++) begin
      start += column_channels(k);
    end
    return start;
  endfunction

  function automatic logic [15:0] parameter_lanes(logic [255:0] row, int channel);
    int lane;
    int half;
    lane = 2 * (channel % 8);
    half = channel / 8;
    return {row[16 * (lane + 1) + 8 * half +: 8], row[16 * lane + 8 * half +: 8]};
  endfunction

  logic         ctu_read_q [1:2];
  logic [3:0]   act_read_q [1:3];
  logic         weight_read_q [1:2];
  logic [3:0]   place_q [1:3];
  logic         slot_q [1:3];
  logic [2:0]   pass_q [1:3];
  logic         weight_load_q [1:3];
  logic [2:0]   weight_tap_q [1:3];
  logic         weight_half_q [1:3];
  logic [3:0]   weight_kind_q [1:3];
  logic [3:0]   head_slot_q [1:2];

  logic [127:0] ctu_data_q;
  logic [63:0]  act_data_q [4];
  logic [255:0] weight_data_q;
  logic         head_valid_q;
  logic [3:0]   head_slot_out_q;

  // footprint store, two slots of three rows
  // Byte 0 of a row holds the input column left of the tile. L3 and L4 keep
  // the input rows of their second output row in bytes 9 to 16.
  logic [7:0]   footprint_q [2][3][17];

  logic [8:0][7:0] next_weight_q [MAC_COLUMNS];

  logic [63:0]  act_word;
  logic [63:0]  act_upper;
  logic [2:0]   edge_write;
  logic [1:0]   low_source [3];
  logic [1:0]   high_source [3];

  // read tags, aligned with the data
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_read_q <= '{default: '0};
      act_read_q <= '{default: '0};
      weight_read_q <= '{default: '0};
      place_q <= '{default: '0};
      weight_load_q <= '{default: '0};
      weight_kind_q <= '{default: '0};
      head_valid_q <= 1'b0;
    end else begin
      ctu_read_q[1] <= ctu_read;
      ctu_read_q[2] <= ctu_read_q[1];
      act_read_q[1] <= act_read;
      act_read_q[2] <= act_read_q[1];
      act_read_q[3] <= act_read_q[2];
      weight_read_q[1] <= weight_read;
      weight_read_q[2] <= weight_read_q[1];
      place_q[1] <= footprint_place;
      place_q[2] <= place_q[1];
      place_q[3] <= place_q[2];
      weight_load_q[1] <= weight_load;
      weight_load_q[2] <= weight_load_q[1];
      weight_load_q[3] <= weight_load_q[2];
      weight_kind_q[1] <= weight_kind;
      weight_kind_q[2] <= weight_kind_q[1];
      weight_kind_q[3] <= weight_kind_q[2];
      head_valid_q <= weight_kind_q[2] == KIND_HEAD;
    end
  end

  always_ff @(posedge clk) begin
    slot_q[1] <= footprint_slot;
    slot_q[2] <= slot_q[1];
    slot_q[3] <= slot_q[2];
    pass_q[1] <= weight_pass;
    pass_q[2] <= pass_q[1];
    pass_q[3] <= pass_q[2];
    weight_tap_q[1] <= weight_tap;
    weight_tap_q[2] <= weight_tap_q[1];
    weight_tap_q[3] <= weight_tap_q[2];
    weight_half_q[1] <= weight_half;
    weight_half_q[2] <= weight_half_q[1];
    weight_half_q[3] <= weight_half_q[2];
    head_slot_q[1] <= head_slot;
    head_slot_q[2] <= head_slot_q[1];
    head_slot_out_q <= head_slot_q[2];
  end

  // read-data registers
  always_ff @(posedge clk) begin
    if (ctu_read_q[2]) begin
      ctu_data_q <= ctu_read_data;
    end
    for (int m = 0; m < 4; m++) begin
      if (act_read_q[2][m]) begin
        act_data_q[m] <= act_read_data[m];
      end
    end
    if (weight_read_q[2]) begin
      weight_data_q <= weight_read_data;
    end
  end

  // footprint writes
  always_comb begin
    act_word = '0;
    for (int m = 0; m < 4; m++) begin
      act_word = act_word | (act_data_q[m] & {64{act_read_q[3][m]}});
    end
  end

  assign act_upper = {32'd0, act_word[63:32]};

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      edge_write[row] = place_q[3] == PLACE_CTU_EDGE + 4'(row);
      low_source[row] = SOURCE_NONE;
      high_source[row] = SOURCE_NONE;
      if (place_q[3] == PLACE_CTU_ROW + 4'(row)) begin
        low_source[row] = SOURCE_CTU;
        high_source[row] = SOURCE_CTU;
      end
      if (place_q[3] == PLACE_ACT_LOW + 4'(row)) begin
        low_source[row] = SOURCE_ACT;
      end
      if (place_q[3] == PLACE_ACT_HIGH + 4'(row)) begin
        high_source[row] = SOURCE_ACT;
      end
    end

    // the middle input row of an L3 tile serves both of its output rows
    if (place_q[3] == PLACE_ACT_BOTH) begin
      low_source[2] = SOURCE_ACT;
      high_source[0] = SOURCE_ACT;
    end

    // an L4 word holds two input rows of four pixels
    if (place_q[3] == PLACE_SMALL_TOP) begin
      low_source[1] = SOURCE_ACT;
      low_source[2] = SOURCE_ACT_UPPER;
      high_source[0] = SOURCE_ACT_UPPER;
    end
    if (place_q[3] == PLACE_SMALL_BOTTOM) begin
      high_source[1] = SOURCE_ACT;
      high_source[2] = SOURCE_ACT_UPPER;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      if (edge_write[row]) begin
        footprint_q[slot_q[3]][row][0] <= ctu_data_q[127:120];
      end
      for (int b = 0; b < 8; b++) begin
        case (low_source[row])
          SOURCE_CTU: footprint_q[slot_q[3]][row][1 + b] <= ctu_data_q[8 * b +: 8];
          SOURCE_ACT: footprint_q[slot_q[3]][row][1 + b] <= act_word[8 * b +: 8];
          SOURCE_ACT_UPPER: footprint_q[slot_q[3]][row][1 + b] <= act_upper[8 * b +: 8];
          default: ;
        endcase
        case (high_source[row])
          SOURCE_CTU: footprint_q[slot_q[3]][row][9 + b] <= ctu_data_q[64 + 8 * b +: 8];
          SOURCE_ACT: footprint_q[slot_q[3]][row][9 + b] <= act_word[8 * b +: 8];
          SOURCE_ACT_UPPER: footprint_q[slot_q[3]][row][9 + b] <= act_upper[8 * b +: 8];
          default: ;
        endcase
      end
    end
  end

  // window select and broadcast
  always_comb begin
    for (int ky = 0; ky < 3; ky++) begin
      for (int kx = 0; kx < 3; kx++) begin
        window_pixels[3 * ky + kx] = footprint_q[select_slot][ky][2 * select_position + kx];
        if ((kx == 0 && select_pad_left) || (ky == 0 && select_pad_top)) begin
          window_pixels[3 * ky + kx] = '0;
        end
      end
    end
  end

  // kernel lanes of each column
  // Byte lane L of half h of a row sits at bits 16L + 8h, so a column's lane
  // of both halves comes from 16 neighbouring read-data bits.
  always_ff @(posedge clk) begin
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      for (int g = 0; g < column_channels(c); g++) begin
        if (pass_q[3] == 3'(g) && weight_load_q[3]) begin
          for (int t = 0; t < 4; t++) begin
            if (weight_tap_q[3] == 3'(t)) begin
              next_weight_q[c][t] <= weight_data_q[16 * (column_start(c) + g) +: 8];
              next_weight_q[c][t + 5] <= weight_data_q[16 * (column_start(c) + g) + 8 +: 8];
            end
          end
          if (weight_tap_q[3] == 3'd4) begin
            next_weight_q[c][4] <= weight_half_q[3] ? weight_data_q[16 * (column_start(c) + g) + 8 +: 8]
                                                    : weight_data_q[16 * (column_start(c) + g) +: 8];
          end
        end
      end
    end
  end

  // bias, scale and shift lanes, registered in the columns
  // A bias or scale row holds channels 0 to 7 in half 0 and 8 to 15 in half 1,
  // two byte lanes a channel.
  always_comb begin
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      column_weights[c] = next_weight_q[c];
      column_bias_load[c] = 1'b0;
      column_scale_load[c] = 1'b0;
      column_shift_load[c] = 1'b0;
      column_bias[c] = '0;
      column_scale[c] = '0;
      column_shift[c] = '0;
      for (int g = 0; g < column_channels(c); g++) begin
        if (pass_q[3] == 3'(g)) begin
          column_bias_load[c] = weight_kind_q[3] == KIND_BIAS;
          column_scale_load[c] = weight_kind_q[3] == KIND_SCALE;
          column_shift_load[c] = weight_kind_q[3] == KIND_SHIFT;
          column_bias[c] = parameter_lanes(weight_data_q, column_start(c) + g);
          column_scale[c] = parameter_lanes(weight_data_q, column_start(c) + g);
          column_shift[c] = weight_half_q[3] ? weight_data_q[16 * (column_start(c) + g) + 8 +: 5]
                                             : weight_data_q[16 * (column_start(c) + g) +: 5];
        end
      end
    end
  end

  // head words, one half of the row
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      head_load_data[8 * b +: 8] = weight_half_q[3] ? weight_data_q[16 * b + 8 +: 8] : weight_data_q[16 * b +: 8];
    end
  end

  assign head_load_valid = head_valid_q;
  assign head_load_slot = head_slot_out_q;
  assign weight_word = weight_data_q;

endmodule
