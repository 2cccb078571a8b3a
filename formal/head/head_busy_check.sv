module cpc_head_busy_check (
  input logic       clk,
  input logic       rst,
  input logic       act_write_valid,
  input logic [1:0] act_write_layer,
  input logic       head_tile_start,
  input logic       head_tile_room,
  input logic       head_busy,
  input logic       word_arrives,
  input logic       word_taken,
  input logic       word_load,
  input logic [3:0] buffer_write_pointer,
  input logic [3:0] buffer_read_pointer,
  input logic [3:0] buffer_count,
  input logic [1:0] buffer_depth [9],
  input logic       current_valid,
  input logic [2:0] current_step,
  input logic [1:0] current_depth,
  input logic       current_last,
  input logic [3:0] word_index,
  input logic       product_tile_end,
  input logic [1:0] product_depth,
  input logic       readout_active,
  input logic [1:0] readout_depth,
  input logic [2:0] readout_pixel,
  input logic [2:0] readout_logit,
  input logic [2:0] readout_last_pixel,
  input logic       biased_valid,
  input logic       partial_valid,
  input logic       scaled_valid,
  input logic       logit_valid,
  input logic [2:0] record_logit,
  input logic [4:0] fifo_write_pointer,
  input logic [4:0] fifo_read_pointer,
  input logic [4:0] reserved,
  input logic [1:0] tiles_open,
  input logic [1:0] tiles_open_next,
  input logic       tile_end,
  input logic       depth0_feed,
  input logic       depth0_active,
  input logic       head_depth0_request
);

  localparam int GAP = 64;

  logic       past_valid;
  logic [2:0] received_tiles;
  logic [5:0] used_words;
  logic [8:0] written;
  logic       feed_in_group;

  logic [3:0] tile_words;
  logic [2:0] tiles_pending;
  logic [6:0] quiet;
  logic [2:0] burst;
  logic       last_layer_done;

  logic       window_written;
  logic       tile_complete;
  logic       words_held;
  logic [6:0] pending_logits;
  logic [4:0] owed_records;
  logic [4:0] fifo_count;
  logic [2:0] waiting_tiles;
  logic       depth0_owed;
  logic [7:0] ahead;
  logic [7:0] work;

  function automatic logic [7:0] readout_cycles(logic [1:0] depth);
    case (depth)
      2'd0: return 8'd5;
      2'd1: return 8'd20;
      default: return 8'd40;
    endcase
  endfunction

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  cpc_head_write_rules u_write_rules (.*);

  cpc_head_tile_rules #(
    .GAP (GAP)
  ) u_tile_rules (.*);

  assign tile_words = u_tile_rules.tile_words;
  assign tiles_pending = u_tile_rules.tiles_pending;
  assign quiet = u_tile_rules.quiet;
  assign burst = u_tile_rules.burst;
  assign last_layer_done = u_tile_rules.last_layer_done;

  // tiles received, buffered words consumed, buffer entries written
  always_ff @(posedge clk) begin
    if (rst) begin
      received_tiles <= '0;
      used_words <= '0;
      written <= '0;
      feed_in_group <= 1'b0;
    end else begin
      received_tiles <= received_tiles + 3'(act_write_valid && tile_words == 4'd15) - 3'(tile_end);
      used_words <= used_words + 6'(word_taken) - (tile_end ? 6'd16 : 6'd0);
      for (int i = 0; i < 9; i++) begin
        if (word_arrives && buffer_write_pointer == 4'(i)) begin
          written[i] <= 1'b1;
        end
      end
      if (word_load && word_index == 4'd15) begin
        feed_in_group <= 1'b0;
      end else if (word_load && depth0_feed) begin
        feed_in_group <= 1'b1;
      end
    end
  end

  always_comb begin
    window_written = 1'b1;
    for (int j = 0; j < 9; j++) begin
      if (4'(j) < buffer_count && !written[(int'(buffer_read_pointer) + j) % 9]) begin
        window_written = 1'b0;
      end
    end
  end

  assign tile_complete = (current_valid && current_last && current_depth != 2'd0)
                      || (product_tile_end && product_depth != 2'd0)
                      || (readout_active && readout_depth != 2'd0);
  assign words_held = current_valid || product_tile_end || readout_active || buffer_count != 4'd0;

  // records still owed to the fifo, counted in logits
  assign pending_logits = (readout_active ? 7'(readout_last_pixel - readout_pixel) * 7'd5 + 7'd5 - 7'(readout_logit) : 7'd0)
                        + 7'(biased_valid) + 7'(partial_valid) + 7'(scaled_valid) + 7'(logit_valid);
  assign owed_records = 5'((7'(record_logit) + pending_logits) / 7'd5);
  assign fifo_count = fifo_write_pointer - fifo_read_pointer;
  assign waiting_tiles = 3'(tiles_open) - 3'(readout_active && readout_depth != 2'd0);
  assign depth0_owed = depth0_active && !(readout_active && readout_depth == 2'd0);

  // cycles until every buffered word has been taken, an upper bound
  always_comb begin
    if (readout_active) begin
      ahead = 8'(readout_last_pixel - readout_pixel) * 8'd5 + 8'd5 - 8'(readout_logit);
    end else if (product_tile_end) begin
      ahead = 8'd1 + readout_cycles(product_depth);
    end else if (current_valid) begin
      ahead = 8'd4 - 8'(current_step) + (current_last ? 8'd2 + readout_cycles(current_depth) : 8'd0);
    end else begin
      ahead = 8'd0;
    end
    work = ahead + 8'(buffer_count) * 8'd5 + 8'd1 + ((5'(word_index) + 5'(buffer_count) >= 5'd16) ? 8'd43 : 8'd0);
  end

  always_comb begin
    if (!past_valid) begin
      assume (rst);
    end
    if (past_valid) begin
      // input buffer
      assert (buffer_write_pointer < 4'd9 && buffer_read_pointer < 4'd9);
      for (int i = 0; i < 9; i++) begin
        assert (!written[i] || buffer_depth[i] != 2'd0);
      end
      assert (window_written);
      assert (int'(buffer_write_pointer) == (int'(buffer_read_pointer) + int'(buffer_count)) % 9);
      assert (buffer_count <= 4'd3);
      assert (burst == 3'd0 || buffer_count <= 4'(burst));
      assert (last_layer_done || !words_held || 9'(work) + 9'(quiet) <= 9'(GAP));

      // word steps and readout
      assert (current_step <= 3'd4);
      assert (!(current_valid && !current_last) || word_index != 4'd0);
      assert (head_busy || (tiles_open == 2'd0 && !depth0_active));
      assert (!readout_active || (readout_logit <= 3'd4 && readout_pixel <= readout_last_pixel));
      assert (!readout_active || (!current_valid && !product_tile_end));
      assert (!product_tile_end || !current_valid);
      assert (!((current_valid && current_last) || product_tile_end || readout_active) || word_index == 4'd0);
      assert (!(biased_valid && !partial_valid) || (readout_active && readout_pixel == 3'd0 && readout_logit == 3'd1));
      assert (feed_in_group || 4'(word_index + buffer_count) == tile_words);
      assert (!feed_in_group || (buffer_count == 4'd0 && tile_words == 4'd0));

      // depth-0 head
      assert (!depth0_feed || depth0_active);
      assert (!depth0_feed || (!(readout_active && readout_depth == 2'd0) && !(product_tile_end && product_depth == 2'd0)
              && !(current_valid && current_last && current_depth == 2'd0)));
      assert (!head_depth0_request || depth0_active);
      assert (!(current_valid && current_depth == 2'd0) || depth0_active);
      assert (!(product_tile_end && product_depth == 2'd0) || depth0_active);
      assert (!(readout_active && readout_depth == 2'd0) || depth0_active);
      assert (!feed_in_group || depth0_feed);
      assert (!depth0_active || (last_layer_done && buffer_count == 4'd0 && tile_words == 4'd0
              && !(current_valid && current_depth != 2'd0) && !(product_tile_end && product_depth != 2'd0)
              && (word_index == 4'd0 || feed_in_group)));
      assert (!head_depth0_request || (!depth0_feed && !(current_valid && current_depth == 2'd0)
              && !(product_tile_end && product_depth == 2'd0) && !(readout_active && readout_depth == 2'd0)));
      assert (!last_layer_done || tile_words == 4'd0);
      for (int j = 0; j < 3; j++) begin
        if (4'(j) < buffer_count && 5'(word_index) + 5'(j) == 5'd15 && buffer_depth[(int'(buffer_read_pointer) + j) % 9] == 2'd1) begin
          assert (last_layer_done);
        end
      end
      assert (!(buffer_count != 4'd0 && tile_words == 4'd0)
              || ((buffer_depth[(int'(buffer_write_pointer) + 8) % 9] == 2'd1) == last_layer_done));
      assert (!((current_valid && current_last && current_depth == 2'd1) || (product_tile_end && product_depth == 2'd1))
              || last_layer_done);

      // tiles
      assert (received_tiles <= 3'd2 && tiles_pending <= 3'd2);
      assert (3'(tiles_open) == tiles_pending + received_tiles);
      assert (tile_words == 4'd0 || tiles_pending != 3'd0);
      assert (7'(received_tiles) * 7'd16 + 7'(tile_words) >= 7'(used_words) + 7'(buffer_count));
      assert (feed_in_group || used_words >= 6'(word_index));
      assert (!tile_complete || used_words >= 6'd16);

      // record credits
      assert (!head_tile_room || reserved <= 5'd8);
      assert (reserved <= 5'd16);
      assert (fifo_count <= 5'd16);
      assert (record_logit <= 3'd4);
      assert ((7'(record_logit) + pending_logits) % 7'd5 == 7'd0);
      assert (6'(reserved) >= 6'(fifo_count) + 6'(owed_records) + 6'(waiting_tiles) * 6'd8 + 6'(depth0_owed));
      assert (tiles_open <= 2'd2);
    end

    if (past_valid) begin
      cover (buffer_count == 4'd2);
      cover (word_index == 4'd3 && buffer_count == 4'd0 && current_step == 3'd4);
    end

    // biased_valid never decides head_busy
    if (past_valid && !rst) begin
      assert ((tiles_open_next != 2'd0 || depth0_active || biased_valid || partial_valid || scaled_valid || logit_valid)
           == (tiles_open_next != 2'd0 || depth0_active || partial_valid || scaled_valid || logit_valid));
    end
  end

endmodule

bind cpc_head cpc_head_busy_check u_busy_check (.*);
