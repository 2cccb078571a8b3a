module cpc_mac_column (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           scheduled,
  input  logic           operand_load,
  input  logic           weight_load,
  input  logic [8:0][7:0] pixels,
  input  logic [8:0][7:0] weights,
  input  logic           bias_load,
  input  logic           scale_load,
  input  logic           shift_load,
  input  logic [15:0]    bias,
  input  logic [15:0]    scale,
  input  logic [4:0]     shift,
  input  logic [2:0]     partial_pixel,
  input  logic           partial_first,
  input  logic           partial_last,
  input  logic [7:0]     rounded_select,
  input  logic           rounded_final,
  input  logic           write_grant,
  output logic [63:0]    word,
  output logic           word_pending,
  output logic           busy
);

  logic        column_clk;

  logic        operand_valid_q;
  logic        product_valid_q;
  logic        partial_valid_q;
  logic        sum_valid_q;
  logic        result_valid_q;
  logic        scaled_valid_q;
  logic        rounded_valid_q;
  logic        pending_q;

  logic [7:0]  sum_select_q;
  logic        sum_first_q;
  logic        sum_last_q;

  logic [15:0] bias_q;
  logic [15:0] scale_q;
  logic [4:0]  shift_q;

  // operand bits 7:0 hold the pixel, 15:8 the weight
  logic [15:0] operand_q [9];
  logic [15:0] product_q [9];
  logic [17:0] partial_q [3];
  logic [19:0] sum_q;
  logic [23:0] accumulator_q [8];
  logic [23:0] result_q;
  logic [31:0] scaled_low_q;
  logic [31:0] scaled_high_q;
  logic [40:0] scaled_q;
  logic [7:0]  word_q [8];

  logic [23:0] accumulator_base;
  logic [23:0] accumulator_next;
  logic [40:0] halves;
  logic [7:0]  rounded;
  logic [7:0]  clamped;

  // column clock gate
  assign busy = operand_valid_q | product_valid_q | partial_valid_q | sum_valid_q
              | result_valid_q | scaled_valid_q | rounded_valid_q | pending_q;

  cpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (scheduled | busy | rst),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  // valid bits
  always_ff @(posedge column_clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
      scaled_valid_q <= 1'b0;
      rounded_valid_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      operand_valid_q <= operand_load;
      product_valid_q <= operand_valid_q;
      partial_valid_q <= product_valid_q;
      sum_valid_q <= partial_valid_q;
      result_valid_q <= sum_valid_q & sum_last_q;
      scaled_valid_q <= result_valid_q;
      rounded_valid_q <= scaled_valid_q;
      if (rounded_valid_q & rounded_final) begin
        pending_q <= 1'b1;
      end else if (write_grant) begin
        pending_q <= 1'b0;
      end
    end
  end

  // channel parameters
  // Each loads while a slot of its pass is on its way, so the gate is open.
  always_ff @(posedge column_clk) begin
    if (bias_load) begin
      bias_q <= bias;
    end
    if (scale_load) begin
      scale_q <= scale;
    end
    if (shift_load) begin
      shift_q <= shift;
    end
  end

  // operands
  always_ff @(posedge column_clk) begin
    for (int t = 0; t < 9; t++) begin
      if (operand_load) begin
        operand_q[t][7:0] <= pixels[t];
      end
      if (operand_load & weight_load) begin
        operand_q[t][15:8] <= weights[t];
      end
    end
  end

  // products, unsigned pixel times signed weight
  always_ff @(posedge column_clk) begin
    for (int t = 0; t < 9; t++) begin
      if (operand_valid_q) begin
        product_q[t] <= $signed({{8{operand_q[t][15]}}, operand_q[t][15:8]}) * $signed({8'd0, operand_q[t][7:0]});
      end
    end
  end

  // adder tree
  always_ff @(posedge column_clk) begin
    for (int g = 0; g < 3; g++) begin
      if (product_valid_q) begin
        partial_q[g] <= 18'($signed(product_q[3 * g]))
                      + 18'($signed(product_q[3 * g + 1]))
                      + 18'($signed(product_q[3 * g + 2]));
      end
    end
  end

  // the accumulator select is kept in the column to keep the loop local
  always_ff @(posedge column_clk) begin
    if (partial_valid_q) begin
      sum_select_q <= 8'(1) << partial_pixel;
      sum_first_q <= partial_first;
      sum_last_q <= partial_last;
      sum_q <= 20'($signed(partial_q[0])) + 20'($signed(partial_q[1])) + 20'($signed(partial_q[2]));
    end
  end

  // accumulate
  always_comb begin
    accumulator_base = 24'($signed(bias_q));
    if (!sum_first_q) begin
      accumulator_base = '0;
      for (int p = 0; p < 8; p++) begin
        accumulator_base = accumulator_base | (accumulator_q[p] & {24{sum_select_q[p]}});
      end
    end
  end

  assign accumulator_next = accumulator_base + 24'($signed(sum_q));

  always_ff @(posedge column_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (sum_valid_q & sum_select_q[p]) begin
        accumulator_q[p] <= accumulator_next;
      end
    end
    if (sum_valid_q & sum_last_q) begin
      result_q <= accumulator_next;
    end
  end

  // requantizer
  always_ff @(posedge column_clk) begin
    if (result_valid_q) begin
      scaled_low_q <= $signed({{8{result_q[23]}}, result_q}) * $signed({24'd0, scale_q[7:0]});
      scaled_high_q <= $signed({{8{result_q[23]}}, result_q}) * $signed({24'd0, scale_q[15:8]});
    end
  end

  always_ff @(posedge column_clk) begin
    if (scaled_valid_q) begin
      scaled_q <= {scaled_high_q[31], scaled_high_q, 8'd0} + 41'($signed(scaled_low_q));
    end
  end

  // round half up without a wide adder behind the shifter
  // Twice the product shifted right gives the result in half steps, so an
  // 8-bit increment rounds it. This also holds at shift 0, and a negative
  // product never rounds above zero.
  assign halves = {scaled_q[39:0], 1'b0} >> shift_q;
  assign rounded = halves[8:1] + 8'(halves[0]);

  always_comb begin
    if (scaled_q[40]) begin
      clamped = 8'd0;
    end else if ((|halves[40:9]) || (&halves[8:0])) begin
      clamped = 8'd255;
    end else begin
      clamped = rounded;
    end
  end

  // output word
  always_ff @(posedge column_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rounded_valid_q & rounded_select[p]) begin
        word_q[p] <= clamped;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      word[8 * p +: 8] = word_q[p];
    end
  end

  assign word_pending = pending_q;

endmodule
