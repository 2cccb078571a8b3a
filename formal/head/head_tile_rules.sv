module cpc_head_tile_rules #(
  parameter bit CHECK = 1'b0,
  parameter int GAP = 64,
  parameter int BURST = 3
) (
  input logic       clk,
  input logic       rst,
  input logic       act_write_valid,
  input logic [1:0] act_write_layer,
  input logic       head_tile_start,
  input logic       head_tile_room,
  input logic       head_busy
);

  logic       past_valid;
  logic [3:0] tile_words;
  logic [2:0] tiles_pending;
  logic       room_seen;
  logic       start_seen;
  logic [6:0] quiet;
  logic [2:0] burst;
  logic       last_layer_done;

  logic announced;
  logic credited;
  logic paced;
  logic settled;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // words and starts seen on the head unit's inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_words <= '0;
      tiles_pending <= '0;
      room_seen <= 1'b0;
      start_seen <= 1'b0;
      quiet <= 7'(GAP);
      burst <= '0;
      last_layer_done <= 1'b0;
    end else begin
      tile_words <= tile_words + 4'(act_write_valid);
      tiles_pending <= tiles_pending + 3'(head_tile_start) - 3'(act_write_valid && tile_words == 4'd15);
      room_seen <= head_tile_room;
      start_seen <= head_tile_start;
      if (act_write_valid) begin
        quiet <= '0;
      end else if (quiet != 7'(GAP)) begin
        quiet <= quiet + 7'd1;
      end
      burst <= act_write_valid ? burst + 3'd1 : 3'd0;
      if (act_write_valid && act_write_layer == 2'd3 && tile_words == 4'd15) begin
        last_layer_done <= 1'b1;
      end else if (!head_busy) begin
        last_layer_done <= 1'b0;
      end
    end
  end

  // rules of the head unit's tile inputs
  assign announced = !act_write_valid || tiles_pending != 3'd0;
  assign credited = !head_tile_start || (room_seen && !start_seen);
  assign paced = !act_write_valid || (burst < 3'(BURST) && (burst != 3'd0 || quiet == 7'(GAP)));
  assign settled = !act_write_valid || !last_layer_done;

  always_comb begin
    if (past_valid && !rst) begin
      if (CHECK) begin
        assert (announced);
        assert (credited);
        assert (paced);
        assert (settled);
      end else begin
        assume (announced);
        assume (credited);
        assume (paced);
        assume (settled);
      end
    end
  end

endmodule
