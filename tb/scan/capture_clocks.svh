localparam int MODES = 3;
localparam string MODE_NAMES [MODES] = '{"clk", "cfg_clk", "both"};

// Clocks are low on entry and on return. In mode both, cfg_clk runs at half
// the rate of clk with its rising edge on the first of two clk edges, as the
// SoC's divider gives it.
task automatic capture_edges(input int mode);
  case (mode)
    0: begin
      #2 clk = 1'b1;
      #2 clk = 1'b0;
    end
    1: begin
      #2 cfg_clk = 1'b1;
      #2 cfg_clk = 1'b0;
    end
    2: begin
      #2 clk = 1'b1;
      cfg_clk = 1'b1;
      #2 clk = 1'b0;
      #2 clk = 1'b1;
      cfg_clk = 1'b0;
      #2 clk = 1'b0;
    end
    default: fail($sformatf("no capture mode %0d", mode));
  endcase
  #2;
endtask
