package cpc_trace;
  int file;
  bit macros;
  longint cycle;
endpackage

module cpc_port_trace (
  input logic        clk,
  input logic        ctu_in_ready,
  input logic [63:0] split_out_data,
  input logic        split_out_valid,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic [20:0] scan_out
);

  string path;
  logic [139:0] outputs;
  logic [139:0] previous;

  initial begin
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "port trace: no +trace=FILE");
    cpc_trace::file = $fopen(path, "w");
    if (cpc_trace::file == 0) $fatal(1, "port trace: cannot open %s", path);
    cpc_trace::macros = $test$plusargs("macros");
  end

  // every output once a clk cycle, after the rising edge has settled; a line only where one changed
  always @(negedge clk) begin
    outputs = {ctu_in_ready, split_out_valid, split_out_data, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
               s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata, scan_out};
    if (cpc_trace::cycle == 0 || outputs !== previous)
      $fwrite(cpc_trace::file, "port %0d ctu_in_ready=%b split_out_valid=%b split_out_data=%h awready=%b wready=%b bresp=%b bvalid=%b arready=%b rvalid=%b rresp=%b rdata=%h scan_out=%h\n",
              cpc_trace::cycle, ctu_in_ready, split_out_valid, split_out_data, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
              s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata, scan_out);
    previous = outputs;
    cpc_trace::cycle++;
  end

  final begin
    $fwrite(cpc_trace::file, "end %0d\n", cpc_trace::cycle);
    $fclose(cpc_trace::file);
  end

endmodule

module cpc_macro_trace #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in
);

  // each access at the macro pins, numbered by the port trace's cycle count
  always @(posedge clk) begin
    if (cpc_trace::macros && ce_in)
      $fwrite(cpc_trace::file, "macro %0d %m %s %0d %h\n", cpc_trace::cycle, we_in ? "write" : "read", addr_in, we_in ? wd_in : '0);
  end

endmodule

bind fakeram_256x128 cpc_macro_trace #(.WIDTH(128)) macro_trace (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
bind fakeram_256x64 cpc_macro_trace #(.WIDTH(64)) macro_trace (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));

bind cpc cpc_port_trace port_trace (
  .clk             (clk),
  .ctu_in_ready    (ctu_in_ready),
  .split_out_data  (split_out_data),
  .split_out_valid (split_out_valid),
  .s_axi_awready   (s_axi_awready),
  .s_axi_wready    (s_axi_wready),
  .s_axi_bresp     (s_axi_bresp),
  .s_axi_bvalid    (s_axi_bvalid),
  .s_axi_arready   (s_axi_arready),
  .s_axi_rdata     (s_axi_rdata),
  .s_axi_rresp     (s_axi_rresp),
  .s_axi_rvalid    (s_axi_rvalid),
  .scan_out        (scan_out)
);
