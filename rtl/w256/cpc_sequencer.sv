module cpc_sequencer #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ctu_stored,
  input  logic                   ctu_arriving,
  output logic                   ctu_released,
  input  logic                   enable,
  input  logic                   head_tile_room,
  input  logic                   head_depth0_request,
  input  logic                   head_busy,
  output logic                   head_tile_start,
  input  logic                   array_busy,
  output logic                   core_idle,
  input  logic                   window_request,
  input  logic                   window_write,
  input  logic [8:0]             window_word,
  input  logic [1:0]             window_lane,
  input  logic [31:0]            window_write_data,
  input  logic [3:0]             window_strobe,
  output logic                   window_acknowledge,
  output logic                   window_granted,
  output logic [31:0]            window_read_data,
  output logic                   ctu_read,
  output logic [7:0]             ctu_address,
  output logic [3:0]             act_read,
  output logic [7:0]             act_address,
  output logic                   weight_request,
  output logic [7:0]             weight_address,
  output logic                   weight_write,
  output logic [255:0]           weight_write_data,
  input  logic [255:0]           weight_word,
  output logic [3:0]             footprint_place,
  output logic                   footprint_slot,
  output logic [2:0]             weight_pass,
  output logic                   weight_load,
  output logic [2:0]             weight_tap,
  output logic                   weight_half,
  output logic [3:0]             weight_kind,
  output logic [3:0]             head_slot,
  output logic                   select_valid,
  output logic                   select_slot,
  output logic [2:0]             select_position,
  output logic                   select_pad_left,
  output logic                   select_pad_top,
  output logic [MAC_COLUMNS-1:0] select_columns,
  output logic [MAC_COLUMNS-1:0] column_scheduled,
  output logic [2:0]             select_pixel,
  output logic                   select_first,
  output logic                   select_last,
  output logic                   select_final,
  output logic [1:0]             select_layer,
  output logic [4:0]             select_tile,
  output logic [2:0]             select_pass
);

  localparam int PASSES = (16 + MAC_COLUMNS - 1) / MAC_COLUMNS;

  // footprint placements
  localparam logic [3:0] PLACE_NONE = 4'd0;
  localparam logic [3:0] PLACE_CTU_ROW = 4'd1;
  localparam logic [3:0] PLACE_CTU_EDGE = 4'd4;
  localparam logic [3:0] PLACE_ACT_LOW = 4'd7;
  localparam logic [3:0] PLACE_ACT_HIGH = 4'd10;
  localparam logic [3:0] PLACE_ACT_BOTH = 4'd13;
  localparam logic [3:0] PLACE_SMALL_TOP = 4'd14;
  localparam logic [3:0] PLACE_SMALL_BOTTOM = 4'd15;

  // kinds of parameter rows
  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_BIAS = 4'd5;
  localparam logic [3:0] KIND_SCALE = 4'd7;
  localparam logic [3:0] KIND_SHIFT = 4'd9;
  localparam logic [3:0] KIND_HEAD = 4'd10;

  // weight memory rows
  localparam logic [7:0] TAP_FOUR_ROW = 8'd204;
  localparam logic [7:0] HEAD_ROW = 8'd230;
  localparam logic [7:0] BIAS_ROW = 8'd240;
  localparam logic [7:0] SCALE_ROW = 8'd244;
  localparam logic [7:0] SHIFT_ROW = 8'd248;

  // head words, counted from W1 word 204
  localparam logic [5:0] HEAD_PARAMETER_WORD = 6'd40;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    HEAD_WAIT,
    DEPTH0_WAIT,
    HEAD_LOAD
  } state_t;

  function automatic logic [MAC_COLUMNS-1:0] pass_columns(logic [2:0] pass);
    logic [MAC_COLUMNS-1:0] columns;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      columns[c] = int'(pass) * MAC_COLUMNS + c < 16;
    end
    return columns;
  endfunction

  state_t       state_q;
  logic [1:0]   layer_q;
  logic [4:0]   tile_q;
  logic [2:0]   pass_q;
  logic [3:0]   channel_q;
  logic [2:0]   cycle_q;
  logic         parity_q;
  logic [3:0]   load_slot_q;

  logic         ctu_released_q;
  logic         tile_start_q;
  logic         core_idle_q;

  logic         ctu_read_q;
  logic [3:0]   act_read_q;
  logic [7:0]   footprint_address_q;
  logic [3:0]   place_q;
  logic         footprint_slot_q;
  logic         weight_request_q;
  logic [7:0]   weight_address_q;
  logic         weight_write_q;
  logic [2:0]   weight_pass_q;
  logic         weight_load_q;
  logic [2:0]   weight_tap_q;
  logic         weight_half_q;
  logic [3:0]   weight_kind_q;
  logic [3:0]   head_slot_q;

  logic [7:0]   begin_q;
  logic         slot_pending_q;
  logic [1:0]   slot_layer_q;
  logic [4:0]   slot_tile_q;
  logic [2:0]   slot_pass_q;
  logic         slot_first_q;
  logic         slot_last_q;
  logic         slot_parity_q;

  logic         compute_active_q;
  logic [2:0]   compute_pixel_q;
  logic [1:0]   compute_layer_q;
  logic [4:0]   compute_tile_q;
  logic [2:0]   compute_pass_q;
  logic         compute_first_q;
  logic         compute_last_q;
  logic         compute_parity_q;

  logic         select_active_q;
  logic         select_valid_q;
  logic         select_slot_q;
  logic [2:0]   select_position_q;
  logic         select_pad_left_q;
  logic         select_pad_top_q;
  logic [MAC_COLUMNS-1:0] select_columns_q;
  logic [MAC_COLUMNS-1:0] scheduled_q;
  logic [2:0]   select_pixel_q;
  logic         select_first_q;
  logic         select_last_q;
  logic         select_final_q;
  logic [1:0]   select_layer_q;
  logic [4:0]   select_tile_q;
  logic [2:0]   select_pass_q;

  logic [3:0]   access_step_q;
  logic         armed_q;
  logic         acknowledge_q;
  logic         granted_q;
  logic [31:0]  read_data_q;
  logic         window_half_q;

  logic [4:0]   last_tile;
  logic [3:0]   last_channel;
  logic         stall;
  logic         issue;
  logic         slot_issue;
  logic         slot_end;
  logic         layer_end;
  logic         drained;
  logic [3:0]   last_load_slot;
  logic [1:0]   load_depth;

  logic [5:0]   kernel_first;
  logic [5:0]   kernel;
  logic [5:0]   head_word;
  logic         tap_read;
  logic         bias_read;
  logic         scale_read;
  logic         shift_read;
  logic [7:0]   weight_read_address;
  logic         weight_read_half;
  logic [3:0]   weight_read_kind;

  logic         footprint_valid;
  logic         footprint_ctu;
  logic [7:0]   footprint_address;
  logic [3:0]   footprint_place_next;
  logic [1:0]   row;
  logic [5:0]   input_row;

  logic [2:0]   position;
  logic         pad_left;
  logic         pad_top;
  logic         pixel_valid;
  logic         pixel_final;

  logic         access_idle;
  logic         access_take;
  logic         access_allowed;
  logic [1:0]   enable_history_q;
  logic [7:0]   window_row;
  logic         window_half;
  logic [31:0]  access_lane;

  // layer shape
  always_comb begin
    case (layer_q)
      2'd0: last_tile = 5'd31;
      2'd1: last_tile = 5'd7;
      2'd2: last_tile = 5'd1;
      default: last_tile = 5'd0;
    endcase
    last_channel = (layer_q == 2'd0) ? 4'd2 : 4'd15;
  end

  // a tile that feeds the head starts only when the output FIFO has room
  assign stall = (layer_q != 2'd0) && (cycle_q == 3'd0) && (pass_q == 3'd0) && (channel_q == 4'd0) && !head_tile_room;
  assign issue = (state_q == READ) && !stall;
  assign slot_issue = issue && (cycle_q == 3'd0);
  assign slot_end = issue && (cycle_q == 3'd7);
  assign layer_end = (tile_q == last_tile) && (pass_q == 3'(PASSES - 1)) && (channel_q == last_channel);

  assign drained = !slot_pending_q && !compute_active_q && !select_active_q && !array_busy;

  assign last_load_slot = (layer_q == 2'd0) ? 4'd12 : 4'd4;
  assign load_depth = 2'd3 - layer_q;

  // layer, tile, pass and channel loops
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      layer_q <= '0;
      tile_q <= '0;
      pass_q <= '0;
      channel_q <= '0;
      cycle_q <= '0;
      parity_q <= 1'b0;
      load_slot_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (ctu_stored && access_idle) begin
            state_q <= READ;
            layer_q <= 2'd0;
          end
        end
        READ: begin
          if (issue) begin
            cycle_q <= cycle_q + 3'd1;
          end
          if (slot_end) begin
            parity_q <= !parity_q;
            if (channel_q != last_channel) begin
              channel_q <= channel_q + 4'd1;
            end else begin
              channel_q <= '0;
              if (pass_q != 3'(PASSES - 1)) begin
                pass_q <= pass_q + 3'd1;
              end else begin
                pass_q <= '0;
                tile_q <= (tile_q == last_tile) ? 5'd0 : tile_q + 5'd1;
              end
            end
            if (layer_end) begin
              state_q <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (drained) begin
            state_q <= (layer_q == 2'd3) ? DEPTH0_WAIT : HEAD_WAIT;
          end
        end
        HEAD_WAIT: begin
          if (!head_busy) begin
            state_q <= HEAD_LOAD;
            load_slot_q <= '0;
          end
        end
        DEPTH0_WAIT: begin
          if (head_depth0_request) begin
            state_q <= HEAD_LOAD;
            load_slot_q <= '0;
          end
        end
        HEAD_LOAD: begin
          load_slot_q <= load_slot_q + 4'd1;
          if (load_slot_q == last_load_slot) begin
            if (layer_q == 2'd3) begin
              state_q <= IDLE;
            end else begin
              state_q <= READ;
              layer_q <= layer_q + 2'd1;
            end
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // kernel rows
  // Row 4k + t holds taps t and t + 5 of kernel k, and rows 204 to 229 the
  // tap-4 words of two kernels each.
  always_comb begin
    case (layer_q)
      2'd0: kernel_first = 6'd0;
      2'd1: kernel_first = 6'd3;
      2'd2: kernel_first = 6'd19;
      default: kernel_first = 6'd35;
    endcase
    kernel = kernel_first + 6'(channel_q);
  end

  assign tap_read = issue && (cycle_q < 3'd5);
  assign bias_read = issue && (cycle_q == 3'd5) && (channel_q == 4'd0);
  assign scale_read = issue && (cycle_q == 3'd5) && (channel_q == last_channel);
  assign shift_read = issue && (cycle_q == 3'd6) && (channel_q == last_channel);

  always_comb begin
    weight_read_address = '0;
    weight_read_half = 1'b0;
    weight_read_kind = KIND_NONE;
    head_word = '0;
    if (tap_read) begin
      if (cycle_q == 3'd4) begin
        weight_read_address = TAP_FOUR_ROW + 8'(kernel[5:1]);
        weight_read_half = kernel[0];
      end else begin
        weight_read_address = {kernel, cycle_q[1:0]};
      end
    end
    if (bias_read) begin
      weight_read_address = BIAS_ROW + 8'(layer_q);
      weight_read_kind = KIND_BIAS;
    end
    if (scale_read) begin
      weight_read_address = SCALE_ROW + 8'(layer_q);
      weight_read_kind = KIND_SCALE;
    end
    if (shift_read) begin
      weight_read_address = SHIFT_ROW + 8'(layer_q[1]);
      weight_read_half = layer_q[0];
      weight_read_kind = KIND_SHIFT;
    end
    if (state_q == HEAD_LOAD) begin
      if (load_slot_q < 4'd5) begin
        head_word = 6'(5 * load_depth) + 6'(load_slot_q);
      end else begin
        head_word = HEAD_PARAMETER_WORD + 6'(load_slot_q - 4'd5);
      end
      weight_read_address = HEAD_ROW + 8'(head_word[5:1]);
      weight_read_half = head_word[0];
      weight_read_kind = KIND_HEAD;
    end
  end

  // footprint words of the input map
  always_comb begin
    footprint_valid = 1'b0;
    footprint_ctu = 1'b0;
    footprint_address = '0;
    footprint_place_next = PLACE_NONE;
    row = '0;
    input_row = '0;
    case (layer_q)
      2'd0: begin
        footprint_ctu = 1'b1;
        if (tile_q[0]) begin
          row = cycle_q[2:1];
          footprint_valid = cycle_q < 3'd6;
          footprint_place_next = cycle_q[0] ? PLACE_CTU_ROW + 4'(row) : PLACE_CTU_EDGE + 4'(row);
        end else begin
          row = cycle_q[1:0];
          footprint_valid = cycle_q < 3'd3;
          footprint_place_next = PLACE_CTU_ROW + 4'(row);
        end
        input_row = 6'({tile_q[4:1], 1'b0}) + 6'(row) - 6'd1;
        footprint_valid = footprint_valid && !(tile_q[4:1] == 4'd0 && row == 2'd0);
        footprint_address = 8'(64 * channel_q[1:0]) + {1'b0, input_row, 1'b0} + 8'(tile_q[0] & cycle_q[0]);
      end
      2'd1: begin
        row = cycle_q[2:1];
        input_row = 6'({tile_q[2:0], 1'b0}) + 6'(row) - 6'd1;
        footprint_valid = (cycle_q < 3'd6) && !(tile_q[2:0] == 3'd0 && row == 2'd0);
        footprint_place_next = cycle_q[0] ? PLACE_ACT_HIGH + 4'(row) : PLACE_ACT_LOW + 4'(row);
        footprint_address = {channel_q[2:0], input_row[3:0], cycle_q[0]};
      end
      2'd2: begin
        input_row = 6'({tile_q[0], 2'b00}) + 6'(cycle_q) - 6'd1;
        footprint_valid = (cycle_q < 3'd5) && !(tile_q[0] == 1'b0 && cycle_q == 3'd0);
        case (cycle_q)
          3'd0: footprint_place_next = PLACE_ACT_LOW;
          3'd1: footprint_place_next = PLACE_ACT_LOW + 4'd1;
          3'd2: footprint_place_next = PLACE_ACT_BOTH;
          3'd3: footprint_place_next = PLACE_ACT_HIGH + 4'd1;
          default: footprint_place_next = PLACE_ACT_HIGH + 4'd2;
        endcase
        footprint_address = {channel_q[2:0], 2'b00, input_row[2:0]};
      end
      default: begin
        footprint_valid = cycle_q < 3'd2;
        footprint_place_next = cycle_q[0] ? PLACE_SMALL_BOTTOM : PLACE_SMALL_TOP;
        footprint_address = {channel_q[2:0], 4'd0, cycle_q[0]};
      end
    endcase
    footprint_valid = footprint_valid && issue;
  end

  // read requests and their tags
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_read_q <= 1'b0;
      act_read_q <= '0;
      place_q <= PLACE_NONE;
      weight_request_q <= 1'b0;
      weight_write_q <= 1'b0;
      weight_load_q <= 1'b0;
      weight_kind_q <= KIND_NONE;
    end else begin
      ctu_read_q <= footprint_valid && footprint_ctu;
      act_read_q <= '0;
      if (footprint_valid && !footprint_ctu) begin
        act_read_q[{layer_q == 2'd2, channel_q[3]}] <= 1'b1;
      end
      place_q <= footprint_valid ? footprint_place_next : PLACE_NONE;
      weight_load_q <= tap_read;
      weight_kind_q <= weight_read_kind;
      weight_request_q <= tap_read
                        || (weight_read_kind != KIND_NONE)
                        || (access_take && access_allowed)
                        || (access_step_q[2] && window_write);
      weight_write_q <= access_step_q[2] && window_write;
    end
  end

  always_ff @(posedge clk) begin
    footprint_address_q <= footprint_address;
    footprint_slot_q <= parity_q;
    weight_pass_q <= pass_q;
    weight_tap_q <= cycle_q;
    weight_half_q <= weight_read_half;
    head_slot_q <= load_slot_q;
    weight_address_q <= (state_q == IDLE) ? window_row : weight_read_address;
  end

  // slot on its way from the read side to the window select
  // Pixel 0 is selected ten cycles after the slot is issued, in the cycle in
  // which its last footprint word reaches the store.
  always_ff @(posedge clk) begin
    if (rst) begin
      begin_q <= '0;
      slot_pending_q <= 1'b0;
    end else begin
      begin_q <= {begin_q[6:0], slot_issue};
      if (slot_issue) begin
        slot_pending_q <= 1'b1;
      end else if (begin_q[7]) begin
        slot_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      slot_layer_q <= layer_q;
      slot_tile_q <= tile_q;
      slot_pass_q <= pass_q;
      slot_first_q <= channel_q == 4'd0;
      slot_last_q <= channel_q == last_channel;
      slot_parity_q <= parity_q;
    end
  end

  // eight pixels a slot
  always_ff @(posedge clk) begin
    if (rst) begin
      compute_active_q <= 1'b0;
      compute_pixel_q <= '0;
    end else if (begin_q[7]) begin
      compute_active_q <= 1'b1;
      compute_pixel_q <= '0;
    end else if (compute_active_q) begin
      compute_pixel_q <= compute_pixel_q + 3'd1;
      if (compute_pixel_q == 3'd7) begin
        compute_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_q[7]) begin
      compute_layer_q <= slot_layer_q;
      compute_tile_q <= slot_tile_q;
      compute_pass_q <= slot_pass_q;
      compute_first_q <= slot_first_q;
      compute_last_q <= slot_last_q;
      compute_parity_q <= slot_parity_q;
    end
  end

  // window position and padding of the pixel
  always_comb begin
    position = (compute_layer_q == 2'd3) ? {compute_pixel_q[1], 1'b0, compute_pixel_q[0]} : compute_pixel_q;
    pad_left = (position == 3'd0 && !(compute_layer_q == 2'd0 && compute_tile_q[0]))
            || (compute_layer_q[1] && position == 3'd4);
    case (compute_layer_q)
      2'd0: pad_top = compute_tile_q[4:1] == 4'd0;
      2'd1: pad_top = compute_tile_q == 5'd0;
      2'd2: pad_top = compute_tile_q == 5'd0 && !position[2];
      default: pad_top = !position[2];
    endcase
    pixel_valid = (compute_layer_q != 2'd3) || !compute_pixel_q[2];
    pixel_final = (compute_layer_q == 2'd3) ? compute_pixel_q == 3'd3 : compute_pixel_q == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_active_q <= 1'b0;
      select_valid_q <= 1'b0;
      scheduled_q <= '0;
    end else begin
      select_active_q <= compute_active_q;
      select_valid_q <= compute_active_q && pixel_valid;
      scheduled_q <= (slot_pending_q ? pass_columns(slot_pass_q) : '0)
                   | (compute_active_q ? pass_columns(compute_pass_q) : '0)
                   | (select_active_q ? select_columns_q : '0);
    end
  end

  always_ff @(posedge clk) begin
    select_slot_q <= compute_parity_q;
    select_position_q <= position;
    select_pad_left_q <= pad_left;
    select_pad_top_q <= pad_top;
    select_columns_q <= pass_columns(compute_pass_q);
    select_pixel_q <= compute_pixel_q;
    select_first_q <= compute_first_q;
    select_last_q <= compute_last_q;
    select_final_q <= pixel_final;
    select_layer_q <= compute_layer_q;
    select_tile_q <= compute_tile_q;
    select_pass_q <= compute_pass_q;
  end

  // window access: grant, read-modify-write and acknowledge
  assign access_idle = access_step_q == '0;
  assign access_take = window_request && armed_q && !acknowledge_q && access_idle;
  // A beat 0 taken on the last ENABLE still shows in ctu_arriving only two
  // cycles later, so ENABLE must have been clear for three cycles.
  assign access_allowed = !enable && (enable_history_q == 2'b00) && (state_q == IDLE) && !ctu_arriving && !ctu_stored && !head_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_history_q <= 2'b11;
    end else begin
      enable_history_q <= {enable_history_q[0], enable};
    end
  end

  // row and half of the window word
  cpc_weight_map u_window_map (
    .word (window_word),
    .row  (window_row),
    .half (window_half)
  );

  // The half is registered to keep the map off the merge and the read lane.
  // The word is held through the access, so the register is settled by then.
  always_ff @(posedge clk) begin
    window_half_q <= window_half;
  end

  // the lane merges into its half and the other half is written back as read
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int h = 0; h < 2; h++) begin
        weight_write_data[16 * b + 8 * h +: 8] = weight_word[16 * b + 8 * h +: 8];
        if (window_half_q == 1'(h) && window_lane == 2'(b / 4) && window_strobe[b % 4]) begin
          weight_write_data[16 * b + 8 * h +: 8] = window_write_data[8 * (b % 4) +: 8];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      access_lane[8 * i +: 8] = weight_word[16 * (4 * window_lane + i) + 8 * window_half_q +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_step_q <= '0;
      armed_q <= 1'b0;
      acknowledge_q <= 1'b0;
      granted_q <= 1'b0;
    end else begin
      access_step_q <= {access_step_q[2:0], access_take && access_allowed};
      if (!window_request) begin
        armed_q <= 1'b1;
        acknowledge_q <= 1'b0;
      end
      if (access_take) begin
        armed_q <= 1'b0;
        if (!access_allowed) begin
          acknowledge_q <= 1'b1;
          granted_q <= 1'b0;
        end
      end
      if (access_step_q[3]) begin
        acknowledge_q <= 1'b1;
        granted_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_take && !access_allowed) begin
      read_data_q <= '0;
    end else if (access_step_q[3]) begin
      read_data_q <= access_lane;
    end
  end

  // status and handshakes
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_released_q <= 1'b0;
      tile_start_q <= 1'b0;
      core_idle_q <= 1'b0;
    end else begin
      ctu_released_q <= slot_end && layer_end && (layer_q == 2'd0);
      tile_start_q <= slot_issue && (layer_q != 2'd0) && (pass_q == 3'd0) && (channel_q == 4'd0);
      core_idle_q <= (state_q == IDLE) && !ctu_arriving && !ctu_stored && !head_busy && access_idle;
    end
  end

  assign ctu_released = ctu_released_q;
  assign head_tile_start = tile_start_q;
  assign core_idle = core_idle_q;
  assign window_acknowledge = acknowledge_q;
  assign window_granted = granted_q;
  assign window_read_data = read_data_q;

  assign ctu_read = ctu_read_q;
  assign ctu_address = footprint_address_q;
  assign act_read = act_read_q;
  assign act_address = footprint_address_q;
  assign weight_request = weight_request_q;
  assign weight_address = weight_address_q;
  assign weight_write = weight_write_q;
  assign footprint_place = place_q;
  assign footprint_slot = footprint_slot_q;
  assign weight_pass = weight_pass_q;
  assign weight_load = weight_load_q;
  assign weight_tap = weight_tap_q;
  assign weight_half = weight_half_q;
  assign weight_kind = weight_kind_q;
  assign head_slot = head_slot_q;

  assign select_valid = select_valid_q;
  assign select_slot = select_slot_q;
  assign select_position = select_position_q;
  assign select_pad_left = select_pad_left_q;
  assign select_pad_top = select_pad_top_q;
  assign select_columns = select_columns_q;
  assign column_scheduled = scheduled_q;
  assign select_pixel = select_pixel_q;
  assign select_first = select_first_q;
  assign select_last = select_last_q;
  assign select_final = select_final_q;
  assign select_layer = select_layer_q;
  assign select_tile = select_tile_q;
  assign select_pass = select_pass_q;

endmodule
