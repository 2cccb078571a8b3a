module cpc_sram_256x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         port_clk;
  logic         macro_clk;
  logic [7:0]   address_q;
  logic [255:0] write_data_q;
  logic         request_q;
  logic         write_q;

  // address and data registers, gated by the request itself
  cpc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // the macro's enables and its own gate follow one cycle later, so the
  // macro samples the address register only after it has loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      request_q <= request;
      write_q <= request & write;
    end
  end

  cpc_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (request_q),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (request_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
