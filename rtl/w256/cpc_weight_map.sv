module cpc_weight_map (
  input  logic [8:0] word,
  output logic [7:0] row,
  output logic       half
);

  logic [7:0] index;

  // row and half of a kernel's W0 word
  function automatic logic [8:0] kernel_slot(int image_word);
    int kernel;
    int tap;
    kernel = image_word / 5;
    tap = image_word % 5;
    if (tap == 4) begin
      return {8'(204 + kernel / 2), 1'(kernel % 2)};
    end
    return {8'(4 * kernel + tap), 1'b0};
  endfunction

  assign index = word[7:0];

  always_comb begin
    if (word[8]) begin
      // W1 taps 5 to 8 beside taps 0 to 3, then the head and parameter words in pairs
      if (index < 8'd204) begin
        row = index;
        half = 1'b1;
      end else begin
        row = 8'd230 + 8'((index - 8'd204) >> 1);
        half = index[0];
      end
    end else begin
      // W0 word 255 belongs to no kernel, so it takes the free half beside
      // the tap-4 word of kernel 50.
      row = 8'd229;
      half = 1'b1;

      // A lookup over the W0 words keeps a divider by five off the path
      // from the window word to the address register.
      for (int image_word = 0; image_word < 255; image_word++) begin
        if (index == 8'(image_word)) begin
          {row, half} = kernel_slot(image_word);
        end
      end
    end
  end

endmodule
