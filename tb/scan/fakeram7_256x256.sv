module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  // Shift never reads the macros. Read data stays unknown, so that any of it
  // that leaked into a chain would show at scan_out.
  assign rd_out = 'x;

endmodule
