module sequencer_schedule #(
  parameter int MAC_COLUMNS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ctu_stored,
  input  logic                   ctu_arriving,
  input  logic                   enable,
  input  logic                   head_tile_room,
  input  logic                   head_depth0_request,
  input  logic                   head_busy,
  input  logic                   array_busy,
  input  logic                   window_request,
  input  logic                   window_write,
  input  logic [8:0]             window_word,
  input  logic [1:0]             window_lane,
  input  logic [31:0]            window_write_data,
  input  logic [3:0]             window_strobe,
  input  logic [127:0]           ctu_read_data,
  input  logic [3:0][63:0]       act_read_data,
  input  logic [255:0]           weight_read_data
);

  logic         ctu_read;
  logic [3:0]   act_read;
  logic         weight_request;
  logic         weight_write;
  logic [255:0] weight_word;
  logic [3:0]   footprint_place;
  logic         footprint_slot;
  logic [2:0]   weight_pass;
  logic         weight_load;
  logic [2:0]   weight_tap;
  logic         weight_half;
  logic [3:0]   weight_kind;
  logic [3:0]   head_slot;
  logic         select_valid;
  logic         select_slot;
  logic [2:0]   select_position;
  logic         select_pad_left;
  logic         select_pad_top;

  cpc_sequencer #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .ctu_stored          (ctu_stored),
    .ctu_arriving        (ctu_arriving),
    .ctu_released        (),
    .enable              (enable),
    .head_tile_room      (head_tile_room),
    .head_depth0_request (head_depth0_request),
    .head_busy           (head_busy),
    .head_tile_start     (),
    .array_busy          (array_busy),
    .core_idle           (),
    .window_request      (window_request),
    .window_write        (window_write),
    .window_word         (window_word),
    .window_lane         (window_lane),
    .window_write_data   (window_write_data),
    .window_strobe       (window_strobe),
    .window_acknowledge  (),
    .window_granted      (),
    .window_read_data    (),
    .ctu_read            (ctu_read),
    .ctu_address         (),
    .act_read            (act_read),
    .act_address         (),
    .weight_request      (weight_request),
    .weight_address      (),
    .weight_write        (weight_write),
    .weight_write_data   (),
    .weight_word         (weight_word),
    .footprint_place     (footprint_place),
    .footprint_slot      (footprint_slot),
    .weight_pass         (weight_pass),
    .weight_load         (weight_load),
    .weight_tap          (weight_tap),
    .weight_half         (weight_half),
    .weight_kind         (weight_kind),
    .head_slot           (head_slot),
    .select_valid        (select_valid),
    .select_slot         (select_slot),
    .select_position     (select_position),
    .select_pad_left     (select_pad_left),
    .select_pad_top      (select_pad_top),
    .select_columns      (),
    .column_scheduled    (),
    .select_pixel        (),
    .select_first        (),
    .select_last         (),
    .select_final        (),
    .select_layer        (),
    .select_tile         (),
    .select_pass         ()
  );

  cpc_window #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_window (
    .clk               (clk),
    .rst               (rst),
    .ctu_read          (ctu_read),
    .act_read          (act_read),
    .weight_read       (weight_request & !weight_write),
    .footprint_place   (footprint_place),
    .footprint_slot    (footprint_slot),
    .weight_pass       (weight_pass),
    .weight_load       (weight_load),
    .weight_tap        (weight_tap),
    .weight_half       (weight_half),
    .weight_kind       (weight_kind),
    .head_slot         (head_slot),
    .ctu_read_data     (ctu_read_data),
    .act_read_data     (act_read_data),
    .weight_read_data  (weight_read_data),
    .select_slot       (select_slot),
    .select_position   (select_position),
    .select_pad_left   (select_pad_left),
    .select_pad_top    (select_pad_top),
    .window_pixels     (),
    .column_weights    (),
    .column_bias_load  (),
    .column_scale_load (),
    .column_shift_load (),
    .column_bias       (),
    .column_scale      (),
    .column_shift      (),
    .head_load_valid   (),
    .head_load_slot    (),
    .head_load_data    (),
    .weight_word       (weight_word)
  );

  // reset in the first cycle
  logic initial_q = 1'b1;

  always_ff @(posedge clk) begin
    initial_q <= 1'b0;
  end

  always_comb begin
    if (initial_q) begin
      assume (rst);
    end
  end

  // slot numbers, counted at each slot start
  // Four bits, so a number repeats only after 16 starts, far more than can
  // happen in the 18 cycles from a slot's start to its last select.
  // Reads, store writes and window selects carry the number of their slot.
  // The store is tracked per word: byte 0 (edge), bytes 1 to 8 (low) and
  // bytes 9 to 16 (high) of each row, which the window unit always writes
  // whole.
  logic [3:0] read_number_q;
  logic [3:0] read_number;
  logic [3:0] write_number_q [1:4];
  logic [3:0] slot_number_q;
  logic [3:0] compute_number_q;
  logic [3:0] select_number_q;
  logic       slot_half_q [16];

  assign read_number = u_sequencer.slot_issue ? read_number_q + 4'd1 : read_number_q;

  always_ff @(posedge clk) begin
    read_number_q <= read_number;
    write_number_q[1] <= read_number;
    write_number_q[2] <= write_number_q[1];
    write_number_q[3] <= write_number_q[2];
    write_number_q[4] <= write_number_q[3];
    if (u_sequencer.slot_issue) begin
      slot_number_q <= read_number;
      slot_half_q[read_number] <= u_sequencer.parity_q;
    end
    if (u_sequencer.begin_q[7]) begin
      compute_number_q <= slot_number_q;
    end
    select_number_q <= compute_number_q;
  end

  // store writes, as the window unit decodes them
  logic [2:0] word_write [3];

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      word_write[row][0] = u_window.edge_write[row];
      word_write[row][1] = u_window.low_source[row] != 2'd0;
      word_write[row][2] = u_window.high_source[row] != 2'd0;
    end
  end

  // arrived: written into the slot's own half by the slot's own read since
  // the slot started; last writer: number of the slot whose read last wrote
  // the word
  logic       arrived_q [16][3][3];
  logic [3:0] last_writer_q [2][3][3];

  always_ff @(posedge clk) begin
    if (u_sequencer.slot_issue) begin
      for (int row = 0; row < 3; row++) begin
        for (int word = 0; word < 3; word++) begin
          arrived_q[read_number][row][word] <= 1'b0;
        end
      end
    end
    for (int row = 0; row < 3; row++) begin
      for (int word = 0; word < 3; word++) begin
        if (word_write[row][word]) begin
          last_writer_q[u_window.slot_q[3]][row][word] <= write_number_q[4];
          if (u_window.slot_q[3] == slot_half_q[write_number_q[4]]) begin
            arrived_q[write_number_q[4]][row][word] <= 1'b1;
          end
        end
      end
    end
  end

  // words used by the array: every tap of a valid select that is not padded
  // The array ignores a select in a reset cycle (its operand valid bits are
  // reset), so such a select is no use.
  logic       use_word [3][3];
  logic [4:0] byte_index;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int word = 0; word < 3; word++) begin
        use_word[row][word] = 1'b0;
      end
    end
    for (int ky = 0; ky < 3; ky++) begin
      for (int kx = 0; kx < 3; kx++) begin
        byte_index = 5'(2 * select_position) + 5'(kx);
        if (select_valid && !rst && !(kx == 0 && select_pad_left) && !(ky == 0 && select_pad_top)) begin
          if (byte_index == 5'd0) begin
            use_word[ky][0] = 1'b1;
          end else if (byte_index <= 5'd8) begin
            use_word[ky][1] = 1'b1;
          end else begin
            use_word[ky][2] = 1'b1;
          end
        end
      end
    end
  end

  // bound (a): every word that a window uses reached the store, in the half
  // that the window reads, from a read of the window's own slot
  // bound (b): no read of another slot replaced that word before its use
  logic words_arrived;
  logic words_kept;

  always_comb begin
    words_arrived = 1'b1;
    words_kept = 1'b1;
    for (int row = 0; row < 3; row++) begin
      for (int word = 0; word < 3; word++) begin
        if (use_word[row][word]) begin
          if (!arrived_q[select_number_q][row][word] || select_slot != slot_half_q[select_number_q]) begin
            words_arrived = 1'b0;
          end
          if (arrived_q[select_number_q][row][word] && last_writer_q[select_slot][row][word] != select_number_q) begin
            words_kept = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    arrived : assert (words_arrived);
    kept : assert (words_kept);
  end

  // slot numbers in flight: the selected slot is the last one started or
  // one of the two before it
  always_comb begin
    if (select_valid && !rst) begin
      live : assert (4'(read_number_q - select_number_q) <= 4'd2);
    end
  end

  // loop counters of the layer shape: a tile beyond the layer's last would
  // skip the reads of its top row and still select it
  // READ is the second state in the sequencer's declaration order
  localparam logic [2:0] READ = 3'd1;

  always_comb begin
    if (!rst) begin
      shape : assert (u_sequencer.tile_q <= u_sequencer.last_tile && (u_sequencer.state_q == READ || u_sequencer.tile_q == 5'd0));
    end
  end

  // uses that the bounds speak of: a select, and a select while the next
  // slot of the same half has already started
  always_comb begin
    if (select_valid && !rst) begin
      select_seen : cover (words_arrived);
      overlap_seen : cover (4'(read_number_q - select_number_q) == 4'd2);
    end
  end

endmodule
