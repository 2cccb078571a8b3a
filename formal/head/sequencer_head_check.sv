module cpc_head_sequencer_check #(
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
  input logic [2:0]             select_pass,
  input logic                   head_tile_start,
  input logic                   head_tile_room,
  input logic                   head_busy,
  input logic                   array_busy,
  input logic [2:0]             state_q,
  input logic [1:0]             layer_q,
  input logic [4:0]             tile_q,
  input logic [2:0]             pass_q,
  input logic [3:0]             channel_q,
  input logic [2:0]             cycle_q,
  input logic [3:0]             load_slot_q,
  input logic [7:0]             begin_q,
  input logic                   slot_pending_q,
  input logic [1:0]             slot_layer_q,
  input logic [2:0]             slot_pass_q,
  input logic                   slot_last_q,
  input logic                   slot_first_q,
  input logic                   compute_active_q,
  input logic [2:0]             compute_pixel_q,
  input logic [1:0]             compute_layer_q,
  input logic [2:0]             compute_pass_q,
  input logic                   compute_last_q,
  input logic                   select_active_q,
  input logic                   tile_start_q,
  input logic                   slot_issue,
  input logic [4:0]             last_tile,
  input logic [3:0]             last_channel,
  input logic [3:0]             last_load_slot
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] HEAD_WAIT = 3'd3;
  localparam logic [2:0] DEPTH0_WAIT = 3'd4;
  localparam logic [2:0] HEAD_LOAD = 3'd5;

  logic       past_valid;
  logic       write_valid;
  logic [1:0] write_layer;
  logic       due;

  logic [3:0] tile_words;
  logic [2:0] tiles_pending;
  logic [6:0] quiet;
  logic [2:0] burst;
  logic       last_layer_done;

  logic [4:0] due_words;
  logic [6:0] head_age;
  logic [6:0] last_age;
  logic [1:0] last_layer;
  logic [7:0] next_any;
  logic [4:0] start_age;
  logic [4:0] end_age;
  logic [6:0] end_point;
  logic [4:0] due_expected;
  logic [4:0] issued_words;
  logic       tile_started;
  logic [2:0] tiles_expected;
  logic [7:0] next_issue;
  logic       read_state;
  logic       last_issue;
  logic       head_issue;

  function automatic logic [2:0] pass_words(logic [2:0] pass);
    return pass == 3'd5 ? 3'd1 : (pass > 3'd5 ? 3'd0 : 3'd3);
  endfunction

  function automatic logic [2:0] final_pixel(logic [1:0] layer);
    return layer == 2'd3 ? 3'd3 : 3'd7;
  endfunction

  // the counts below are those of three columns, six passes a tile
  if (MAC_COLUMNS != 3) begin : g_columns
    $error("the sequencer check counts words for three columns");
  end

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  cpc_head_array_model #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_model (.*);

  cpc_head_select_rules #(
    .CHECK       (1'b1),
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_select_rules (.*);

  cpc_head_array_busy_rule u_busy_rule (.*);

  cpc_head_tile_rules #(
    .CHECK (1'b1)
  ) u_tile_rules (
    .clk             (clk),
    .rst             (rst),
    .act_write_valid (write_valid),
    .act_write_layer (write_layer),
    .head_tile_start (head_tile_start),
    .head_tile_room  (head_tile_room),
    .head_busy       (head_busy)
  );

  assign tile_words = u_tile_rules.tile_words;
  assign tiles_pending = u_tile_rules.tiles_pending;
  assign quiet = u_tile_rules.quiet;
  assign burst = u_tile_rules.burst;
  assign last_layer_done = u_tile_rules.last_layer_done;
  assign start_age = u_select_rules.start_age;
  assign end_age = u_select_rules.end_age;

  // last slots issued, and words promised by them and not yet written
  assign last_issue = slot_issue && channel_q == last_channel;
  assign head_issue = last_issue && layer_q != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_words <= '0;
      head_age <= 7'd127;
      last_age <= 7'd127;
    end else begin
      due_words <= due_words + (head_issue ? 5'(pass_words(pass_q)) : 5'd0) - 5'(write_valid);
      if (head_issue) begin
        head_age <= '0;
      end else if (head_age != 7'd127) begin
        head_age <= head_age + 7'd1;
      end
      if (last_issue) begin
        last_age <= '0;
      end else if (last_age != 7'd127) begin
        last_age <= last_age + 7'd1;
      end
    end
    if (last_issue) begin
      last_layer <= layer_q;
    end
  end

  assign read_state = state_q == READ;
  assign end_point = last_layer == 2'd3 ? 7'd12 : 7'd16;

  always_comb begin
    due_expected = '0;
    if (slot_pending_q && slot_last_q && slot_layer_q != 2'd0) begin
      due_expected = due_expected + 5'(pass_words(slot_pass_q));
    end
    if (compute_active_q && compute_last_q && compute_layer_q != 2'd0 && compute_pixel_q <= final_pixel(compute_layer_q)) begin
      due_expected = due_expected + 5'(pass_words(compute_pass_q));
    end
    if (select_valid && select_last && select_final && select_layer != 2'd0) begin
      due_expected = due_expected + 5'(pass_words(select_pass));
    end
    for (int k = 1; k <= 7; k++) begin
      if (u_model.stage_valid[k] && u_model.stage_layer[k] != 2'd0) begin
        due_expected = due_expected + 5'(u_model.stage_count[k]);
      end
    end
    if (u_model.words_layer != 2'd0) begin
      due_expected = due_expected + 5'(u_model.words_left);
    end
    due_expected = due_expected + 5'(write_valid);

    issued_words = '0;
    tile_started = 1'b0;
    if (read_state && layer_q != 2'd0) begin
      issued_words = 5'(pass_q) * 5'd3 + ((channel_q == 4'd15 && cycle_q != 3'd0) ? 5'(pass_words(pass_q)) : 5'd0);
      tile_started = !(pass_q == 3'd0 && channel_q == 4'd0 && cycle_q <= 3'd1)
                  && !(pass_q == 3'd5 && channel_q == 4'd15 && cycle_q != 3'd0);
    end
    tiles_expected = 3'(tile_started) + 3'(5'(tile_words) + due_words >= 5'd16);

    // fewest cycles until the next last slot of any layer can be issued
    case (state_q)
      READ: begin
        if (cycle_q == 3'd0) begin
          next_any = 8'(last_channel - channel_q) * 8'd8;
        end else if (channel_q == last_channel) begin
          next_any = 8'(last_channel + 4'd1) * 8'd8 - 8'(cycle_q);
        end else begin
          next_any = 8'(last_channel - channel_q) * 8'd8 - 8'(cycle_q);
        end
      end
      HEAD_LOAD: next_any = 8'(last_load_slot - load_slot_q) + 8'd1 + (layer_q == 2'd3 ? 8'd17 : 8'd120);
      HEAD_WAIT: next_any = 8'(last_load_slot) + 8'd122;
      DEPTH0_WAIT: next_any = 8'd23;
      DRAIN: next_any = layer_q == 2'd3 ? 8'd24 : 8'(last_load_slot) + 8'd123;
      default: next_any = 8'd17;
    endcase

    // fewest cycles until the next last slot of L2 to L4 can be issued
    case (state_q)
      READ: begin
        if (layer_q == 2'd0) begin
          next_issue = 8'd128;
        end else if (cycle_q == 3'd0) begin
          next_issue = 8'(4'd15 - channel_q) * 8'd8;
        end else if (channel_q == 4'd15) begin
          next_issue = 8'd128 - 8'(cycle_q);
        end else begin
          next_issue = 8'(4'd15 - channel_q) * 8'd8 - 8'(cycle_q);
        end
      end
      HEAD_LOAD: next_issue = 8'(last_load_slot - load_slot_q) + 8'd121;
      default: next_issue = 8'd126;
    endcase
  end

  always_comb begin
    if (!past_valid) begin
      assume (rst);
    end
    if (past_valid) begin
      cover (u_model.words_left == 3'd3);

      // loops
      assert (state_q <= HEAD_LOAD);
      assert (!read_state || (tile_q <= last_tile && pass_q <= 3'd5 && channel_q <= last_channel));
      assert (read_state || (tile_q == '0 && pass_q == '0 && channel_q == '0 && cycle_q == '0));
      assert (state_q != HEAD_LOAD || load_slot_q <= last_load_slot);

      // slot pipeline
      assert (slot_pending_q == (begin_q != '0));
      assert ((begin_q & (begin_q - 8'd1)) == 8'd0);
      assert (!(read_state && cycle_q != 3'd0) || begin_q == 8'(1) << (cycle_q - 3'd1));
      assert (!(read_state && cycle_q != 3'd0) || (slot_layer_q == layer_q && slot_pass_q == pass_q
              && slot_last_q == (channel_q == last_channel) && slot_first_q == (channel_q == 4'd0)));
      assert (!slot_pending_q || slot_layer_q == layer_q);
      assert (read_state || state_q == DRAIN || (!slot_pending_q && !compute_active_q && !select_active_q));
      assert (select_columns == (select_pass == 3'd5 ? 3'b001 : (select_pass > 3'd5 ? 3'b000 : 3'b111)));
      assert (!compute_active_q || compute_layer_q == layer_q);
      assert (!select_active_q || select_layer == layer_q);
      assert (!select_valid || select_active_q);
      assert (tile_start_q == (read_state && layer_q != 2'd0 && pass_q == 3'd0 && channel_q == 4'd0 && cycle_q == 3'd1));

      // words of each tile
      assert (due_words == due_expected);
      assert (5'(tile_words) + due_words <= 5'd19);
      assert (4'(5'(tile_words) + due_words) == 4'(issued_words));
      assert (tiles_pending == tiles_expected);

      // bursts of words
      assert (!(read_state && layer_q != 2'd0) || 9'(head_age) + 9'(next_issue) >= 9'd127 || head_age == 7'd127);
      assert (head_age < 7'd28 || due_words == '0);
      for (int k = 1; k <= 7; k++) begin
        if (u_model.stage_valid[k] && u_model.stage_layer[k] != 2'd0) begin
          assert (head_age == 7'(k) + (u_model.stage_layer[k] == 2'd3 ? 7'd12 : 7'd16));
        end
      end
      if (u_model.words_left != 3'd0 && u_model.words_layer != 2'd0) begin
        assert (head_age >= (u_model.words_layer == 2'd3 ? 7'd20 : 7'd24) && head_age <= (u_model.words_layer == 2'd3 ? 7'd22 : 7'd26));
      end
      if (write_valid) begin
        assert (head_age >= (write_layer == 2'd3 ? 7'd21 : 7'd25) && head_age <= (write_layer == 2'd3 ? 7'd23 : 7'd27));
      end
      assert (quiet <= 7'd64 && burst <= 3'd3);
      assert (head_age >= 7'd21 || (quiet == 7'd64 && burst == 3'd0));
      assert (head_age < 7'd28 || quiet >= (head_age >= 7'd92 ? 7'd64 : head_age - 7'd28));
      assert (head_age > 7'd7 || (begin_q == 8'(1) << head_age && slot_last_q && slot_layer_q != 2'd0));
      assert (head_age < 7'd8 || head_age > 7'd15
              || (compute_active_q && compute_pixel_q == 3'(head_age - 7'd8) && compute_last_q && compute_layer_q != 2'd0));
      assert (head_age < 7'd9 || head_age > 7'd16
              || (select_active_q && select_pixel == 3'(head_age - 7'd9) && select_last && select_layer != 2'd0));

      // spacing of the last slots
      assert (9'(last_age) + 9'(next_any) >= 9'd23 || last_age == 7'd127);
      assert (!((read_state && layer_q != 2'd0) || ((state_q == HEAD_LOAD || state_q == HEAD_WAIT || state_q == DRAIN) && layer_q != 2'd3))
              || 9'(last_age) + 9'(next_any) >= 9'd127 || last_age == 7'd127);
      assert (last_age > 7'd7 || (begin_q == 8'(1) << last_age && slot_last_q && slot_layer_q == last_layer));
      assert (last_age < 7'd8 || last_age > 7'd15
              || (compute_active_q && compute_pixel_q == 3'(last_age - 7'd8) && compute_last_q && compute_layer_q == last_layer));
      assert (last_age < 7'd9 || last_age > 7'd16
              || (select_active_q && select_pixel == 3'(last_age - 7'd9) && select_last && select_layer == last_layer));
      assert (last_age < 7'd10 || start_age == (last_age >= 7'd41 ? 5'd31 : 5'(last_age - 7'd10)));
      assert (last_age >= 7'd10 || 7'(start_age) >= last_age + 7'd13);
      assert (last_age >= 7'd10 || last_layer == 2'd0 || start_age == 5'd31);
      assert (last_age <= end_point || end_age == (last_age >= end_point + 7'd32 ? 5'd31 : 5'(last_age - end_point - 7'd1)));
      assert (last_age > end_point || 7'(end_age) >= last_age + 7'd6);
      assert (last_age > end_point || last_layer == 2'd0 || end_age == 5'd31);

      // after the L4 tile
      assert (!last_layer_done || (due_words == '0 && (state_q == IDLE
              || ((state_q == DRAIN || state_q == DEPTH0_WAIT || state_q == HEAD_LOAD) && layer_q == 2'd3)
              || ((state_q == READ || state_q == DRAIN || state_q == HEAD_WAIT) && layer_q == 2'd0))));
    end
  end

endmodule

bind cpc_sequencer cpc_head_sequencer_check #(.MAC_COLUMNS(MAC_COLUMNS)) u_head_check (.*, .state_q(3'(state_q)));
