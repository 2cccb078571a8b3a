module cpc_head (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst_n,
  input  logic         act_write_valid,
  input  logic [1:0]   act_write_layer,
  input  logic [3:0]   act_write_channel,
  input  logic [63:0]  act_write_data,
  input  logic         head_load_valid,
  input  logic [3:0]   head_load_slot,
  input  logic [127:0] head_load_data,
  input  logic         head_tile_start,
  output logic         head_tile_room,
  output logic         head_depth0_request,
  output logic         head_busy,
  output logic [63:0]  split_out_data,
  output logic         split_out_valid,
  input  logic         split_out_ready,
  output logic [31:0]  ctu_count
);

  localparam int BUFFER_WORDS = 9;
  localparam int FIFO_RECORDS = 16;

  localparam logic [7:0] SIGMOID_KNOTS [17] = '{0, 0, 1, 2, 5, 12, 30, 69, 128, 186, 225, 243, 250, 253, 254, 255, 255};

  logic [127:0]       head_weight [5];
  logic signed [15:0] head_bias [20];
  logic [15:0]        head_scale [20];
  logic [4:0]         head_shift [20];

  logic        word_arrives;
  logic        word_taken;
  logic [63:0] buffer_data [BUFFER_WORDS];
  logic [3:0]  buffer_channel [BUFFER_WORDS];
  logic [1:0]  buffer_depth [BUFFER_WORDS];
  logic [3:0]  buffer_write_pointer;
  logic [3:0]  buffer_read_pointer;
  logic [3:0]  buffer_count;

  logic         current_valid;
  logic [2:0]   current_step;
  logic [63:0]  current_data;
  logic [3:0]   current_channel;
  logic [1:0]   current_depth;
  logic         current_first;
  logic         current_last;
  logic [3:0]   word_index;
  logic [7:0]   weight_operand [4];
  logic         step_done;
  logic         step_advance;
  logic         issue_blocked;
  logic         word_load;
  logic [63:0]  next_data;
  logic [3:0]   next_channel;
  logic [1:0]   next_depth;
  logic [3:0]   select_channel;
  logic [2:0]   select_step;
  logic [127:0] select_word;

  logic [7:0]  pool [16];
  logic [9:0]  pool_sum;

  logic signed [15:0] product [8];
  logic               product_valid;
  logic               product_first;
  logic               product_tile_end;
  logic [1:0]         product_depth;

  logic signed [19:0] logit_sum [8][5];
  logic signed [19:0] accumulated [8];
  logic signed [19:0] shifted_in [8];

  logic               readout_active;
  logic [1:0]         readout_depth;
  logic [2:0]         readout_pixel;
  logic [2:0]         readout_logit;
  logic [2:0]         readout_last_pixel;
  logic               readout_end;
  logic [4:0]         head_index;
  logic signed [15:0] selected_bias;
  logic [15:0]        selected_scale;
  logic [4:0]         selected_shift;

  logic               biased_valid;
  logic signed [20:0] biased_sum;
  logic [15:0]        biased_scale;
  logic [4:0]         biased_shift;
  logic               partial_valid;
  logic signed [28:0] partial_low;
  logic signed [28:0] partial_high;
  logic [4:0]         partial_shift;
  logic signed [36:0] rounding;
  logic               scaled_valid;
  logic signed [36:0] scaled_sum;
  logic [4:0]         scaled_shift;
  logic signed [36:0] shifted;
  logic               logit_valid;
  logic signed [7:0]  logit;

  logic [7:0]  sigmoid_point;
  logic [7:0]  knot_low;
  logic [7:0]  knot_high;
  logic [11:0] interpolated;
  logic [7:0]  probability;

  logic [31:0] record_held;
  logic [2:0]  record_logit;
  logic        record_write;

  logic [39:0] fifo_entry [FIFO_RECORDS];
  logic [4:0]  fifo_write_pointer;
  logic [4:0]  fifo_read_pointer;
  logic        fifo_empty;
  logic        fifo_pop;
  logic [6:0]  output_node;
  logic [1:0]  output_depth;
  logic [13:0] sequence_number;
  logic [63:0] fifo_record;

  logic        port_valid;
  logic        port_free;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        last_taken;

  logic [4:0] reserved;
  logic [4:0] reserved_next;
  logic [1:0] tiles_open;
  logic [1:0] tiles_open_next;
  logic       tile_end;
  logic       depth0_begin;
  logic       depth0_active;
  logic       depth0_feed;
  logic [4:0] depth0_slots;
  logic [4:0] depth0_slots_next;

  // head weights and parameters
  always_ff @(posedge clk) begin
    if (head_load_valid) begin
      for (int k = 0; k < 5; k++) begin
        if (head_load_slot == 4'(k)) begin
          head_weight[k] <= head_load_data;
        end
      end
      for (int m = 0; m < 20; m++) begin
        if (head_load_slot == 4'(5 + m / 8)) begin
          head_bias[m] <= head_load_data[16 * (m % 8) +: 16];
        end
        if (head_load_slot == 4'(8 + m / 8)) begin
          head_scale[m] <= head_load_data[16 * (m % 8) +: 16];
        end
        if (head_load_slot == 4'(11 + m / 16)) begin
          head_shift[m] <= head_load_data[8 * (m % 16) +: 5];
        end
      end
    end
  end

  // input buffer
  // Nine words cover the densest arrival allowed, bursts of five words with
  // eight idle cycles between them, against five cycles of work a word.
  // Words are stored with their depth (3 for L2 down to 1 for L4), so depth 0
  // is free to mark the pooled words of the depth-0 head. L1 words are ignored.
  assign word_arrives = act_write_valid && act_write_layer != 2'd0;

  always_ff @(posedge clk) begin
    if (word_arrives) begin
      buffer_data[buffer_write_pointer] <= act_write_data;
      buffer_channel[buffer_write_pointer] <= act_write_channel;
      buffer_depth[buffer_write_pointer] <= 2'd0 - act_write_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (word_arrives) begin
        buffer_write_pointer <= buffer_write_pointer == 4'(BUFFER_WORDS - 1) ? 4'd0 : buffer_write_pointer + 4'd1;
      end
      if (word_taken) begin
        buffer_read_pointer <= buffer_read_pointer == 4'(BUFFER_WORDS - 1) ? 4'd0 : buffer_read_pointer + 4'd1;
      end
      buffer_count <= buffer_count + 4'(word_arrives) - 4'(word_taken);
    end
  end

  // word issue, one logit a step
  // The last word of a tile holds the issue until its sums are read out,
  // because the readout shifts the same registers.
  assign step_done = !current_valid || current_step == 3'd4;
  assign step_advance = current_valid && current_step != 3'd4;
  assign issue_blocked = (current_valid && current_last) || product_tile_end || readout_active;
  assign word_load = step_done && !issue_blocked && (depth0_feed || buffer_count != 4'd0);
  assign word_taken = word_load && !depth0_feed;

  // The selects below are written as loops so that no index can leave its
  // array, which would leave the result undefined in synthesis.
  always_comb begin
    next_data = buffer_data[0];
    next_channel = buffer_channel[0];
    next_depth = buffer_depth[0];
    for (int i = 1; i < BUFFER_WORDS; i++) begin
      if (buffer_read_pointer == 4'(i)) begin
        next_data = buffer_data[i];
        next_channel = buffer_channel[i];
        next_depth = buffer_depth[i];
      end
    end
    if (depth0_feed) begin
      next_data = {56'd0, pool[word_index]};
      next_channel = word_index;
      next_depth = 2'd0;
    end
  end

  assign select_channel = word_load ? next_channel : current_channel;
  assign select_step = word_load ? 3'd0 : current_step + 3'd1;

  always_comb begin
    select_word = head_weight[0];
    for (int k = 1; k < 5; k++) begin
      if (select_step == 3'(k)) begin
        select_word = head_weight[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      current_data <= next_data;
      current_channel <= next_channel;
      current_depth <= next_depth;
      current_first <= word_index == 4'd0;
      current_last <= word_index == 4'd15;
    end
    // One copy of the weight for each pair of multipliers. A single register
    // driving all eight missed the clock by 75 ps at placement.
    if (word_load || step_advance) begin
      for (int copy = 0; copy < 4; copy++) begin
        weight_operand[copy] <= select_word[8 * select_channel +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_step <= '0;
      word_index <= '0;
    end else begin
      current_valid <= word_load || step_advance;
      current_step <= word_load ? 3'd0 : current_step + 3'(step_advance);
      word_index <= word_index + 4'(word_load);
    end
  end

  // depth-0 pooling of the L4 words
  assign pool_sum = 10'(current_data[7:0]) + 10'(current_data[15:8]) + 10'(current_data[23:16]) + 10'(current_data[31:24]) + 10'd2;

  always_ff @(posedge clk) begin
    if (current_valid && current_step == 3'd0 && current_depth == 2'd1) begin
      pool[current_channel] <= 8'(pool_sum >> 2);
    end
  end

  // products
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      product[p] <= 16'($signed({1'b0, current_data[8 * p +: 8]}) * $signed(weight_operand[p / 2]));
    end
    product_first <= current_first;
    product_depth <= current_depth;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_tile_end <= 1'b0;
    end else begin
      product_valid <= current_valid;
      product_tile_end <= current_valid && current_last && current_step == 3'd4;
    end
  end

  // logit sums, a ring of five per pixel
  // Each product enters at position 4 while the ring turns, so after the five
  // steps of a word every sum is back at its logit. For the readout the rings
  // are chained, and pixel 0's logit 0 leaves first.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      accumulated[p] = (product_first ? 20'sd0 : logit_sum[p][0]) + 20'(product[p]);
    end
    for (int p = 0; p < 7; p++) begin
      shifted_in[p] = logit_sum[p + 1][0];
    end
    shifted_in[7] = 20'sd0;
  end

  always_ff @(posedge clk) begin
    if (product_valid || readout_active) begin
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 4; k++) begin
          logit_sum[p][k] <= logit_sum[p][k + 1];
        end
        logit_sum[p][4] <= readout_active ? shifted_in[p] : accumulated[p];
      end
    end
  end

  // readout
  always_comb begin
    case (readout_depth)
      2'd0: readout_last_pixel = 3'd0;
      2'd1: readout_last_pixel = 3'd3;
      default: readout_last_pixel = 3'd7;
    endcase
  end

  assign readout_end = readout_active && readout_logit == 3'd4 && readout_pixel == readout_last_pixel;

  always_ff @(posedge clk) begin
    if (product_tile_end) begin
      readout_depth <= product_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_active <= 1'b0;
      readout_pixel <= '0;
      readout_logit <= '0;
    end else if (product_tile_end) begin
      readout_active <= 1'b1;
      readout_pixel <= '0;
      readout_logit <= '0;
    end else if (readout_end) begin
      readout_active <= 1'b0;
    end else if (readout_active) begin
      readout_logit <= readout_logit == 3'd4 ? 3'd0 : readout_logit + 3'd1;
      readout_pixel <= readout_pixel + 3'(readout_logit == 3'd4);
    end
  end

  // signed requantizer
  assign head_index = 5'(readout_depth) * 5'd5 + 5'(readout_logit);

  always_comb begin
    selected_bias = head_bias[0];
    selected_scale = head_scale[0];
    selected_shift = head_shift[0];
    for (int m = 1; m < 20; m++) begin
      if (head_index == 5'(m)) begin
        selected_bias = head_bias[m];
        selected_scale = head_scale[m];
        selected_shift = head_shift[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    biased_sum <= 21'(logit_sum[0][0]) + 21'(selected_bias);
    biased_scale <= selected_scale;
    biased_shift <= selected_shift;
  end

  always_ff @(posedge clk) begin
    partial_low <= 29'(biased_sum * $signed({1'b0, biased_scale[7:0]}));
    partial_high <= 29'(biased_sum * $signed({1'b0, biased_scale[15:8]}));
    partial_shift <= biased_shift;
  end

  always_comb begin
    if (partial_shift == 5'd0) begin
      rounding = 37'sd0;
    end else begin
      rounding = 37'sd1 <<< (partial_shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    scaled_sum <= 37'(partial_low) + (37'(partial_high) <<< 8) + rounding;
    scaled_shift <= partial_shift;
  end

  assign shifted = scaled_sum >>> scaled_shift;

  always_ff @(posedge clk) begin
    if (shifted > 37'sd127) begin
      logit <= 8'sd127;
    end else if (shifted < -37'sd128) begin
      logit <= -8'sd128;
    end else begin
      logit <= shifted[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      biased_valid <= 1'b0;
      partial_valid <= 1'b0;
      scaled_valid <= 1'b0;
      logit_valid <= 1'b0;
    end else begin
      biased_valid <= readout_active;
      partial_valid <= biased_valid;
      scaled_valid <= partial_valid;
      logit_valid <= scaled_valid;
    end
  end

  // sigmoid
  assign sigmoid_point = {~logit[7], logit[6:0]};
  assign knot_low = SIGMOID_KNOTS[5'(sigmoid_point[7:4])];
  assign knot_high = SIGMOID_KNOTS[5'(sigmoid_point[7:4]) + 5'd1];
  assign interpolated = 12'(knot_high - knot_low) * 12'(sigmoid_point[3:0]) + 12'd8;
  assign probability = knot_low + 8'(interpolated >> 4);

  // record assembly
  assign record_write = logit_valid && record_logit == 3'd4;

  always_ff @(posedge clk) begin
    if (logit_valid) begin
      record_held <= {probability, record_held[31:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_logit <= '0;
    end else if (logit_valid) begin
      record_logit <= record_logit == 3'd4 ? 3'd0 : record_logit + 3'd1;
    end
  end

  // output fifo
  always_ff @(posedge clk) begin
    if (record_write) begin
      fifo_entry[fifo_write_pointer[3:0]] <= {probability, record_held};
    end
  end

  assign fifo_empty = fifo_write_pointer == fifo_read_pointer;
  assign fifo_pop = !fifo_empty && !skid_valid;

  // node, depth and sequence of the record leaving the fifo
  // Records leave in the fixed node order, so the node index is counted here
  // and not stored. It steps through each depth and jumps to the next.
  always_comb begin
    if (output_node == 7'd0) begin
      output_depth = 2'd0;
    end else if (output_node < 7'd5) begin
      output_depth = 2'd1;
    end else if (output_node < 7'd21) begin
      output_depth = 2'd2;
    end else begin
      output_depth = 2'd3;
    end
  end

  assign fifo_record = {sequence_number, output_node == 7'd0, output_depth, output_node, fifo_entry[fifo_read_pointer[3:0]]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      output_node <= 7'd21;
      sequence_number <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 5'(record_write);
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 5'd1;
        case (output_node)
          7'd84: output_node <= 7'd5;
          7'd20: output_node <= 7'd1;
          7'd4: output_node <= 7'd0;
          7'd0: output_node <= 7'd21;
          default: output_node <= output_node + 7'd1;
        endcase
        sequence_number <= sequence_number + 14'(output_node == 7'd0);
      end
    end
  end

  // east skid buffer
  // The fifo pops on the skid register alone, so split_out_ready only steers
  // the port and skid registers. port_valid is a second copy of
  // split_out_valid for the internal loads, so the port flop drives the pin alone.
  assign port_free = !port_valid || split_out_ready;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= fifo_record;
    end
    if (port_free) begin
      split_out_data <= skid_valid ? skid_data : fifo_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !port_rst_n) begin
      split_out_valid <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_taken <= 1'b0;
      ctu_count <= '0;
    end else begin
      if (port_free) begin
        split_out_valid <= skid_valid || !fifo_empty;
        port_valid <= skid_valid || !fifo_empty;
        skid_valid <= 1'b0;
      end else if (!skid_valid) begin
        skid_valid <= !fifo_empty;
      end
      last_taken <= port_valid && split_out_ready && split_out_data[49];
      ctu_count <= ctu_count + 32'(last_taken);
    end
  end

  // tile credits
  // A tile reserves eight records at its start. The L4 tile gives three back
  // when its sums are complete and keeps one for the depth-0 record.
  assign depth0_begin = product_tile_end && product_depth == 2'd1;
  assign tile_end = readout_end && readout_depth != 2'd0;
  assign reserved_next = reserved + (head_tile_start ? 5'd8 : 5'd0) - 5'(fifo_pop) - (depth0_begin ? 5'd3 : 5'd0);
  assign tiles_open_next = tiles_open + 2'(head_tile_start) - 2'(tile_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      tiles_open <= '0;
      head_tile_room <= 1'b0;
    end else begin
      reserved <= reserved_next;
      tiles_open <= tiles_open_next;
      head_tile_room <= (reserved_next <= 5'd8);
    end
  end

  // depth-0 head
  always_comb begin
    depth0_slots_next = depth0_slots;
    for (int k = 0; k < 5; k++) begin
      if (head_load_valid && head_load_slot == 4'(k)) begin
        depth0_slots_next[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_depth0_request <= 1'b0;
      depth0_slots <= '0;
      depth0_feed <= 1'b0;
      depth0_active <= 1'b0;
    end else begin
      if (depth0_begin) begin
        head_depth0_request <= 1'b1;
        depth0_slots <= '0;
      end else if (head_depth0_request) begin
        depth0_slots <= depth0_slots_next;
        if (&depth0_slots_next) begin
          head_depth0_request <= 1'b0;
          depth0_feed <= 1'b1;
        end
      end
      if (word_load && depth0_feed && word_index == 4'd15) begin
        depth0_feed <= 1'b0;
      end
      if (depth0_begin) begin
        depth0_active <= 1'b1;
      end else if (readout_end && readout_depth == 2'd0) begin
        depth0_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_busy <= 1'b0;
    end else begin
      head_busy <= tiles_open_next != 2'd0 || depth0_active || biased_valid || partial_valid || scaled_valid || logit_valid;
    end
  end

endmodule
