module weight_map_tb;

  localparam int WORDS = 512;

  logic [8:0] word;
  logic [7:0] row;
  logic       half;

  int owner [WORDS];
  int faults = 0;

  cpc_weight_map dut (
    .word (word),
    .row  (row),
    .half (half)
  );

  // every image word claims its own half row
  initial begin
    for (int slot = 0; slot < WORDS; slot++) begin
      owner[slot] = -1;
    end

    for (int image_word = 0; image_word < WORDS; image_word++) begin
      word = 9'(image_word);
      #1;
      if ($isunknown({row, half})) begin
        $error("word %0d (W%0d word %0d) maps to row %b half %b", image_word, image_word / 256, image_word % 256, row, half);
        faults++;
      end else if (owner[2 * row + half] >= 0) begin
        $error("words %0d and %0d (W%0d word %0d and W%0d word %0d) share row %0d half %0d",
               owner[2 * row + half], image_word,
               owner[2 * row + half] / 256, owner[2 * row + half] % 256, image_word / 256, image_word % 256,
               row, half);
        faults++;
      end else begin
        owner[2 * row + half] = image_word;
      end
    end

    if (faults != 0) begin
      $fatal(1, "WEIGHT MAP FAIL: %0d of %0d words collide or are unknown", faults, WORDS);
    end
    $display("WEIGHT MAP PASS: %0d words on %0d distinct half rows", WORDS, WORDS);
    $finish;
  end

endmodule
