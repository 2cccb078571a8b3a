module cpc #(
  parameter int MAC_COLUMNS = 3,
  parameter int SCAN_CHAINS = 21
) (
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic [127:0]           ctu_in_data,
  input  logic                   ctu_in_valid,
  input  logic                   ctu_in_last,
  output logic                   ctu_in_ready,
  output logic [63:0]            split_out_data,
  output logic                   split_out_valid,
  input  logic                   split_out_ready,
  input  logic [13:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [13:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic         core_reset_q;

  logic         enable;
  logic         halt_on_error;
  logic [3:0]   cost_shift;
  logic         frame_error_clear;
  logic         core_idle;
  logic         frame_error;
  logic         frame_error_setting;
  logic [31:0]  ctu_count;
  logic [31:0]  frame_error_count;
  logic         window_request;
  logic         window_write;
  logic [8:0]   window_word;
  logic [1:0]   window_lane;
  logic [31:0]  window_write_data;
  logic [3:0]   window_strobe;
  logic         window_acknowledge;
  logic         window_granted;
  logic [31:0]  window_read_data;

  logic         ingest_request;
  logic [7:0]   ingest_address;
  logic [127:0] ingest_write_data;
  logic         ctu_stored;
  logic         ctu_arriving;
  logic         ctu_released;

  logic         ctu_read;
  logic [7:0]   ctu_address;
  logic [127:0] ctu_read_data;
  logic [3:0]   act_read;
  logic [7:0]   act_address;
  logic [3:0][63:0] act_read_data;
  logic         weight_request;
  logic [7:0]   weight_address;
  logic         weight_write;
  logic [255:0] weight_read_data;
  logic [255:0] weight_write_data;
  logic [255:0] weight_word;

  logic [3:0]   footprint_place;
  logic         footprint_slot;
  logic [2:0]   weight_pass;
  logic         weight_load;
  logic [2:0]   weight_tap;
  logic         weight_half;
  logic [3:0]   weight_kind;
  logic [3:0]   head_slot;

  logic         select_valid;
  logic         select_slot;
  logic [2:0]   select_position;
  logic         select_pad_left;
  logic         select_pad_top;
  logic [MAC_COLUMNS-1:0] select_columns;
  logic [MAC_COLUMNS-1:0] column_scheduled;
  logic [2:0]   select_pixel;
  logic         select_first;
  logic         select_last;
  logic         select_final;
  logic [1:0]   select_layer;
  logic [4:0]   select_tile;
  logic [2:0]   select_pass;

  logic [8:0][7:0] window_pixels;
  logic [MAC_COLUMNS-1:0][8:0][7:0] column_weights;
  logic [MAC_COLUMNS-1:0] column_bias_load;
  logic [MAC_COLUMNS-1:0] column_scale_load;
  logic [MAC_COLUMNS-1:0] column_shift_load;
  logic [MAC_COLUMNS-1:0][15:0] column_bias;
  logic [MAC_COLUMNS-1:0][15:0] column_scale;
  logic [MAC_COLUMNS-1:0][4:0] column_shift;
  logic         array_busy;

  logic [3:0]   act_write_request;
  logic [7:0]   act_write_address;
  logic [63:0]  act_write_data;
  logic         head_write_valid;
  logic [1:0]   head_write_layer;
  logic [3:0]   head_write_channel;

  logic         head_load_valid;
  logic [3:0]   head_load_slot;
  logic [127:0] head_load_data;
  logic         head_tile_start;
  logic         head_tile_room;
  logic         head_depth0_request;
  logic         head_busy;

  // registered core reset
  always_ff @(posedge clk) begin
    core_reset_q <= !rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  cpc_regs #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_regs (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .enable             (enable),
    .halt_on_error      (halt_on_error),
    .cost_shift         (cost_shift),
    .frame_error_clear  (frame_error_clear),
    .core_reset         (core_reset_q),
    .core_idle          (core_idle),
    .frame_error        (frame_error),
    .frame_error_setting (frame_error_setting),
    .ctu_count          (ctu_count),
    .frame_error_count  (frame_error_count),
    .window_request     (window_request),
    .window_write       (window_write),
    .window_word        (window_word),
    .window_lane        (window_lane),
    .window_write_data  (window_write_data),
    .window_strobe      (window_strobe),
    .window_acknowledge (window_acknowledge),
    .window_granted     (window_granted),
    .window_read_data   (window_read_data)
  );

  cpc_ingest u_ingest (
    .clk                (clk),
    .rst                (core_reset_q),
    .port_rst_n         (rst_n),
    .ctu_in_data        (ctu_in_data),
    .ctu_in_valid       (ctu_in_valid),
    .ctu_in_last        (ctu_in_last),
    .ctu_in_ready       (ctu_in_ready),
    .enable             (enable),
    .halt_on_error      (halt_on_error),
    .cost_shift         (cost_shift),
    .frame_error_clear  (frame_error_clear),
    .ctu_ram_request    (ingest_request),
    .ctu_ram_address    (ingest_address),
    .ctu_ram_write_data (ingest_write_data),
    .ctu_stored         (ctu_stored),
    .ctu_arriving       (ctu_arriving),
    .ctu_released       (ctu_released),
    .frame_error        (frame_error),
    .frame_error_setting (frame_error_setting),
    .frame_error_count  (frame_error_count)
  );

  cpc_sequencer #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (core_reset_q),
    .ctu_stored          (ctu_stored),
    .ctu_arriving        (ctu_arriving),
    .ctu_released        (ctu_released),
    .enable              (enable),
    .head_tile_room      (head_tile_room),
    .head_depth0_request (head_depth0_request),
    .head_busy           (head_busy),
    .head_tile_start     (head_tile_start),
    .array_busy          (array_busy),
    .core_idle           (core_idle),
    .window_request      (window_request),
    .window_write        (window_write),
    .window_word         (window_word),
    .window_lane         (window_lane),
    .window_write_data   (window_write_data),
    .window_strobe       (window_strobe),
    .window_acknowledge  (window_acknowledge),
    .window_granted      (window_granted),
    .window_read_data    (window_read_data),
    .ctu_read            (ctu_read),
    .ctu_address         (ctu_address),
    .act_read            (act_read),
    .act_address         (act_address),
    .weight_request      (weight_request),
    .weight_address      (weight_address),
    .weight_write        (weight_write),
    .weight_write_data   (weight_write_data),
    .weight_word         (weight_word),
    .footprint_place     (footprint_place),
    .footprint_slot      (footprint_slot),
    .weight_pass         (weight_pass),
    .weight_load         (weight_load),
    .weight_tap          (weight_tap),
    .weight_half         (weight_half),
    .weight_kind         (weight_kind),
    .head_slot           (head_slot),
    .select_valid        (select_valid),
    .select_slot         (select_slot),
    .select_position     (select_position),
    .select_pad_left     (select_pad_left),
    .select_pad_top      (select_pad_top),
    .select_columns      (select_columns),
    .column_scheduled    (column_scheduled),
    .select_pixel        (select_pixel),
    .select_first        (select_first),
    .select_last         (select_last),
    .select_final        (select_final),
    .select_layer        (select_layer),
    .select_tile         (select_tile),
    .select_pass         (select_pass)
  );

  cpc_window #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_window (
    .clk               (clk),
    .rst               (core_reset_q),
    .ctu_read          (ctu_read),
    .act_read          (act_read),
    .weight_read       (weight_request & !weight_write),
    .footprint_place   (footprint_place),
    .footprint_slot    (footprint_slot),
    .weight_pass       (weight_pass),
    .weight_load       (weight_load),
    .weight_tap        (weight_tap),
    .weight_half       (weight_half),
    .weight_kind       (weight_kind),
    .head_slot         (head_slot),
    .ctu_read_data     (ctu_read_data),
    .act_read_data     (act_read_data),
    .weight_read_data  (weight_read_data),
    .select_slot       (select_slot),
    .select_position   (select_position),
    .select_pad_left   (select_pad_left),
    .select_pad_top    (select_pad_top),
    .window_pixels     (window_pixels),
    .column_weights    (column_weights),
    .column_bias_load  (column_bias_load),
    .column_scale_load (column_scale_load),
    .column_shift_load (column_shift_load),
    .column_bias       (column_bias),
    .column_scale      (column_scale),
    .column_shift      (column_shift),
    .head_load_valid   (head_load_valid),
    .head_load_slot    (head_load_slot),
    .head_load_data    (head_load_data),
    .weight_word       (weight_word)
  );

  cpc_mac_array #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_mac_array (
    .clk                (clk),
    .rst                (core_reset_q),
    .scan_en            (scan_en),
    .select_valid       (select_valid),
    .select_columns     (select_columns),
    .column_scheduled   (column_scheduled),
    .select_pixel       (select_pixel),
    .select_first       (select_first),
    .select_last        (select_last),
    .select_final       (select_final),
    .select_layer       (select_layer),
    .select_tile        (select_tile),
    .select_pass        (select_pass),
    .window_pixels      (window_pixels),
    .column_weights     (column_weights),
    .column_bias_load   (column_bias_load),
    .column_scale_load  (column_scale_load),
    .column_shift_load  (column_shift_load),
    .column_bias        (column_bias),
    .column_scale       (column_scale),
    .column_shift       (column_shift),
    .act_write_request  (act_write_request),
    .act_write_address  (act_write_address),
    .act_write_data     (act_write_data),
    .head_write_valid   (head_write_valid),
    .head_write_layer   (head_write_layer),
    .head_write_channel (head_write_channel),
    .busy               (array_busy)
  );

  cpc_head u_head (
    .clk                 (clk),
    .rst                 (core_reset_q),
    .port_rst_n          (rst_n),
    .act_write_valid     (head_write_valid),
    .act_write_layer     (head_write_layer),
    .act_write_channel   (head_write_channel),
    .act_write_data      (act_write_data),
    .head_load_valid     (head_load_valid),
    .head_load_slot      (head_load_slot),
    .head_load_data      (head_load_data),
    .head_tile_start     (head_tile_start),
    .head_tile_room      (head_tile_room),
    .head_depth0_request (head_depth0_request),
    .head_busy           (head_busy),
    .split_out_data      (split_out_data),
    .split_out_valid     (split_out_valid),
    .split_out_ready     (split_out_ready),
    .ctu_count           (ctu_count)
  );

  // memories
  // Ingest and the sequencer never request the CTU memory in the same cycle,
  // because the memory belongs to one of them at a time.
  cpc_sram_256x128 u_ctu_ram (
    .clk        (clk),
    .rst        (core_reset_q),
    .scan_en    (scan_en),
    .request    (ingest_request | ctu_read),
    .write      (ingest_request),
    .address    (ingest_request ? ingest_address : ctu_address),
    .write_data (ingest_write_data),
    .read_data  (ctu_read_data)
  );

  // both weight images, two words a row
  cpc_sram_256x256 u_weight_ram (
    .clk        (clk),
    .rst        (core_reset_q),
    .scan_en    (scan_en),
    .request    (weight_request),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_write_data),
    .read_data  (weight_read_data)
  );

  // activation memories: side X is 0 and 1, side Y is 2 and 3
  // A layer reads one side and writes the other, so a bank never sees a read
  // and a write in the same cycle.
  cpc_sram_256x64 u_act_ram0 (
    .clk        (clk),
    .rst        (core_reset_q),
    .scan_en    (scan_en),
    .request    (act_read[0] | act_write_request[0]),
    .write      (act_write_request[0]),
    .address    (act_write_request[0] ? act_write_address : act_address),
    .write_data (act_write_data),
    .read_data  (act_read_data[0])
  );

  cpc_sram_256x64 u_act_ram1 (
    .clk        (clk),
    .rst        (core_reset_q),
    .scan_en    (scan_en),
    .request    (act_read[1] | act_write_request[1]),
    .write      (act_write_request[1]),
    .address    (act_write_request[1] ? act_write_address : act_address),
    .write_data (act_write_data),
    .read_data  (act_read_data[1])
  );

  cpc_sram_256x64 u_act_ram2 (
    .clk        (clk),
    .rst        (core_reset_q),
    .scan_en    (scan_en),
    .request    (act_read[2] | act_write_request[2]),
    .write      (act_write_request[2]),
    .address    (act_write_request[2] ? act_write_address : act_address),
    .write_data (act_write_data),
    .read_data  (act_read_data[2])
  );

  cpc_sram_256x64 u_act_ram3 (
    .clk        (clk),
    .rst        (core_reset_q),
    .scan_en    (scan_en),
    .request    (act_read[3] | act_write_request[3]),
    .write      (act_write_request[3]),
    .address    (act_write_request[3] ? act_write_address : act_address),
    .write_data (act_write_data),
    .read_data  (act_read_data[3])
  );

endmodule
