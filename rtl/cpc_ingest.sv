module cpc_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst_n,
  input  logic [127:0] ctu_in_data,
  input  logic         ctu_in_valid,
  input  logic         ctu_in_last,
  output logic         ctu_in_ready,
  input  logic         enable,
  input  logic         halt_on_error,
  input  logic [3:0]   cost_shift,
  input  logic         frame_error_clear,
  output logic         ctu_ram_request,
  output logic [7:0]   ctu_ram_address,
  output logic [127:0] ctu_ram_write_data,
  output logic         ctu_stored,
  output logic         ctu_arriving,
  input  logic         ctu_released,
  output logic         frame_error,
  output logic         frame_error_setting,
  output logic [31:0]  frame_error_count
);

  localparam logic [11:0] LAST_BEAT = 12'd2303;

  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_ready;
  logic [3:0]   held_cost_shift;
  logic [3:0]   port_cost_shift;
  logic [3:0]   ctu_cost_shift;

  logic [11:0]  beat_count;
  logic         discarding;
  logic         stream_enable;
  logic         taken;
  logic         at_end;
  logic         kept;
  logic         final_beat;
  logic         dropped;
  logic         start;
  logic [11:0]  count_next;
  logic         discarding_next;
  logic         next_at_boundary;
  logic         next_at_end;
  logic         store_claimed;
  logic         ready_next;

  logic [13:0]  row_sum [32];
  logic [3:0]   pair;
  logic [11:0]  partial_even;
  logic [11:0]  partial_odd;
  logic [13:0]  previous_even;
  logic [13:0]  previous_odd;
  logic [13:0]  sum_even;
  logic [13:0]  sum_odd;
  logic [63:0]  cost_bytes;

  logic         stage_valid;
  logic         stage_final;
  logic [11:0]  stage_position;
  logic [13:0]  stage_sum_even;
  logic [13:0]  stage_sum_odd;
  logic [63:0]  stage_cost;

  logic         stage_luma;
  logic         deposit_luma;
  logic         deposit_cost;
  logic [8:0]   rounded_even;
  logic [8:0]   rounded_odd;
  logic [7:0]   pixel_even;
  logic [7:0]   pixel_odd;
  logic         write_final;

  logic         drop_seen;
  logic         frame_error_clear_seen;
  logic         clear_now;

  // input registers
  // The stream budget leaves about half the cycle, so the port is registered
  // before any logic. A beat counts if ready was high in its port cycle.
  always_ff @(posedge clk) begin
    beat_data <= ctu_in_data;
    beat_valid <= ctu_in_valid;
    beat_last <= ctu_in_last;
  end

  // COST_SHIFT, one edge behind the port
  // ENABLE reaches the ready register at the edge before the one that takes
  // beat 0, so the shift that beat 0 uses is the one held at that earlier
  // edge: it passes one register more than the beat before the start copy.
  always_ff @(posedge clk) begin
    held_cost_shift <= cost_shift;
    port_cost_shift <= held_cost_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= ctu_in_ready;
    end
  end

  // framing
  assign taken = beat_valid & beat_ready;
  assign at_end = beat_count == LAST_BEAT;
  assign kept = taken & ~discarding & (beat_last == at_end);
  assign final_beat = kept & beat_last;
  assign dropped = taken & ~discarding & (beat_last != at_end);
  assign start = kept & (beat_count == 12'd0);

  always_comb begin
    count_next = beat_count;
    discarding_next = discarding;
    if (taken) begin
      discarding_next = (discarding | at_end) & ~beat_last;
      if (discarding | at_end | beat_last) begin
        count_next = 12'd0;
      end else begin
        count_next = beat_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 12'd0;
      discarding <= 1'b0;
    end else begin
      beat_count <= count_next;
      discarding <= discarding_next;
    end
  end

  // cost shift held at the edge before the one that took beat 0
  always_ff @(posedge clk) begin
    if (start) begin
      ctu_cost_shift <= port_cost_shift;
    end
  end

  // ready
  // Beats are seen a cycle after the port, so ready is set without knowing
  // whether the beat now on the port is taken or carries last. Ready drops
  // for a cycle when that beat could close a CTU. While enable is low any
  // taken beat could be an early last, so ready is never high two cycles in
  // a row.
  // A frame error holds the next CTU at beat 0 while HALT_ON_ERROR is set.
  // The flag itself is used, not the register unit's sampled copy, so the
  // halt takes hold a fixed number of clk edges after the dropping beat.
  assign stream_enable = enable & ~(halt_on_error & frame_error);

  assign next_at_boundary = (count_next == 12'd0) & ~discarding_next;
  assign next_at_end = (count_next == LAST_BEAT) & ~discarding_next;
  assign store_claimed = final_beat | stage_final | write_final | (ctu_stored & ~ctu_released);
  assign ready_next = ~store_claimed & ~(ctu_in_ready & next_at_end) & (stream_enable | (~ctu_in_ready & ~next_at_boundary));

  always_ff @(posedge clk) begin
    if (rst || !port_rst_n) begin
      ctu_in_ready <= 1'b0;
    end else begin
      ctu_in_ready <= ready_next;
    end
  end

  // luma row sums
  assign pair = beat_count[3:0];
  assign partial_even = 12'(beat_data[9:0]) + 12'(beat_data[25:16]) + 12'(beat_data[41:32]) + 12'(beat_data[57:48]);
  assign partial_odd = 12'(beat_data[73:64]) + 12'(beat_data[89:80]) + 12'(beat_data[105:96]) + 12'(beat_data[121:112]);
  assign previous_even = (beat_count[5:4] == 2'd0) ? 14'd0 : row_sum[2 * pair];
  assign previous_odd = (beat_count[5:4] == 2'd0) ? 14'd0 : row_sum[2 * pair + 1];
  assign sum_even = previous_even + 14'(partial_even);
  assign sum_odd = previous_odd + 14'(partial_odd);

  always_ff @(posedge clk) begin
    if (kept & ~beat_count[11]) begin
      row_sum[2 * pair] <= sum_even;
      row_sum[2 * pair + 1] <= sum_odd;
    end
  end

  // cost shift and clamp
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [15:0] shifted;
      shifted = beat_data[16 * j +: 16] >> ctu_cost_shift;
      cost_bytes[8 * j +: 8] = (shifted[15:8] != 8'd0) ? 8'hff : shifted[7:0];
    end
  end

  // stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_final <= 1'b0;
    end else begin
      stage_valid <= kept;
      stage_final <= final_beat;
    end
  end

  always_ff @(posedge clk) begin
    stage_position <= beat_count;
    stage_sum_even <= sum_even;
    stage_sum_odd <= sum_odd;
    stage_cost <= cost_bytes;
  end

  // round, clamp and pack
  assign stage_luma = ~stage_position[11];
  assign deposit_luma = stage_valid & stage_luma & (stage_position[5:4] == 2'd3);
  assign deposit_cost = stage_valid & ~stage_luma;
  assign rounded_even = 9'((15'(stage_sum_even) + 15'd32) >> 6);
  assign rounded_odd = 9'((15'(stage_sum_odd) + 15'd32) >> 6);
  assign pixel_even = rounded_even[8] ? 8'hff : rounded_even[7:0];
  assign pixel_odd = rounded_odd[8] ? 8'hff : rounded_odd[7:0];

  always_ff @(posedge clk) begin
    if (deposit_luma) begin
      ctu_ram_write_data <= {pixel_odd, pixel_even, ctu_ram_write_data[127:16]};
    end else if (deposit_cost) begin
      ctu_ram_write_data <= {stage_cost, ctu_ram_write_data[127:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_luma) begin
      ctu_ram_address <= {2'd0, stage_position[10:6], stage_position[3]};
    end else begin
      ctu_ram_address <= 8'd64 + {1'b0, stage_position[7:1]};
    end
  end

  // memory writes and ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_ram_request <= 1'b0;
      write_final <= 1'b0;
      ctu_stored <= 1'b0;
      ctu_arriving <= 1'b0;
    end else begin
      ctu_ram_request <= (deposit_luma & (stage_position[2:0] == 3'd7)) | (deposit_cost & stage_position[0]);
      write_final <= stage_final;
      ctu_stored <= (ctu_stored & ~ctu_released) | write_final;
      ctu_arriving <= (ctu_arriving | start) & ~dropped & ~write_final;
    end
  end

  // frame errors
  // The clear comes from a cfg_clk register and lasts two clk cycles. Only
  // its first cycle clears, so an error set in the second cycle is kept.
  always_ff @(posedge clk) begin
    frame_error_clear_seen <= frame_error_clear;
  end

  assign clear_now = frame_error_clear & ~frame_error_clear_seen;

  // The flag's value at the next edge if a clear acts there, for the register
  // unit's sample of a cleared flag: set by a drop, unless a core reset clears
  // it at that edge. That reset is either the registered one or rst_n sampled
  // low at this edge, which the registered reset shows only after the edge, so
  // the port's rst_n is taken here as it is by the ready logic. The path from
  // the port to the cfg_clk sample is timed by the port's input delay.
  assign frame_error_setting = dropped & ~rst & port_rst_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen <= 1'b0;
      frame_error <= 1'b0;
      frame_error_count <= 32'd0;
    end else begin
      drop_seen <= dropped;
      frame_error <= drop_seen | (frame_error & ~clear_now);
      if (drop_seen) begin
        frame_error_count <= frame_error_count + 32'd1;
      end
    end
  end

endmodule
