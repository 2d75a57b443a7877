// AHB-Lite control registers and the handshakes into the core domain.
module ctrl_ahb #(
  parameter int ENTRIES     = 32,
  parameter int OWN_CREDITS = 4
) (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,      // synchronized
  input  logic         core_clk,
  input  logic         core_rst_n,        // synchronized
  input  logic         scan_en,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // CORE DOMAIN
  output logic [5:0]   own_window,        // 1 to ENTRIES
  output logic [5:0]   drain_low_mark,
  output logic [5:0]   drain_high_mark,
  input  logic [255:0] counts             // COUNT7 in the top word
);

  localparam logic [31:0] IDENTIFIER  = {16'h1D5B, 8'(OWN_CREDITS), 8'(ENTRIES)};
  localparam logic [5:0]  WINDOW_INIT = 6'd8;
  localparam logic [5:0]  LOW_INIT    = 6'(ENTRIES / 4);
  localparam logic [5:0]  HIGH_INIT   = 6'(3 * ENTRIES / 4);
  localparam logic [5:0]  LIMIT       = 6'(ENTRIES);

  // Offsets
  localparam logic [7:0] OFFSET_ID       = 8'h00;
  localparam logic [7:0] OFFSET_CTRL     = 8'h04;
  localparam logic [7:0] OFFSET_WINDOW   = 8'h08;
  localparam logic [7:0] OFFSET_DRAIN_WM = 8'h0C;
  localparam logic [7:0] OFFSET_STATUS   = 8'h10;

  // BUS PHASES
  logic       transfer;
  logic       word;
  logic       write_q;
  logic [7:0] offset_q;
  logic       ready_q;
  logic       error_q;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_hsize == 3'd2;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      write_q  <= 1'b0;
      offset_q <= '0;
      ready_q  <= 1'b0;
      error_q  <= 1'b0;
    end else begin
      write_q <= transfer && word && ahb_hwrite;
      if (transfer) begin
        offset_q <= ahb_haddr;
      end
      ready_q <= !(transfer && !word);
      error_q <= (transfer && !word) || (error_q && !ready_q);
    end
  end

  // Ready is itself reset, so it falls at the edge at which the reset reaches the registers.
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = error_q;

  // WRITE DECODE
  logic write_ctrl;
  logic write_window;
  logic write_drain_wm;

  assign write_ctrl = write_q && offset_q == OFFSET_CTRL;
  assign write_window = write_q && offset_q == OFFSET_WINDOW;
  assign write_drain_wm = write_q && offset_q == OFFSET_DRAIN_WM;

  // SATURATION
  logic [5:0] window_value;
  logic [5:0] low_value;
  logic [5:0] high_value;

  always_comb begin
    window_value = ahb_hwdata[5:0];
    if (window_value == '0) begin
      window_value = 6'd1;
    end else if (window_value > LIMIT) begin
      window_value = LIMIT;
    end

    low_value = ahb_hwdata[5:0];
    if (low_value > LIMIT) begin
      low_value = LIMIT;
    end

    high_value = ahb_hwdata[13:8];
    if (high_value > LIMIT) begin
      high_value = LIMIT;
    end
  end

  // CONFIGURATION REGISTERS
  logic [5:0] window_q;
  logic [5:0] low_mark_q;
  logic [5:0] high_mark_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      window_q    <= WINDOW_INIT;
      low_mark_q  <= LOW_INIT;
      high_mark_q <= HIGH_INIT;
    end else begin
      if (write_window) begin
        window_q <= window_value;
      end
      if (write_drain_wm) begin
        low_mark_q  <= low_value;
        high_mark_q <= high_value;
      end
    end
  end

  // CONFIGURATION SEND
  // The values go out after a fabric reset, after each write and whenever the core side
  // is seen in reset. CFG_BUSY covers writes and resets of the core side alone, so that
  // STATUS reads its reset value after a fabric reset.
  logic send_pending_q;
  logic config_busy;
  logic core_ready;
  logic core_ready_q;
  logic config_busy_q;
  logic config_write;
  logic config_load;
  logic core_reset_seen;

  assign config_write = write_window || write_drain_wm;
  assign config_load = send_pending_q && !config_busy;
  assign core_reset_seen = core_ready_q && !core_ready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      send_pending_q <= 1'b1;
      core_ready_q   <= 1'b0;
      config_busy_q  <= 1'b0;
    end else begin
      send_pending_q <= config_write || !core_ready || (send_pending_q && !config_load);
      core_ready_q   <= core_ready;
      config_busy_q  <= config_write || core_reset_seen
                        || (config_busy_q && (send_pending_q || config_busy));
    end
  end

  // CONFIGURATION HANDSHAKE
  cdc_handshake #(
    .WIDTH       (18),
    .RESET_VALUE ({HIGH_INIT, LOW_INIT, WINDOW_INIT})
  ) u_config (
    .test_enable   (scan_en),
    .src_clk       (fabric_clk),
    .src_rst_n     (fabric_rst_n),
    .src_send      (send_pending_q),
    .src_data      ({high_mark_q, low_mark_q, window_q}),
    .src_busy      (config_busy),
    .src_dst_ready (core_ready),
    .dst_clk       (core_clk),
    .dst_rst_n     (core_rst_n),
    .dst_data      ({drain_high_mark, drain_low_mark, own_window})
  );

  // SNAPSHOT SYNCHRONIZERS
  // The snapshot runs the same four-phase protocol as u_config, with the request and the
  // ready echo going to the core and the counts coming back under the acknowledgment.
  logic snapshot_request_q;
  logic snapshot_echo_q;
  logic snapshot_acknowledge_q;
  logic snapshot_ready_q;
  logic snapshot_acknowledge_sync;
  logic snapshot_ready_sync;
  logic snapshot_request_sync;
  logic snapshot_echo_sync;

  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_snapshot_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (snapshot_acknowledge_q),
    .q     (snapshot_acknowledge_sync)
  );

  cdc_sync u_snapshot_ready_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (snapshot_ready_q),
    .q     (snapshot_ready_sync)
  );

  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_snapshot_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_request_q),
    .q     (snapshot_request_sync)
  );

  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_snapshot_echo_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_echo_q),
    .q     (snapshot_echo_sync)
  );

  // SNAPSHOT, CORE SIDE
  logic copy;

  assign copy = snapshot_ready_q && snapshot_request_sync && !snapshot_acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_ready_q       <= 1'b0;
      snapshot_acknowledge_q <= 1'b0;
    end else begin
      if (!snapshot_echo_sync) begin
        snapshot_ready_q <= 1'b1;
      end
      if (copy) begin
        snapshot_acknowledge_q <= 1'b1;
      end else if (!snapshot_request_sync) begin
        snapshot_acknowledge_q <= 1'b0;
      end
    end
  end

  logic         holding_clock;
  logic [255:0] holding_q;

  clock_gate u_holding_gate (
    .clk         (core_clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_q <= counts;
  end

  // SNAPSHOT, FABRIC SIDE
  // A snapshot ends only when the acknowledgment has been low for two cycles with the core
  // side still ready, because a core reset drops both levels at once and their
  // synchronizers may differ by a cycle. A core reset seen before the end starts it again.
  logic snapshot_busy_q;
  logic snapshot_captured_q;
  logic snapshot_acknowledge_delay_q;
  logic snapshot_start;
  logic snapshot_capture;
  logic snapshot_done;

  assign snapshot_start = snapshot_busy_q && !snapshot_request_q && !snapshot_captured_q
                          && snapshot_ready_sync && !snapshot_acknowledge_sync;
  assign snapshot_capture = snapshot_request_q && snapshot_acknowledge_sync;
  assign snapshot_done = snapshot_captured_q && snapshot_ready_sync
                         && !snapshot_acknowledge_sync && !snapshot_acknowledge_delay_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      snapshot_busy_q              <= 1'b0;
      snapshot_request_q           <= 1'b0;
      snapshot_captured_q          <= 1'b0;
      snapshot_echo_q              <= 1'b0;
      snapshot_acknowledge_delay_q <= 1'b0;
    end else begin
      snapshot_echo_q              <= snapshot_ready_sync;
      snapshot_acknowledge_delay_q <= snapshot_acknowledge_sync;

      if (write_ctrl && ahb_hwdata[0] && !snapshot_busy_q) begin
        snapshot_busy_q <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_busy_q <= 1'b0;
      end

      if (snapshot_start) begin
        snapshot_request_q <= 1'b1;
      end else if (snapshot_capture) begin
        snapshot_request_q <= 1'b0;
      end

      if (snapshot_capture) begin
        snapshot_captured_q <= 1'b1;
      end else if (snapshot_done || !snapshot_ready_sync) begin
        snapshot_captured_q <= 1'b0;
      end
    end
  end

  // COUNT REGISTERS
  logic         count_clock;
  logic [255:0] count_q;

  clock_gate u_count_gate (
    .clk         (fabric_clk),
    .enable      (snapshot_capture || !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!fabric_rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= holding_q;
    end
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    case (offset_q)
      OFFSET_ID: begin
        ahb_hrdata = IDENTIFIER;
      end
      OFFSET_WINDOW: begin
        ahb_hrdata[5:0] = window_q;
      end
      OFFSET_DRAIN_WM: begin
        ahb_hrdata[5:0]  = low_mark_q;
        ahb_hrdata[13:8] = high_mark_q;
      end
      OFFSET_STATUS: begin
        ahb_hrdata[0] = config_busy_q;
        ahb_hrdata[1] = snapshot_busy_q;
      end
      default: begin
        if (offset_q[7:5] == 3'b001 && offset_q[1:0] == 2'b00) begin
          ahb_hrdata = count_q[32*offset_q[4:2] +: 32];
        end
      end
    endcase
  end

endmodule
