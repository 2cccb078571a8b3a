module cpc_sequencer_props #(
  parameter int MAC_COLUMNS = 4
) (
  input logic       clk,
  input logic       rst,
  input logic       select_valid,
  input logic [2:0] select_pixel,
  input logic       select_last,
  input logic       select_final,
  input logic [2:0] select_pass,
  input logic [2:0] state_q,
  input logic [4:0] tile_q,
  input logic [2:0] pass_q,
  input logic [3:0] channel_q,
  input logic [2:0] cycle_q,
  input logic [4:0] last_tile,
  input logic [3:0] last_channel,
  input logic [7:0] begin_q,
  input logic       slot_pending_q,
  input logic       slot_last_q,
  input logic       compute_active_q,
  input logic [2:0] compute_pixel_q,
  input logic       compute_last_q,
  input logic       select_active_q
);

  // state encoding of cpc_sequencer
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;

  localparam int PASSES = (16 + MAC_COLUMNS - 1) / MAC_COLUMNS;

  logic started_q = 1'b0;

  cpc_select_rules #(
    .DRIVER (1'b1)
  ) u_rules (
    .clk          (clk),
    .rst          (rst),
    .select_valid (select_valid),
    .select_pixel (select_pixel),
    .select_last  (select_last),
    .select_final (select_final),
    .select_pass  (select_pass)
  );

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // loop counters and slots in flight
  always_comb begin
    if (started_q) begin
      assert (tile_q <= last_tile && int'(pass_q) < PASSES && channel_q <= last_channel);
      if (state_q != READ) begin
        assert (cycle_q == 3'd0 && channel_q == 4'd0 && pass_q == 3'd0 && tile_q == 5'd0);
      end
      if (state_q != READ && state_q != DRAIN) begin
        assert (begin_q == '0 && !compute_active_q && !select_active_q);
      end
      assert (slot_pending_q == (begin_q != '0));
      for (int i = 0; i < 7; i++) begin
        if (begin_q[i]) begin
          assert (state_q == READ && cycle_q == 3'(i + 1));
        end
      end
      if (begin_q[6:0] != '0) begin
        assert (slot_last_q == (channel_q == last_channel));
      end
      if (begin_q[7]) begin
        assert (slot_last_q == (channel_q == 4'd0));
      end
      if (!compute_active_q) begin
        assert (compute_pixel_q == 3'd0);
      end else begin
        assert ((begin_q >> compute_pixel_q) <= 8'd1);
      end
      if (compute_active_q && compute_last_q) begin
        assert (state_q == DRAIN || (state_q == READ && (channel_q == 4'd0 || (channel_q == 4'd1 && cycle_q == 3'd0))));
      end
    end
  end

  // a last slot past its first pixel
  always_comb begin
    if (started_q) begin
      cover (select_valid && select_last && select_pixel == 3'd1);
    end
  end

endmodule

bind cpc_sequencer cpc_sequencer_props #(.MAC_COLUMNS (MAC_COLUMNS)) u_props (.*, .state_q (3'(state_q)));
