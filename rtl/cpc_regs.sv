module cpc_regs #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        enable,
  output logic        halt_on_error,
  output logic [3:0]  cost_shift,
  output logic        frame_error_clear,
  input  logic        core_reset,
  input  logic        core_idle,
  input  logic        frame_error,
  input  logic        frame_error_setting,
  input  logic [31:0] ctu_count,
  input  logic [31:0] frame_error_count,
  output logic        window_request,
  output logic        window_write,
  output logic [8:0]  window_word,
  output logic [1:0]  window_lane,
  output logic [31:0] window_write_data,
  output logic [3:0]  window_strobe,
  input  logic        window_acknowledge,
  input  logic        window_granted,
  input  logic [31:0] window_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CTRL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] COST_SHIFT = 3'd3;
  localparam logic [2:0] CTU_COUNT = 3'd4;
  localparam logic [2:0] FRAME_ERRORS = 3'd5;


  logic        cfg_rst;
  logic [7:0]  revision;

  logic        core_reset_seen;
  logic        core_idle_seen;
  logic        frame_error_seen;
  logic [31:0] ctu_count_seen;
  logic [31:0] frame_error_count_seen;
  logic        acknowledge_seen;
  logic        granted_seen;
  logic [31:0] read_data_seen;

  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        ar_fire;
  logic        r_fire;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic        write_started;
  logic        read_started;

  logic        write_pending;
  logic        read_pending;
  logic        write_to_window;
  logic        read_from_window;
  logic        write_register_valid;
  logic        read_register_valid;
  logic        window_write_waiting;
  logic        window_read_waiting;
  logic        write_first;
  logic        path_free;
  logic        issue_write;
  logic        issue_read;
  logic        window_done;
  logic        window_okay;

  logic        register_write;
  logic        register_read;
  logic        status_clear;
  logic        write_respond;
  logic        read_respond;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] register_value;
  logic [31:0] read_value;

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= ~cfg_rst_n;
  end

  // revision byte, metal-programmable
  cpc_revision #(
    .VALUE (8'h02)
  ) u_revision (
    .value (revision)
  );

  // core state, sampled every cycle
  // These are not reset: after a configuration reset the slave must see the
  // acknowledge level as it is before it raises a new request.
  always_ff @(posedge cfg_clk) begin
    core_reset_seen <= core_reset;
    core_idle_seen <= core_idle;
    ctu_count_seen <= ctu_count;
    frame_error_count_seen <= frame_error_count;
    acknowledge_seen <= window_acknowledge;
    granted_seen <= window_granted;
    read_data_seen <= window_read_data;
  end

  // The core's flag takes a clear one clk edge after this edge, where a drop
  // that sets it keeps it set and a core reset clears it. On a clear the
  // sample takes the ingest unit's value of the flag after that edge, so a
  // STATUS read that follows the write shows the flag as the clear left it.
  always_ff @(posedge cfg_clk) begin
    if (status_clear) begin
      frame_error_seen <= frame_error_setting;
    end else begin
      frame_error_seen <= frame_error;
    end
  end

  // channel handshakes
  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign b_fire = s_axi_bvalid & s_axi_bready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign r_fire = s_axi_rvalid & s_axi_rready;

  assign aw_held_next = (aw_held | aw_fire) & ~b_fire;
  assign w_held_next = (w_held | w_fire) & ~b_fire;
  assign ar_held_next = (ar_held | ar_fire) & ~r_fire;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || !cfg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axi_awready <= ~aw_held_next;
      s_axi_wready <= ~w_held_next;
      s_axi_arready <= ~ar_held_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      write_address <= s_axi_awaddr[13:2];
    end
    if (w_fire) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_fire) begin
      read_address <= s_axi_araddr[13:2];
    end
  end

  // decode
  assign write_pending = aw_held & w_held & ~write_started;
  assign read_pending = ar_held & ~read_started;
  assign write_to_window = write_address[11];
  assign read_from_window = read_address[11];
  assign write_register_valid = (write_address[10:3] == 8'd0) & ((write_address[2:0] == CTRL) | (write_address[2:0] == STATUS) | (write_address[2:0] == COST_SHIFT));
  assign read_register_valid = (read_address[10:3] == 8'd0) & (read_address[2:0] <= FRAME_ERRORS);
  assign register_write = write_pending & ~write_to_window;
  assign register_read = read_pending & ~read_from_window;

  // window request path
  // Accesses go out one at a time in the order of acceptance. A read and a
  // write that become ready in the same cycle go read first, so the read
  // returns the word before the write.
  assign window_write_waiting = write_pending & write_to_window;
  assign window_read_waiting = read_pending & read_from_window;
  assign path_free = ~window_request & ~acknowledge_seen;
  assign issue_read = window_read_waiting & ~core_reset_seen & path_free & ~(window_write_waiting & write_first);
  assign issue_write = window_write_waiting & ~core_reset_seen & path_free & (write_first | ~window_read_waiting);

  // A reset seen together with the acknowledge ends the access with SLVERR,
  // because the core's reset may have cancelled the memory write behind it.
  assign window_done = window_request & (acknowledge_seen | core_reset_seen);
  assign window_okay = granted_seen & ~core_reset_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_first <= 1'b0;
      window_request <= 1'b0;
    end else begin
      write_first <= window_write_waiting & ~issue_write & (write_first | ~window_read_waiting);
      if (issue_write | issue_read) begin
        window_request <= 1'b1;
      end else if (window_done) begin
        window_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (issue_write) begin
      window_write <= 1'b1;
      window_word <= write_address[10:2];
      window_lane <= write_address[1:0];
      window_write_data <= write_data;
      window_strobe <= write_strobe;
    end else if (issue_read) begin
      window_write <= 1'b0;
      window_word <= read_address[10:2];
      window_lane <= read_address[1:0];
    end
  end

  // register writes
  assign status_clear = register_write & (write_address == 12'(STATUS)) & write_strobe[0] & write_data[1];

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      enable <= 1'b0;
      halt_on_error <= 1'b0;
      cost_shift <= 4'd0;
      frame_error_clear <= 1'b0;
    end else begin
      if (register_write & (write_address == 12'(CTRL)) & write_strobe[0]) begin
        enable <= write_data[0];
        halt_on_error <= write_data[1];
      end
      if (register_write & (write_address == 12'(COST_SHIFT)) & write_strobe[0]) begin
        cost_shift <= write_data[3:0];
      end
      frame_error_clear <= status_clear;
    end
  end

  // register reads
  always_comb begin
    case (read_address[2:0])
      ID: register_value = {16'h4350, revision, 8'(MAC_COLUMNS)};
      CTRL: register_value = {30'd0, halt_on_error, enable};
      STATUS: register_value = {29'd0, core_reset_seen, frame_error_seen, core_idle_seen};
      COST_SHIFT: register_value = {28'd0, cost_shift};
      CTU_COUNT: register_value = ctu_count_seen;
      FRAME_ERRORS: register_value = frame_error_count_seen;
      default: register_value = 32'd0;
    endcase
  end

  // responses
  assign write_respond = register_write | (window_write_waiting & core_reset_seen) | (window_done & window_write);
  assign read_respond = register_read | (window_read_waiting & core_reset_seen) | (window_done & ~window_write);

  always_comb begin
    if (register_write) begin
      write_response = write_register_valid ? OKAY : SLVERR;
    end else if (window_done & window_write & window_okay) begin
      write_response = OKAY;
    end else begin
      write_response = SLVERR;
    end
  end

  always_comb begin
    if (register_read & read_register_valid) begin
      read_response = OKAY;
      read_value = register_value;
    end else if (window_done & ~window_write & window_okay) begin
      read_response = OKAY;
      read_value = read_data_seen;
    end else begin
      read_response = SLVERR;
      read_value = 32'd0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || !cfg_rst_n) begin
      write_started <= 1'b0;
      read_started <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_started <= (write_started | register_write | (window_write_waiting & core_reset_seen) | issue_write) & ~b_fire;
      read_started <= (read_started | register_read | (window_read_waiting & core_reset_seen) | issue_read) & ~r_fire;
      s_axi_bvalid <= write_respond | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= read_respond | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end
    if (write_respond) begin
      s_axi_bresp <= write_response;
    end
    if (read_respond) begin
      s_axi_rresp <= read_response;
      s_axi_rdata <= read_value;
    end
  end

endmodule
