// Narwhal-HST partial-histogram engine, top level.
module narwhal_hst #(
  parameter int NCAND = 3
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_tdc,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_tdc_n,

  input  logic [17:0] tdc_lane0,
  input  logic [17:0] tdc_lane1,
  input  logic [17:0] tdc_lane2,
  input  logic [17:0] tdc_lane3,
  input  logic        tdc_shot,

  input  logic        seq_frame_start,
  input  logic        seq_frame_end,

  output logic [63:0] dsp_data,
  output logic        dsp_valid,
  output logic        dsp_last,
  input  logic        dsp_ready,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;
  logic lane_wr_rst_n;

  nw_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  nw_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_n)
  );

  // One synchronizer for the four lane write sides, so that every lane leaves a flush on the
  // same clk_tdc edge. A core reset flushes the write sides through it as well.
  nw_reset_sync u_rst_lane_wr (
    .clk       (clk_tdc),
    .rst_in_n  (rst_tdc_n & rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_wr_rst_n)
  );

  // SIGNALS
  logic [3:0][17:0]        lane_word;
  logic [3:0][13:0]        lane_offset;
  logic [3:0]              at_barrier;
  logic [3:0]              c0_valid;
  logic [3:0][3:0]         c0_zone;
  logic [3:0][12:0]        c0_time;
  logic [3:0]              drop_idle;
  logic [3:0]              drop_range;
  logic [3:0]              drop_full_inc;
  logic                    barrier_release;
  logic                    hold;
  logic [3:0]              room;
  logic                    shot;
  logic                    queues_empty;

  logic [3:0]              bank_valid;
  logic [3:0]              bank_token;
  logic [3:0][1:0]         bank_zsel;
  logic [3:0][12:0]        bank_time;
  logic [3:0]              bank_ready;
  logic [3:0]              bank_idle;
  logic [3:0]              landed;

  logic [15:0]             mask_en;
  logic [15:0][7:0]        mask_low;
  logic [15:0][7:0]        mask_high;
  logic [3:0][3:0]         bank_mask_en;
  logic [3:0][3:0][7:0]    bank_mask_low;
  logic [3:0][3:0][7:0]    bank_mask_high;

  logic                    coarse_clear;
  logic                    state_clear;
  logic [3:0]              coarse_clear_busy;
  logic [3:0]              fine_rd_en;
  logic [6:0]              fine_rd_pair;
  logic [3:0][63:0]        fine_rd_data;
  logic [3:0]              rb_req;
  logic [8:0]              rb_addr;
  logic [3:0]              rb_done;
  logic [3:0][31:0]        rb_data;
  logic [3:0][3:0][NCAND-1:0][7:0]  cand_bin;
  logic [3:0][3:0][NCAND-1:0][15:0] cand_count;
  logic [3:0][3:0][1:0][7:0]        slot_base;

  logic [2:0]              frame_state;
  logic                    frame_open;
  logic                    start_held;
  logic                    open_pulse;
  logic                    readout_start;
  logic                    post_reset_clear;
  logic [15:0]             frame_number;
  logic [15:0]             shots;
  logic                    ev_frame_lost;
  logic                    ev_seq_error;
  logic                    readout_done;
  logic                    frame_done;
  logic                    readout_coarse_clear;
  logic                    readout_state_clear;
  logic                    pipeline_idle;
  logic                    clear_done;

  logic                    rb_start;
  logic [3:0]              rb_zone;
  logic [7:0]              rb_bin;
  logic                    rb_ack;
  logic [15:0]             rb_count;

  // INGRESS LANES
  assign lane_word[0] = tdc_lane0;
  assign lane_word[1] = tdc_lane1;
  assign lane_word[2] = tdc_lane2;
  assign lane_word[3] = tdc_lane3;

  nw_ingress_lane u_lane0 (
    .clk_tdc         (clk_tdc),
    .tdc_rst_n       (lane_wr_rst_n),
    .lane_in         (lane_word[0]),
    .shot_in         (tdc_shot),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .frame_open      (frame_open),
    .offset          (lane_offset[0]),
    .hold            (hold),
    .room            (room),
    .barrier_release (barrier_release),
    .at_barrier      (at_barrier[0]),
    .c0_valid        (c0_valid[0]),
    .c0_zone         (c0_zone[0]),
    .c0_time         (c0_time[0]),
    .drop_idle       (drop_idle[0]),
    .drop_range      (drop_range[0]),
    .drop_full_inc   (drop_full_inc[0])
  );

  nw_ingress_lane u_lane1 (
    .clk_tdc         (clk_tdc),
    .tdc_rst_n       (lane_wr_rst_n),
    .lane_in         (lane_word[1]),
    .shot_in         (tdc_shot),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .frame_open      (frame_open),
    .offset          (lane_offset[1]),
    .hold            (hold),
    .room            (room),
    .barrier_release (barrier_release),
    .at_barrier      (at_barrier[1]),
    .c0_valid        (c0_valid[1]),
    .c0_zone         (c0_zone[1]),
    .c0_time         (c0_time[1]),
    .drop_idle       (drop_idle[1]),
    .drop_range      (drop_range[1]),
    .drop_full_inc   (drop_full_inc[1])
  );

  nw_ingress_lane u_lane2 (
    .clk_tdc         (clk_tdc),
    .tdc_rst_n       (lane_wr_rst_n),
    .lane_in         (lane_word[2]),
    .shot_in         (tdc_shot),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .frame_open      (frame_open),
    .offset          (lane_offset[2]),
    .hold            (hold),
    .room            (room),
    .barrier_release (barrier_release),
    .at_barrier      (at_barrier[2]),
    .c0_valid        (c0_valid[2]),
    .c0_zone         (c0_zone[2]),
    .c0_time         (c0_time[2]),
    .drop_idle       (drop_idle[2]),
    .drop_range      (drop_range[2]),
    .drop_full_inc   (drop_full_inc[2])
  );

  nw_ingress_lane u_lane3 (
    .clk_tdc         (clk_tdc),
    .tdc_rst_n       (lane_wr_rst_n),
    .lane_in         (lane_word[3]),
    .shot_in         (tdc_shot),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .frame_open      (frame_open),
    .offset          (lane_offset[3]),
    .hold            (hold),
    .room            (room),
    .barrier_release (barrier_release),
    .at_barrier      (at_barrier[3]),
    .c0_valid        (c0_valid[3]),
    .c0_zone         (c0_zone[3]),
    .c0_time         (c0_time[3]),
    .drop_idle       (drop_idle[3]),
    .drop_range      (drop_range[3]),
    .drop_full_inc   (drop_full_inc[3])
  );

  // CROSSBAR
  nw_crossbar u_crossbar (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_open      (frame_open),
    .at_barrier      (at_barrier),
    .c0_valid        (c0_valid),
    .c0_zone         (c0_zone),
    .c0_time         (c0_time),
    .barrier_release (barrier_release),
    .hold            (hold),
    .room            (room),
    .shot            (shot),
    .bank_valid      (bank_valid),
    .bank_token      (bank_token),
    .bank_zsel       (bank_zsel),
    .bank_time       (bank_time),
    .bank_ready      (bank_ready),
    .queues_empty    (queues_empty)
  );

  // BANKS
  // Bank b holds zones b, b + 4, b + 8 and b + 12, indexed by zone[3:2].
  for (genvar b = 0; b < 4; b++) begin : g_bank_mask
    for (genvar s = 0; s < 4; s++) begin : g_zsel
      assign bank_mask_en[b][s] = mask_en[4 * s + b];
      assign bank_mask_low[b][s] = mask_low[4 * s + b];
      assign bank_mask_high[b][s] = mask_high[4 * s + b];
    end
  end

  assign coarse_clear = readout_coarse_clear | post_reset_clear;
  assign state_clear = readout_state_clear | post_reset_clear;

  nw_bank #(.BANK(0), .NCAND(NCAND)) u_bank0 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .in_valid          (bank_valid[0]),
    .in_token          (bank_token[0]),
    .in_zsel           (bank_zsel[0]),
    .in_time           (bank_time[0]),
    .in_ready          (bank_ready[0]),
    .mask_en           (bank_mask_en[0]),
    .mask_low          (bank_mask_low[0]),
    .mask_high         (bank_mask_high[0]),
    .coarse_clear      (coarse_clear),
    .coarse_clear_busy (coarse_clear_busy[0]),
    .state_clear       (state_clear),
    .fine_rd_en        (fine_rd_en[0]),
    .fine_rd_pair      (fine_rd_pair),
    .fine_rd_valid     (),
    .fine_rd_data      (fine_rd_data[0]),
    .rb_req            (rb_req[0]),
    .rb_addr           (rb_addr),
    .rb_done           (rb_done[0]),
    .rb_data           (rb_data[0]),
    .cand_bin          (cand_bin[0]),
    .cand_count        (cand_count[0]),
    .slot_base         (slot_base[0]),
    .landed            (landed[0]),
    .idle              (bank_idle[0])
  );

  nw_bank #(.BANK(1), .NCAND(NCAND)) u_bank1 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .in_valid          (bank_valid[1]),
    .in_token          (bank_token[1]),
    .in_zsel           (bank_zsel[1]),
    .in_time           (bank_time[1]),
    .in_ready          (bank_ready[1]),
    .mask_en           (bank_mask_en[1]),
    .mask_low          (bank_mask_low[1]),
    .mask_high         (bank_mask_high[1]),
    .coarse_clear      (coarse_clear),
    .coarse_clear_busy (coarse_clear_busy[1]),
    .state_clear       (state_clear),
    .fine_rd_en        (fine_rd_en[1]),
    .fine_rd_pair      (fine_rd_pair),
    .fine_rd_valid     (),
    .fine_rd_data      (fine_rd_data[1]),
    .rb_req            (rb_req[1]),
    .rb_addr           (rb_addr),
    .rb_done           (rb_done[1]),
    .rb_data           (rb_data[1]),
    .cand_bin          (cand_bin[1]),
    .cand_count        (cand_count[1]),
    .slot_base         (slot_base[1]),
    .landed            (landed[1]),
    .idle              (bank_idle[1])
  );

  nw_bank #(.BANK(2), .NCAND(NCAND)) u_bank2 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .in_valid          (bank_valid[2]),
    .in_token          (bank_token[2]),
    .in_zsel           (bank_zsel[2]),
    .in_time           (bank_time[2]),
    .in_ready          (bank_ready[2]),
    .mask_en           (bank_mask_en[2]),
    .mask_low          (bank_mask_low[2]),
    .mask_high         (bank_mask_high[2]),
    .coarse_clear      (coarse_clear),
    .coarse_clear_busy (coarse_clear_busy[2]),
    .state_clear       (state_clear),
    .fine_rd_en        (fine_rd_en[2]),
    .fine_rd_pair      (fine_rd_pair),
    .fine_rd_valid     (),
    .fine_rd_data      (fine_rd_data[2]),
    .rb_req            (rb_req[2]),
    .rb_addr           (rb_addr),
    .rb_done           (rb_done[2]),
    .rb_data           (rb_data[2]),
    .cand_bin          (cand_bin[2]),
    .cand_count        (cand_count[2]),
    .slot_base         (slot_base[2]),
    .landed            (landed[2]),
    .idle              (bank_idle[2])
  );

  nw_bank #(.BANK(3), .NCAND(NCAND)) u_bank3 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .in_valid          (bank_valid[3]),
    .in_token          (bank_token[3]),
    .in_zsel           (bank_zsel[3]),
    .in_time           (bank_time[3]),
    .in_ready          (bank_ready[3]),
    .mask_en           (bank_mask_en[3]),
    .mask_low          (bank_mask_low[3]),
    .mask_high         (bank_mask_high[3]),
    .coarse_clear      (coarse_clear),
    .coarse_clear_busy (coarse_clear_busy[3]),
    .state_clear       (state_clear),
    .fine_rd_en        (fine_rd_en[3]),
    .fine_rd_pair      (fine_rd_pair),
    .fine_rd_valid     (),
    .fine_rd_data      (fine_rd_data[3]),
    .rb_req            (rb_req[3]),
    .rb_addr           (rb_addr),
    .rb_done           (rb_done[3]),
    .rb_data           (rb_data[3]),
    .cand_bin          (cand_bin[3]),
    .cand_count        (cand_count[3]),
    .slot_base         (slot_base[3]),
    .landed            (landed[3]),
    .idle              (bank_idle[3])
  );

  // FRAME CONTROL
  assign pipeline_idle = queues_empty && bank_idle == 4'b1111;
  assign clear_done = coarse_clear_busy == 4'b0000;

  nw_frame_ctrl u_frame_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .seq_start        (seq_frame_start),
    .seq_end          (seq_frame_end),
    .pipeline_idle    (pipeline_idle),
    .clear_done       (clear_done),
    .readout_done     (readout_done),
    .shot             (shot),
    .state            (frame_state),
    .frame_open       (frame_open),
    .start_held       (start_held),
    .open_pulse       (open_pulse),
    .readout_start    (readout_start),
    .post_reset_clear (post_reset_clear),
    .frame_number     (frame_number),
    .shots            (shots),
    .ev_frame_lost    (ev_frame_lost),
    .ev_seq_error     (ev_seq_error)
  );

  // READOUT
  nw_readout #(.NCAND(NCAND)) u_readout (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .readout_start     (readout_start),
    .frame_state       (frame_state),
    .frame_number      (frame_number),
    .shots             (shots),
    .cand_bin          (cand_bin),
    .cand_count        (cand_count),
    .slot_base         (slot_base),
    .fine_rd_data      (fine_rd_data),
    .coarse_clear_busy (coarse_clear_busy),
    .coarse_clear      (readout_coarse_clear),
    .state_clear       (readout_state_clear),
    .fine_rd_en        (fine_rd_en),
    .fine_rd_pair      (fine_rd_pair),
    .rb_start          (rb_start),
    .rb_zone           (rb_zone),
    .rb_bin            (rb_bin),
    .rb_req            (rb_req),
    .rb_addr           (rb_addr),
    .rb_done           (rb_done),
    .rb_data           (rb_data),
    .rb_ack            (rb_ack),
    .rb_count          (rb_count),
    .dsp_data          (dsp_data),
    .dsp_valid         (dsp_valid),
    .dsp_last          (dsp_last),
    .dsp_ready         (dsp_ready),
    .readout_done      (readout_done),
    .frame_done        (frame_done)
  );

  // REGISTERS
  nw_cfg_regs #(.NCAND(NCAND)) u_cfg_regs (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .frame_state   (frame_state),
    .start_held    (start_held),
    .open_pulse    (open_pulse),
    .shot          (shot),
    .frame_done    (frame_done),
    .ev_frame_lost (ev_frame_lost),
    .ev_seq_error  (ev_seq_error),
    .landed        (landed),
    .drop_idle     (drop_idle),
    .drop_range    (drop_range),
    .drop_full_inc (drop_full_inc),
    .rb_ack        (rb_ack),
    .rb_count      (rb_count),
    .rb_start      (rb_start),
    .rb_zone       (rb_zone),
    .rb_bin        (rb_bin),
    .lane_offset   (lane_offset),
    .mask_en       (mask_en),
    .mask_low      (mask_low),
    .mask_high     (mask_high)
  );

  // SCAN
  assign scan_out = 8'd0;

  // UPDATE LATENCY CHECK
  // A counted timestamp that meets no conflict must be written at C5 at the end of the fifth
  // cycle after its pop, four cycles after it sits in its lane's C0 register. No conflict means
  // that its bank queue is empty, the bank is ready, no lower lane and no token enter that queue
  // in the same cycle, and no token or clear is ahead of it in the bank. The bank state is read
  // by hierarchical names inside the assertions only, so that synthesis, which keeps the
  // hierarchy and ignores assertions, never sees them.
  logic [3:0] check_first;

  assign check_first[0] = 1'b1;
  assign check_first[1] = !(c0_valid[0] && c0_zone[0][1:0] == c0_zone[1][1:0]);
  assign check_first[2] = !(c0_valid[0] && c0_zone[0][1:0] == c0_zone[2][1:0]) && !(c0_valid[1] && c0_zone[1][1:0] == c0_zone[2][1:0]);
  assign check_first[3] = !(c0_valid[0] && c0_zone[0][1:0] == c0_zone[3][1:0]) && !(c0_valid[1] && c0_zone[1][1:0] == c0_zone[3][1:0]) && !(c0_valid[2] && c0_zone[2][1:0] == c0_zone[3][1:0]);

  for (genvar i = 0; i < 4; i++) begin : g_check_lane
    always_ff @(posedge clk_core) begin
      bank0_lands_in_six: assert (!(core_rst_n && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)) || !$past(c0_valid[i] && c0_zone[i][1:0] == 2'd0 && check_first[i] && !u_crossbar.token_c1 && u_crossbar.queue_count[0] == 4'd0 && bank_ready[0] && !(u_bank0.c2_valid && u_bank0.c2_token) && !u_bank0.token_in_flight && !coarse_clear_busy[0] && !coarse_clear, 4) || (u_bank0.c5_valid && u_bank0.c5_zsel == $past(c0_zone[i][3:2], 4) && u_bank0.c5_bin == $past(c0_time[i][12:5], 4)));
      bank1_lands_in_six: assert (!(core_rst_n && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)) || !$past(c0_valid[i] && c0_zone[i][1:0] == 2'd1 && check_first[i] && !u_crossbar.token_c1 && u_crossbar.queue_count[1] == 4'd0 && bank_ready[1] && !(u_bank1.c2_valid && u_bank1.c2_token) && !u_bank1.token_in_flight && !coarse_clear_busy[1] && !coarse_clear, 4) || (u_bank1.c5_valid && u_bank1.c5_zsel == $past(c0_zone[i][3:2], 4) && u_bank1.c5_bin == $past(c0_time[i][12:5], 4)));
      bank2_lands_in_six: assert (!(core_rst_n && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)) || !$past(c0_valid[i] && c0_zone[i][1:0] == 2'd2 && check_first[i] && !u_crossbar.token_c1 && u_crossbar.queue_count[2] == 4'd0 && bank_ready[2] && !(u_bank2.c2_valid && u_bank2.c2_token) && !u_bank2.token_in_flight && !coarse_clear_busy[2] && !coarse_clear, 4) || (u_bank2.c5_valid && u_bank2.c5_zsel == $past(c0_zone[i][3:2], 4) && u_bank2.c5_bin == $past(c0_time[i][12:5], 4)));
      bank3_lands_in_six: assert (!(core_rst_n && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)) || !$past(c0_valid[i] && c0_zone[i][1:0] == 2'd3 && check_first[i] && !u_crossbar.token_c1 && u_crossbar.queue_count[3] == 4'd0 && bank_ready[3] && !(u_bank3.c2_valid && u_bank3.c2_token) && !u_bank3.token_in_flight && !coarse_clear_busy[3] && !coarse_clear, 4) || (u_bank3.c5_valid && u_bank3.c5_zsel == $past(c0_zone[i][3:2], 4) && u_bank3.c5_bin == $past(c0_time[i][12:5], 4)));
    end
  end

endmodule
