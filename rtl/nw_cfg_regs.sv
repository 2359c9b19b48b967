// AXI4-Lite register file on clk_cfg with the clk_core counters, shadows and command crossings.
module nw_cfg_regs #(
  parameter int NCAND = 4
) (
  input  logic                  clk_cfg,
  input  logic                  rst_cfg_n,
  input  logic                  scan_en,

  input  logic                  cfg_awvalid,
  output logic                  cfg_awready,
  input  logic [11:0]           cfg_awaddr,
  input  logic                  cfg_wvalid,
  output logic                  cfg_wready,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_bvalid,
  input  logic                  cfg_bready,
  output logic [1:0]            cfg_bresp,
  input  logic                  cfg_arvalid,
  output logic                  cfg_arready,
  input  logic [11:0]           cfg_araddr,
  output logic                  cfg_rvalid,
  input  logic                  cfg_rready,
  output logic [31:0]           cfg_rdata,
  output logic [1:0]            cfg_rresp,
  output logic                  cfg_irq,

  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic [2:0]            frame_state,
  input  logic                  start_held,
  input  logic                  open_pulse,
  input  logic                  shot,
  input  logic                  frame_done,
  input  logic                  ev_frame_lost,
  input  logic                  ev_seq_error,
  input  logic [3:0]            landed,
  input  logic [3:0]            drop_idle,
  input  logic [3:0]            drop_range,
  input  logic [3:0]            drop_full_inc,
  input  logic                  rb_ack,
  input  logic [15:0]           rb_count,
  output logic                  rb_start,
  output logic [3:0]            rb_zone,
  output logic [7:0]            rb_bin,
  output logic [3:0][13:0]      lane_offset,
  output logic [15:0]           mask_en,
  output logic [15:0][7:0]      mask_low,
  output logic [15:0][7:0]      mask_high
);

  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_COMMAND       = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] WORD_LANE_OFFSET   = 10'h008;
  localparam logic [9:0] WORD_MASK          = 10'h010;
  localparam logic [9:0] WORD_FRAMES        = 10'h020;
  localparam logic [9:0] WORD_FRAMES_LOST   = 10'h021;
  localparam logic [9:0] WORD_SEQ_ERRORS    = 10'h022;
  localparam logic [9:0] WORD_LANDED        = 10'h023;
  localparam logic [9:0] WORD_DROP_IDLE     = 10'h024;
  localparam logic [9:0] WORD_DROP_RANGE    = 10'h025;
  localparam logic [9:0] WORD_DROP_FULL     = 10'h026;
  localparam logic [9:0] WORD_SHOTS         = 10'h02A;
  localparam logic [9:0] WORD_READBACK_ADDR = 10'h040;
  localparam logic [9:0] WORD_READBACK_DATA = 10'h041;

  localparam int EVENT_FRAME_DONE = 0;
  localparam int EVENT_FRAME_LOST = 1;
  localparam int EVENT_SEQ_ERROR  = 2;
  localparam int EVENT_OVERFLOW   = 3;
  localparam int EVENT_RB_ACK     = 4;

  // CFG DOMAIN
  logic             cfg_run;              // cfg out of reset, read by the core
  logic             aw_held;
  logic [9:0]       aw_word;
  logic             w_held;
  logic [16:0]      w_data;               // no register field above bit 16
  logic [2:0]       w_strb;
  logic             write_fire;
  logic [9:0]       ar_word;
  logic [31:0]      read_value;
  logic [1:0]       drop_full_lane;

  logic [3:0][13:0] offset_reg;
  logic [15:0]      mask_en_reg;
  logic [15:0][7:0] mask_low_reg;
  logic [15:0][7:0] mask_high_reg;
  logic [4:0]       irq_status;
  logic [4:0]       irq_enable;
  logic [4:0]       irq_set;
  logic [4:0]       irq_clear;
  logic             clear_toggle;
  logic             rb_toggle;
  logic [11:0]      rb_addr_reg;
  logic             rb_busy;
  logic             rb_error;
  logic [15:0]      rb_data_reg;
  logic             rb_write;
  logic             rb_fail;
  logic             core_running;
  logic             core_in_reset;

  // CORE DOMAIN
  logic             clear_seen;
  logic             rb_seen;
  logic             clear_cmd;
  logic [4:0]       event_now;
  logic [4:0]       event_prev;
  logic [4:0]       event_hold;           // events stretched to two core cycles
  logic [15:0]      rb_count_hold;
  logic [2:0]       status_state;
  logic             status_held;
  logic             shadow_enable;
  logic             shadow_clk;

  logic [2:0]       landed_inc;
  logic [2:0]       drop_idle_inc;
  logic [2:0]       drop_range_inc;
  logic [3:0]       drop_full_q;
  logic             frame_done_q;
  logic             frame_lost_q;
  logic             seq_error_q;
  logic             shot_q;

  logic [31:0]      count_frames;
  logic [31:0]      count_frames_lost;
  logic [31:0]      count_seq_errors;
  logic [31:0]      count_landed;
  logic [31:0]      count_drop_idle;
  logic [31:0]      count_drop_range;
  logic [3:0][31:0] count_drop_full;
  logic [31:0]      count_shots;

  // Flops that the other domain reads, and flops that read the other domain, are reset
  // synchronously so that a reset changes them only on their own clock edge.

  // CFG RESET STATE
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_run <= 1'b0;
    end else begin
      cfg_run <= 1'b1;
    end
  end

  // CORE RESET SEEN FROM CFG
  // The synchronizer has no reset, so the flag is already right in the first cycle after a cfg reset.
  nw_sync u_core_reset_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // AXI WRITE CHANNELS
  // Ready is gated by the reset itself, because cfg_run falls only at the next clock edge.
  assign cfg_awready = rst_cfg_n && cfg_run && !aw_held;
  assign cfg_wready = rst_cfg_n && cfg_run && !w_held;
  assign cfg_bresp = 2'b00;
  assign write_fire = aw_held && w_held && !cfg_bvalid;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      aw_held <= 1'b0;
      aw_word <= 10'd0;
      w_held <= 1'b0;
      w_data <= 17'd0;
      w_strb <= 3'd0;
      cfg_bvalid <= 1'b0;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        aw_held <= 1'b1;
        aw_word <= cfg_awaddr[11:2];
      end
      if (cfg_wvalid && cfg_wready) begin
        w_held <= 1'b1;
        w_data <= cfg_wdata[16:0];
        w_strb <= cfg_wstrb[2:0];
      end
      if (write_fire) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        cfg_bvalid <= 1'b1;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // Each field under a byte strobe has a clock gate that runs on a write of
  // its word with that strobe. The reset is synchronous, so it opens every
  // gate as well.
  for (genvar n = 0; n < 4; n++) begin : g_offset
    logic word_write;
    logic low_enable;
    logic high_enable;
    logic low_clk;
    logic high_clk;

    assign word_write = write_fire && aw_word == WORD_LANE_OFFSET + 10'(n);
    assign low_enable = !rst_cfg_n || (word_write && w_strb[0]);
    assign high_enable = !rst_cfg_n || (word_write && w_strb[1]);

    nw_clock_gate u_low_gate (
      .clk     (clk_cfg),
      .enable  (low_enable),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    nw_clock_gate u_high_gate (
      .clk     (clk_cfg),
      .enable  (high_enable),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_cfg_n) begin
        offset_reg[n][7:0] <= 8'd0;
      end else begin
        offset_reg[n][7:0] <= w_data[7:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_cfg_n) begin
        offset_reg[n][13:8] <= 6'd0;
      end else begin
        offset_reg[n][13:8] <= w_data[13:8];
      end
    end
  end

  for (genvar z = 0; z < 16; z++) begin : g_mask
    logic word_write;
    logic low_enable;
    logic high_enable;
    logic low_clk;
    logic high_clk;

    assign word_write = write_fire && aw_word == WORD_MASK + 10'(z);
    assign low_enable = !rst_cfg_n || (word_write && w_strb[0]);
    assign high_enable = !rst_cfg_n || (word_write && w_strb[1]);

    nw_clock_gate u_low_gate (
      .clk     (clk_cfg),
      .enable  (low_enable),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    nw_clock_gate u_high_gate (
      .clk     (clk_cfg),
      .enable  (high_enable),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_cfg_n) begin
        mask_low_reg[z] <= 8'd0;
      end else begin
        mask_low_reg[z] <= w_data[7:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_cfg_n) begin
        mask_high_reg[z] <= 8'd0;
      end else begin
        mask_high_reg[z] <= w_data[15:8];
      end
    end

    // Enable bit
    always_ff @(posedge clk_cfg) begin
      if (!rst_cfg_n) begin
        mask_en_reg[z] <= 1'b0;
      end else if (word_write && w_strb[2]) begin
        mask_en_reg[z] <= w_data[16];
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      irq_enable <= 5'd0;
      cfg_irq <= 1'b0;
    end else begin
      if (write_fire && aw_word == WORD_IRQ_ENABLE && w_strb[0]) begin
        irq_enable <= w_data[4:0];
      end
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  // COMMAND TOGGLES
  // A toggle is cleared one cfg cycle after cfg_run falls, so the core already ignores its edge.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_run) begin
      clear_toggle <= 1'b0;
      rb_toggle <= 1'b0;
    end else begin
      if (write_fire && aw_word == WORD_COMMAND && w_strb[0] && w_data[0]) begin
        clear_toggle <= !clear_toggle;
      end
      if (rb_write && !rb_busy && !core_in_reset) begin
        rb_toggle <= !rb_toggle;
      end
    end
  end

  // COARSE READ-BACK
  assign rb_write = write_fire && aw_word == WORD_READBACK_ADDR;
  assign rb_fail = rb_busy ? core_in_reset && !event_hold[EVENT_RB_ACK] : rb_write && core_in_reset;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      rb_addr_reg <= 12'd0;
      rb_busy <= 1'b0;
      rb_error <= 1'b0;
      rb_data_reg <= 16'd0;
    end else begin
      if (rb_write && !rb_busy) begin
        if (w_strb[0]) begin
          rb_addr_reg[7:0] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          rb_addr_reg[11:8] <= w_data[11:8];
        end
        rb_busy <= !core_in_reset;
        rb_error <= core_in_reset;
      end else if (rb_busy) begin
        if (event_hold[EVENT_RB_ACK]) begin
          rb_busy <= 1'b0;
          rb_data_reg <= rb_count_hold;
        end else if (core_in_reset) begin
          rb_busy <= 1'b0;
          rb_error <= 1'b1;
        end
      end
    end
  end

  // INTERRUPT STATUS
  assign irq_set = {rb_fail, event_hold[EVENT_OVERFLOW:EVENT_FRAME_DONE]};
  assign irq_clear = write_fire && aw_word == WORD_IRQ_STATUS && w_strb[0] ? w_data[4:0] : 5'd0;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      irq_status <= 5'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // AXI READ CHANNEL
  assign cfg_arready = rst_cfg_n && cfg_run && !cfg_rvalid;
  assign cfg_rresp = 2'b00;
  assign ar_word = cfg_araddr[11:2];
  assign drop_full_lane = ar_word[1:0] - WORD_DROP_FULL[1:0];

  always_comb begin
    read_value = 32'd0;
    if (ar_word[9:2] == WORD_LANE_OFFSET[9:2]) begin
      read_value = {18'd0, offset_reg[ar_word[1:0]]};
    end
    if (ar_word[9:4] == WORD_MASK[9:4]) begin
      read_value = {15'd0, mask_en_reg[ar_word[3:0]], mask_high_reg[ar_word[3:0]], mask_low_reg[ar_word[3:0]]};
    end
    if (ar_word >= WORD_DROP_FULL && ar_word < WORD_DROP_FULL + 10'd4) begin
      read_value = count_drop_full[drop_full_lane];
    end
    case (ar_word)
      WORD_ID:            read_value = {16'h4E48, 8'(NCAND), 8'h01};
      WORD_STATUS:        read_value = {26'd0, rb_busy, core_in_reset, status_held, status_state};
      WORD_IRQ_STATUS:    read_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE:    read_value = {27'd0, irq_enable};
      WORD_FRAMES:        read_value = count_frames;
      WORD_FRAMES_LOST:   read_value = count_frames_lost;
      WORD_SEQ_ERRORS:    read_value = count_seq_errors;
      WORD_LANDED:        read_value = count_landed;
      WORD_DROP_IDLE:     read_value = count_drop_idle;
      WORD_DROP_RANGE:    read_value = count_drop_range;
      WORD_SHOTS:         read_value = count_shots;
      WORD_READBACK_ADDR: read_value = {20'd0, rb_addr_reg};
      WORD_READBACK_DATA: read_value = {14'd0, rb_error, rb_busy, rb_data_reg};
      default: ;
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_rvalid <= 1'b0;
    end else if (cfg_arvalid && cfg_arready) begin
      cfg_rvalid <= 1'b1;
    end else if (cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_rdata <= 32'd0;
    end else if (cfg_arvalid && cfg_arready) begin
      cfg_rdata <= read_value;
    end
  end

  // COMMANDS INTO THE CORE
  // The core copy of a toggle has no other reset value than the toggle itself, so it follows the
  // toggle while either domain is in reset and no reset makes a command edge.
  always_ff @(posedge clk_core) begin
    clear_seen <= clear_toggle;
    rb_seen <= rb_toggle;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_cmd <= 1'b0;
      rb_start <= 1'b0;
      rb_zone <= 4'd0;
      rb_bin <= 8'd0;
    end else begin
      clear_cmd <= cfg_run && clear_toggle != clear_seen;
      rb_start <= cfg_run && rb_toggle != rb_seen;
      if (cfg_run && rb_toggle != rb_seen) begin
        rb_zone <= rb_addr_reg[11:8];
        rb_bin <= rb_addr_reg[7:0];
      end
    end
  end

  // SHADOW CONFIGURATION
  // The gate runs at frame open and, since the reset is synchronous, in reset.
  assign shadow_enable = !rst_core_n || open_pulse;

  nw_clock_gate u_shadow_gate (
    .clk     (clk_core),
    .enable  (shadow_enable),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_core_n) begin
      lane_offset <= '0;
      mask_en <= 16'd0;
      mask_low <= '0;
      mask_high <= '0;
    end else begin
      lane_offset <= offset_reg;
      mask_en <= mask_en_reg;
      mask_low <= mask_low_reg;
      mask_high <= mask_high_reg;
    end
  end

  // CORE EVENTS
  assign event_now[EVENT_FRAME_DONE] = frame_done;
  assign event_now[EVENT_FRAME_LOST] = ev_frame_lost;
  assign event_now[EVENT_SEQ_ERROR] = ev_seq_error;
  assign event_now[EVENT_OVERFLOW] = |drop_full_inc;
  assign event_now[EVENT_RB_ACK] = rb_ack;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_prev <= 5'd0;
      event_hold <= 5'd0;
      rb_count_hold <= 16'd0;
      status_state <= 3'd0;
      status_held <= 1'b0;
    end else begin
      event_prev <= event_now;
      event_hold <= event_now | event_prev;
      if (rb_ack) begin
        rb_count_hold <= rb_count;
      end
      status_state <= frame_state;
      status_held <= start_held;
    end
  end

  // COUNTER INCREMENTS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      landed_inc <= 3'd0;
      drop_idle_inc <= 3'd0;
      drop_range_inc <= 3'd0;
      drop_full_q <= 4'd0;
      frame_done_q <= 1'b0;
      frame_lost_q <= 1'b0;
      seq_error_q <= 1'b0;
      shot_q <= 1'b0;
    end else begin
      landed_inc <= 3'(landed[0]) + 3'(landed[1]) + 3'(landed[2]) + 3'(landed[3]);
      drop_idle_inc <= 3'(drop_idle[0]) + 3'(drop_idle[1]) + 3'(drop_idle[2]) + 3'(drop_idle[3]);
      drop_range_inc <= 3'(drop_range[0]) + 3'(drop_range[1]) + 3'(drop_range[2]) + 3'(drop_range[3]);
      drop_full_q <= drop_full_inc;
      frame_done_q <= frame_done;
      frame_lost_q <= ev_frame_lost;
      seq_error_q <= ev_seq_error;
      shot_q <= shot;
    end
  end

  // COUNTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || clear_cmd) begin
      count_frames <= 32'd0;
      count_frames_lost <= 32'd0;
      count_seq_errors <= 32'd0;
      count_landed <= 32'd0;
      count_drop_idle <= 32'd0;
      count_drop_range <= 32'd0;
    end else begin
      count_frames <= count_frames + 32'(frame_done_q);
      count_frames_lost <= count_frames_lost + 32'(frame_lost_q);
      count_seq_errors <= count_seq_errors + 32'(seq_error_q);
      count_landed <= count_landed + 32'(landed_inc);
      count_drop_idle <= count_drop_idle + 32'(drop_idle_inc);
      count_drop_range <= count_drop_range + 32'(drop_range_inc);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_drop_full
    always_ff @(posedge clk_core) begin
      if (!rst_core_n || clear_cmd) begin
        count_drop_full[n] <= 32'd0;
      end else begin
        count_drop_full[n] <= count_drop_full[n] + 32'(drop_full_q[n]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || clear_cmd || open_pulse) begin
      count_shots <= 32'd0;
    end else begin
      count_shots <= count_shots + 32'(shot_q);
    end
  end

endmodule
