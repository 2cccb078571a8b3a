module cpc_xcheck_tb;

  localparam int BEATS = 2304;
  localparam int RECORDS = 85;
  localparam int WORDS = 512;
  localparam int WATCHDOG = 150000;
  localparam int ACCESS_LIMIT = 400;

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CTRL = 14'h0004;
  localparam logic [13:0] STATUS = 14'h0008;
  localparam logic [13:0] COST_SHIFT = 14'h000C;
  localparam logic [13:0] CTU_COUNT = 14'h0010;
  localparam logic [13:0] WINDOW = 14'h2000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] ctu_in_data = '0;
  logic ctu_in_valid = 1'b0;
  logic ctu_in_last = 1'b0;
  logic ctu_in_ready;
  logic [63:0] split_out_data;
  logic split_out_valid;
  logic split_out_ready = 1'b1;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  cpc dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .ctu_in_data     (ctu_in_data),
    .ctu_in_valid    (ctu_in_valid),
    .ctu_in_last     (ctu_in_last),
    .ctu_in_ready    (ctu_in_ready),
    .split_out_data  (split_out_data),
    .split_out_valid (split_out_valid),
    .split_out_ready (split_out_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  int clk_cycle = 0;
  int faults = 0;
  string faulted [$];
  int samples = 0;
  bit failed = 1'b0;
  logic [1:0] core_history = 2'b11;
  logic [1:0] cfg_history = 2'b11;
  bit core_seen = 1'b0;
  bit cfg_seen = 1'b0;
  bit settled = 1'b0;
  int records_taken = 0;
  logic [127:0] beats [];
  logic [63:0] records [];
  logic [127:0] image [WORDS];

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("XCHECK FAIL %s (clk cycle %0d)", reason, clk_cycle);
      $finish;
    end
  endfunction

  // the first of each kind of fault is printed
  function automatic void fault(string text);
    faults++;
    foreach (faulted[i])
      if (faulted[i] == text) return;
    faulted.push_back(text);
    $display("fault: %s at clk cycle %0d", text, clk_cycle);
  endfunction

  function automatic void handshake(string name, logic value, bit held, bit seen);
    if (held && value !== 1'b0) fault($sformatf("%s is %b in its reset", name, value));
    else if (seen && $isunknown(value)) fault({name, " unknown"});
  endfunction

  // cfg_clk is clk divided by two with rising edges aligned
  initial begin : clocks
    forever begin
      #0.4445;
      clk_cycle = clk_cycle + 1;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #0.4445;
      clk = 1'b0;
    end
  end

  // core side, sampled at the clk edge
  // Handshake outputs are cleared by the reset input itself, so they must be
  // low from the first edge that samples it low to the first that samples it high.
  always @(posedge clk) begin : core_side
    handshake("ctu_in_ready", ctu_in_ready, core_history != 2'b11, core_seen);
    handshake("split_out_valid", split_out_valid, core_history != 2'b11, core_seen);
    if (settled) begin
      samples++;
      if ($isunknown(dut.scan_out)) fault("scan_out unknown");
      if (split_out_valid === 1'b1 && $isunknown(split_out_data)) fault("split_out_data unknown with split_out_valid high");
    end

    if (split_out_valid === 1'b1 && split_out_ready) begin
      if (records_taken >= RECORDS) fail($sformatf("record %h after the last one", split_out_data));
      else if (split_out_data !== records[records_taken])
        fail($sformatf("record %0d is %h, expected %h", records_taken, split_out_data, records[records_taken]));
      records_taken++;
    end

    if (clk_cycle > WATCHDOG) fail("watchdog");
    core_seen = core_seen || rst_n === 1'b0;
    core_history = {core_history[0], rst_n};
  end

  always @(posedge cfg_clk) begin : cfg_side
    handshake("s_axi_awready", s_axi_awready, cfg_history != 2'b11, cfg_seen);
    handshake("s_axi_wready", s_axi_wready, cfg_history != 2'b11, cfg_seen);
    handshake("s_axi_arready", s_axi_arready, cfg_history != 2'b11, cfg_seen);
    handshake("s_axi_bvalid", s_axi_bvalid, cfg_history != 2'b11, cfg_seen);
    handshake("s_axi_rvalid", s_axi_rvalid, cfg_history != 2'b11, cfg_seen);
    if (settled) begin
      if ($isunknown(s_axi_bresp)) fault("s_axi_bresp unknown");
      if ($isunknown(s_axi_rresp)) fault("s_axi_rresp unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) fault("s_axi_rdata unknown with s_axi_rvalid high");
    end
    cfg_seen = cfg_seen || cfg_rst_n === 1'b0;
    cfg_history = {cfg_history[0], cfg_rst_n};
  end

  // axi master, inputs driven on the falling clk edge

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int start;
    address_done = 1'b0;
    data_done = 1'b0;
    start = clk_cycle;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_done = address_done || s_axi_awready === 1'b1;
      data_done = data_done || s_axi_wready === 1'b1;
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      if (clk_cycle - start > ACCESS_LIMIT) fail($sformatf("write of %h not accepted", address));
    end
    do begin
      @(posedge cfg_clk);
      if (clk_cycle - start > ACCESS_LIMIT) fail($sformatf("no B response to the write of %h", address));
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [1:0] response, output logic [31:0] data);
    int start;
    start = clk_cycle;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge cfg_clk);
      if (clk_cycle - start > ACCESS_LIMIT) fail($sformatf("read of %h not accepted", address));
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      if (clk_cycle - start > ACCESS_LIMIT) fail($sformatf("no R response to the read of %h", address));
    end while (s_axi_rvalid !== 1'b1);
    response = s_axi_rresp;
    data = s_axi_rdata;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_okay(input logic [1:0] response, input string what);
    if (response !== 2'b00) fail($sformatf("%s answered %b", what, response));
  endtask

  task automatic send_ctu();
    int beat;
    beat = 0;
    @(negedge clk);
    while (beat < BEATS) begin
      ctu_in_valid = 1'b1;
      ctu_in_data = beats[beat];
      ctu_in_last = beat == BEATS - 1;
      @(posedge clk);
      if (ctu_in_ready === 1'b1) beat++;
      @(negedge clk);
    end
    ctu_in_valid = 1'b0;
    ctu_in_last = 1'b0;
  endtask

  initial begin : main
    logic [1:0] response;
    logic [31:0] data;
    int columns;
    int ctus;
    int cost_shift;
    int fd;
    int count;

    // both resets at their minimum length, from unknown flops
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        @(negedge clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    settled = 1'b1;

    axi_read(ID, response, data);
    expect_okay(response, "read of ID");
    if (data[31:8] !== 24'h435002) fail($sformatf("ID reads %h", data));
    columns = int'(data[7:0]);

    // first CTU of the workload case
    fd = $fopen("tests/cases/workload/meta.txt", "r");
    if (fd == 0) fail("cannot open tests/cases/workload/meta.txt");
    count = $fscanf(fd, "ctus %d\ncost_shift %d", ctus, cost_shift);
    $fclose(fd);
    if (count != 2 || ctus < 1) fail("cannot read tests/cases/workload/meta.txt");
    beats = new[BEATS * ctus];
    records = new[RECORDS * ctus];
    $readmemh("tests/cases/workload/beats.hex", beats);
    $readmemh("tests/cases/workload/records.hex", records);
    $readmemh($sformatf("tests/cases/workload/weights_n%0d.hex", columns), image);
    if ($isunknown(beats[BEATS * ctus - 1]) || $isunknown(records[RECORDS * ctus - 1]) || $isunknown(image[WORDS - 1]))
      fail("the workload case files are shorter than their meta.txt says");

    // weights and configuration
    for (int w = 0; w < WORDS; w++)
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(14'(int'(WINDOW) + 16 * w + 4 * lane), image[w][32 * lane +: 32], response);
        expect_okay(response, $sformatf("write of weight word %0d lane %0d", w, lane));
      end
    axi_read(WINDOW + 14'h10, response, data);
    expect_okay(response, "read of weight word 1");
    if (data !== image[1][31:0]) fail($sformatf("weight word 1 lane 0 reads %h, expected %h", data, image[1][31:0]));
    axi_write(COST_SHIFT, 32'(cost_shift), response);
    expect_okay(response, "write of COST_SHIFT");
    axi_write(CTRL, 32'h1, response);
    expect_okay(response, "write of CTRL");

    // one CTU through to its records
    send_ctu();
    while (records_taken < RECORDS) @(posedge clk);
    repeat (8) @(posedge clk);
    axi_read(CTU_COUNT, response, data);
    if (data !== 32'd1) fail($sformatf("CTU_COUNT reads %h after one CTU", data));
    axi_read(STATUS, response, data);
    if (data !== 32'h1) fail($sformatf("STATUS reads %h after one CTU", data));

    // each reset alone, at its minimum length, with ctu_in_ready and the AXI readies high
    if (ctu_in_ready !== 1'b1) fail("ctu_in_ready low before the core reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    axi_read(CTU_COUNT, response, data);
    if (data !== 32'd0) fail($sformatf("CTU_COUNT reads %h after the core reset", data));
    @(posedge cfg_clk);
    @(negedge clk);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) fail("an AXI ready low before the configuration reset");
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    axi_read(CTRL, response, data);
    if (data !== 32'd0) fail($sformatf("CTRL reads %h after the configuration reset", data));

    if (faults > 0) fail($sformatf("%0d faulty output samples", faults));
    $display("records %0d, samples %0d, clk cycles %0d", records_taken, samples, clk_cycle);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
