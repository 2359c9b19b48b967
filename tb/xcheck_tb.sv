// Four-state check that no control output of narwhal_hst is unknown once its resets have acted.
`timescale 1ns/1ps
module xcheck_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_tdc = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  always #5.0 clk_tdc = ~clk_tdc;

  // STIMULUS
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_tdc_n = 1'b0;
  logic [17:0] tdc_lane0 = '0;
  logic [17:0] tdc_lane1 = '0;
  logic [17:0] tdc_lane2 = '0;
  logic [17:0] tdc_lane3 = '0;
  logic tdc_shot = 1'b0;
  logic seq_frame_start = 1'b0;
  logic seq_frame_end = 1'b0;
  logic dsp_ready = 1'b1;
  logic cfg_awvalid = 1'b0;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bready = 1'b1;
  logic cfg_arvalid = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_rready = 1'b1;

  logic [63:0] dsp_data;
  logic dsp_valid;
  logic dsp_last;
  logic cfg_awready;
  logic cfg_wready;
  logic cfg_bvalid;
  logic [1:0] cfg_bresp;
  logic cfg_arready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;
  logic [7:0] scan_out;

  narwhal_hst dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .clk_tdc         (clk_tdc),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_tdc_n       (rst_tdc_n),
    .tdc_lane0       (tdc_lane0),
    .tdc_lane1       (tdc_lane1),
    .tdc_lane2       (tdc_lane2),
    .tdc_lane3       (tdc_lane3),
    .tdc_shot        (tdc_shot),
    .seq_frame_start (seq_frame_start),
    .seq_frame_end   (seq_frame_end),
    .dsp_data        (dsp_data),
    .dsp_valid       (dsp_valid),
    .dsp_last        (dsp_last),
    .dsp_ready       (dsp_ready),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_irq         (cfg_irq),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  logic [15:0] control;
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  assign control = {dsp_valid, dsp_last, cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rresp, cfg_irq, scan_out[3:0]};

  always @(negedge clk_core) begin
    if (checking) begin
      samples = samples + 1;
      if ((^control) === 1'bx || (^scan_out) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("XCHECK unknown control output at time %0t: %b", $time, control);
      end
    end
  end

  // SEQUENCE
  // Resets are held for a few cycles of the slowest clock, released one after another, and the
  // check starts once the synchronizers have passed every release.
  initial begin
    #40;
    rst_tdc_n = 1'b1;
    #20;
    rst_cfg_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    #60;
    checking = 1'b1;

    @(posedge clk_cfg);
    #1;
    cfg_arvalid = 1'b1;
    cfg_araddr = 12'h000;
    @(posedge clk_cfg);
    while (!cfg_arready) @(posedge clk_cfg);
    #1;
    cfg_arvalid = 1'b0;

    repeat (400) @(posedge clk_core);
    #1;
    seq_frame_start = 1'b1;
    @(posedge clk_core);
    #1;
    seq_frame_start = 1'b0;
    repeat (40) @(posedge clk_tdc);
    #1;
    tdc_lane0 = {1'b1, 4'd1, 13'd100};
    tdc_lane1 = {1'b1, 4'd2, 13'd200};
    @(posedge clk_tdc);
    #1;
    tdc_lane0 = '0;
    tdc_lane1 = '0;
    repeat (200) @(posedge clk_core);
    #1;
    seq_frame_end = 1'b1;
    @(posedge clk_core);
    #1;
    seq_frame_end = 1'b0;
    repeat (700) @(posedge clk_core);

    $display("XCHECK %0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown == 0 && samples > 1000) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
