module narwhal_hst_tb;

  localparam int NCAND = 3;
  localparam int RECORD_BEATS = 1 + 6 * NCAND + 4 + 512;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EVENT_DEPTH = 4096;
  localparam int BEAT_DEPTH = RECORD_BEATS * 24;
  localparam int READOUT_LIMIT = 600;

  // EVENT OPCODES
  localparam logic [6:0] OP_END_OF_RUN = 7'h00;
  localparam logic [6:0] OP_INFO = 7'h01;
  localparam logic [6:0] OP_START = 7'h02;
  localparam logic [6:0] OP_END = 7'h03;
  localparam logic [6:0] OP_BOTH = 7'h04;
  localparam logic [6:0] OP_WRITE = 7'h10;
  localparam logic [6:0] OP_READ = 7'h11;
  localparam logic [6:0] OP_READ_RANGE = 7'h12;
  localparam logic [6:0] OP_READBACK = 7'h13;
  localparam logic [6:0] OP_IRQ = 7'h14;
  localparam logic [6:0] OP_ACC_CLEAR = 7'h18;
  localparam logic [6:0] OP_ACC_READ = 7'h19;
  localparam logic [6:0] OP_ACC_READBACK = 7'h1A;
  localparam logic [6:0] OP_ACC_CHECK = 7'h1B;
  localparam logic [6:0] OP_TDC_ASSERT = 7'h20;
  localparam logic [6:0] OP_TDC_RELEASE = 7'h21;
  localparam logic [6:0] OP_CORE_ASSERT = 7'h22;
  localparam logic [6:0] OP_CORE_RELEASE = 7'h23;
  localparam logic [6:0] OP_CFG_ASSERT = 7'h24;
  localparam logic [6:0] OP_CFG_RELEASE = 7'h25;
  localparam logic [6:0] OP_AXI_IDLE = 7'h26;
  localparam logic [6:0] OP_READY = 7'h30;
  localparam logic [6:0] OP_WAIT_FRAMES = 7'h31;
  localparam logic [6:0] OP_FIGURES = 7'h40;

  localparam logic [23:0] IMMEDIATE = 24'hFFFFFF;
  localparam logic [11:0] READBACK_ADDR = 12'h100;
  localparam logic [11:0] READBACK_DATA = 12'h104;
  localparam logic [11:0] LANDED = 12'h08C;

  // DUT PORTS
  logic clk_core;
  logic clk_cfg;
  logic clk_tdc;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_tdc_n;
  logic [17:0] tdc_lane0;
  logic [17:0] tdc_lane1;
  logic [17:0] tdc_lane2;
  logic [17:0] tdc_lane3;
  logic tdc_shot;
  logic seq_frame_start;
  logic seq_frame_end;
  logic [63:0] dsp_data;
  logic dsp_valid;
  logic dsp_last;
  logic dsp_ready;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [11:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [11:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_irq;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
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
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CASE FILES
  logic [72:0] stim [STIM_DEPTH];
  logic [127:0] events [EVENT_DEPTH];
  logic [127:0] beats [BEAT_DEPTH];

  string test;
  real core_period;
  bit setup_done;
  bit finished;
  int stim_lines;
  int record_count;
  int watchdog_us;

  task automatic fail(input string why);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test, why);
      $finish;
    end
  endtask

  initial begin
    string folder;
    finished = 1'b0;
    setup_done = 1'b0;
    stim_lines = 0;
    record_count = 0;
    watchdog_us = 0;
    core_period = 8.333;
    test = "";
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    if (core_period < 1.0 || core_period > 100.0)
      core_period = 8.333;
    $display("narwhal_hst_tb: run %s, clk_core %0.3f ns, clk_cfg %0.3f ns, clk_tdc 10.000 ns", test, core_period,
             2.0 * core_period);
    events[0] = '0;
    folder = {"tests/cases/", test, "/"};
    if (test != "") begin
      $readmemh({folder, "stim.hex"}, stim);
      $readmemh({folder, "events.hex"}, events);
      $readmemh({folder, "beats.hex"}, beats);
    end
    stim_lines = int'(events[0][95:64]);
    record_count = int'(events[0][63:32]);
    watchdog_us = int'(events[0][31:0]);
    setup_done = 1'b1;
    if (test == "")
      fail("no +test= given");
    else if (events[0][126:120] != OP_INFO || stim_lines == 0 || stim_lines > STIM_DEPTH)
      fail({"no case files under ", folder});
    else if (record_count * RECORD_BEATS > BEAT_DEPTH)
      fail("too many records");
  end

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_tdc = 1'b0;
    #3.217;
    forever #5.0 clk_tdc = ~clk_tdc;
  end

  // WATCHDOG
  initial begin
    wait (setup_done);
    if (watchdog_us > 0) begin
      #(real'(watchdog_us) * 1000.0);
      fail($sformatf("watchdog after %0d us", watchdog_us));
    end
  end

  // LANE STIMULUS
  int tdc_now;
  logic [72:0] line;

  initial begin
    tdc_now = -1;
    line = '0;
    tdc_shot = 1'b0;
    tdc_lane0 = '0;
    tdc_lane1 = '0;
    tdc_lane2 = '0;
    tdc_lane3 = '0;
    wait (setup_done);
    // Inputs change 1 ns after the edge: a non-blocking update from this process would reach the design at
    // the same edge under the Verilator scheduler.
    forever begin
      @(posedge clk_tdc);
      #1;
      line = (tdc_now + 1 < stim_lines) ? stim[tdc_now + 1] : '0;
      tdc_shot = line[72];
      tdc_lane3 = line[71:54];
      tdc_lane2 = line[53:36];
      tdc_lane1 = line[35:18];
      tdc_lane0 = line[17:0];
      tdc_now = tdc_now + 1;
    end
  end

  // STREAM COLLECTOR
  int core_cycle;
  int record_index;
  int beat_index;
  int completed;
  int ready_mode;
  int ready_threshold;
  int credits;
  logic [31:0] ready_state;
  bit collect;
  bit stalled;
  logic [63:0] seen_data;
  logic seen_valid;
  logic seen_last;
  logic seen_ready;
  logic seen_reset_n;
  logic [63:0] held_data;
  bit held_last;
  bit core_reset_seen;
  bit measure_pending;
  int end_cycle;
  int worst_readout;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic take_beat();
    logic [127:0] expected;
    logic [63:0] mask;
    logic [63:0] data;
    if (record_index >= record_count) begin
      fail($sformatf("unexpected beat %016x after %0d records", seen_data, record_count));
      return;
    end
    expected = beats[record_index * RECORD_BEATS + beat_index];
    mask = expected[127:64];
    data = expected[63:0];
    if (((seen_data ^ data) & mask) != 64'd0)
      fail($sformatf("record %0d beat %0d: expected %016x got %016x (compare mask %016x)",
                     record_index, beat_index, data, seen_data, mask));
    if (seen_last != (beat_index == RECORD_BEATS - 1))
      fail($sformatf("record %0d beat %0d: dsp_last is %0d", record_index, beat_index, seen_last));
    if (ready_mode == 3 && credits > 0)
      credits = credits - 1;
    if (beat_index == RECORD_BEATS - 1) begin
      if (measure_pending) begin
        measure_pending = 1'b0;
        if (core_cycle - end_cycle > worst_readout)
          worst_readout = core_cycle - end_cycle;
        if (core_cycle - end_cycle > READOUT_LIMIT)
          fail($sformatf("record %0d: last beat %0d cycles after seq_frame_end", record_index,
                         core_cycle - end_cycle));
      end
      record_index = record_index + 1;
      beat_index = 0;
      completed = completed + 1;
    end else begin
      beat_index = beat_index + 1;
    end
  endtask

  initial begin
    core_cycle = 0;
    record_index = 0;
    beat_index = 0;
    completed = 0;
    ready_mode = 0;
    ready_threshold = 256;
    credits = 0;
    ready_state = 32'h1;
    collect = 1'b0;
    stalled = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    core_reset_seen = 1'b0;
    measure_pending = 1'b0;
    end_cycle = 0;
    worst_readout = 0;
    dsp_ready = 1'b0;
    seen_data = '0;
    seen_valid = 1'b0;
    seen_last = 1'b0;
    seen_ready = 1'b0;
    seen_reset_n = 1'b0;
    wait (setup_done);
    // Outputs are sampled at the falling edge, where they hold the values that the next rising edge takes.
    forever begin
      @(negedge clk_core);
      seen_data = dsp_data;
      seen_valid = dsp_valid;
      seen_last = dsp_last;
      seen_ready = dsp_ready;
      seen_reset_n = rst_core_n;
      @(posedge clk_core);
      core_cycle = core_cycle + 1;
      if (collect && !finished) begin
        if (!seen_reset_n && core_reset_seen && seen_valid)
          fail("dsp_valid high during a core reset");
        if (stalled && seen_reset_n && !core_reset_seen) begin
          if (!seen_valid || seen_data != held_data || seen_last != held_last)
            fail($sformatf("record %0d beat %0d: stream changed while stalled", record_index, beat_index));
        end
        if (seen_valid && seen_ready && seen_reset_n)
          take_beat();
        stalled = seen_valid && !seen_ready && seen_reset_n;
        held_data = seen_data;
        held_last = seen_last;
      end
      core_reset_seen = !seen_reset_n;
      #1;
      case (ready_mode)
        0: dsp_ready = 1'b1;
        1: begin
          ready_state = xorshift(ready_state);
          dsp_ready = int'(ready_state[7:0]) < ready_threshold;
        end
        2: dsp_ready = 1'b0;
        default: dsp_ready = credits > 0;
      endcase
    end
  end

  // LAST FLAG WHILE NOT VALID
  // Checked 1 ps after every change of the stream flags or of rst_core_n rather than once a cycle, because a flag
  // that misses the asynchronous reset is wrong only until the next clk_core edge.
  initial begin
    wait (collect);
    forever begin
      #0.001;
      if (dsp_last && !dsp_valid)
        fail($sformatf("record %0d beat %0d: dsp_last high while dsp_valid is low (rst_core_n %0d)", record_index,
                       beat_index, rst_core_n));
      @(dsp_valid or dsp_last or rst_core_n);
    end
  end

  // AXI4-LITE TASKS
  realtime last_cfg_edge;

  always @(posedge clk_cfg)
    last_cfg_edge = $realtime;

  task automatic cfg_align();
    if (!($realtime - last_cfg_edge > 0.5 && $realtime - last_cfg_edge < 2.0)) begin
      @(posedge clk_cfg);
      #1;
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    bit address_done;
    bit data_done;
    bit handshake;
    logic [1:0] response;
    int guard;
    cfg_align();
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strb;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    guard = 0;
    while (!(address_done && data_done) && !finished) begin
      @(negedge clk_cfg);
      if (cfg_awvalid && cfg_awready)
        address_done = 1'b1;
      if (cfg_wvalid && cfg_wready)
        data_done = 1'b1;
      @(posedge clk_cfg);
      guard = guard + 1;
      #1;
      if (address_done)
        cfg_awvalid = 1'b0;
      if (data_done)
        cfg_wvalid = 1'b0;
      if (guard > 64)
        fail($sformatf("AXI write to 0x%03x not accepted", addr));
    end
    guard = 0;
    response = 2'b00;
    while (!finished) begin
      @(negedge clk_cfg);
      handshake = cfg_bvalid;
      response = cfg_bresp;
      @(posedge clk_cfg);
      if (handshake)
        break;
      guard = guard + 1;
      if (guard > 64)
        fail($sformatf("AXI write to 0x%03x has no response", addr));
    end
    if (response != 2'b00)
      fail($sformatf("AXI write to 0x%03x answered %0d", addr, response));
    #1;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit handshake;
    logic [1:0] response;
    int guard;
    cfg_align();
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    guard = 0;
    while (!finished) begin
      @(negedge clk_cfg);
      handshake = cfg_arready;
      @(posedge clk_cfg);
      guard = guard + 1;
      if (handshake) begin
        #1;
        cfg_arvalid = 1'b0;
        break;
      end
      if (guard > 64)
        fail($sformatf("AXI read of 0x%03x not accepted", addr));
    end
    guard = 0;
    data = '0;
    response = 2'b00;
    while (!finished) begin
      @(negedge clk_cfg);
      handshake = cfg_rvalid;
      data = cfg_rdata;
      response = cfg_rresp;
      @(posedge clk_cfg);
      if (handshake)
        break;
      guard = guard + 1;
      if (guard > 64)
        fail($sformatf("AXI read of 0x%03x has no data", addr));
    end
    if (response != 2'b00)
      fail($sformatf("AXI read of 0x%03x answered %0d", addr, response));
    #1;
    cfg_rready = 1'b0;
  endtask

  task automatic coarse_readback(input logic [11:0] address, output logic [31:0] data);
    int polls;
    axi_write(READBACK_ADDR, {20'd0, address}, 4'hF);
    polls = 0;
    data = 32'h0001_0000;
    while (data[16] && !finished) begin
      axi_read(READBACK_DATA, data);
      polls = polls + 1;
      if (polls > 200)
        fail($sformatf("read-back of zone %0d bin %0d stays busy", address[11:8], address[7:0]));
    end
    if (data[17])
      fail($sformatf("read-back of zone %0d bin %0d ended in error", address[11:8], address[7:0]));
  endtask

  // CORE-SIDE PULSES
  task automatic frame_pulse(input bit start, input bit stop, input bit measure);
    @(posedge clk_core);
    #1;
    seq_frame_start = start;
    seq_frame_end = stop;
    if (measure) begin
      end_cycle = core_cycle + 1;
      measure_pending = 1'b1;
    end
    @(posedge clk_core);
    #1;
    seq_frame_start = 1'b0;
    seq_frame_end = 1'b0;
  endtask

  // EVENT SEQUENCER
  longint accumulator;

  initial begin
    logic [127:0] entry;
    logic [6:0] op;
    bit strict;
    logic [23:0] when;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    int index;
    int guard;
    bit figures;
    int window;
    logic [31:0] landed;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_tdc_n = 1'b0;
    seq_frame_start = 1'b0;
    seq_frame_end = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    accumulator = 0;
    last_cfg_edge = 0.0;
    figures = 1'b0;
    window = 0;
    landed = '0;
    wait (setup_done);
    #20;
    collect = 1'b1;
    index = 1;
    while (!finished) begin
      if (index >= EVENT_DEPTH) begin
        fail("event list has no end");
        break;
      end
      entry = events[index];
      op = entry[126:120];
      strict = entry[127];
      when = entry[119:96];
      a = entry[95:64];
      b = entry[63:32];
      c = entry[31:0];

      // timing
      if (when != IMMEDIATE) begin
        if (strict && tdc_now > int'(when))
          fail($sformatf("event %0d (op %02x) due at cycle %0d ran late at %0d", index, op, when, tdc_now));
        if (op == OP_TDC_RELEASE || op == OP_TDC_ASSERT) begin
          if (tdc_now >= int'(when))
            fail($sformatf("event %0d due at cycle %0d ran late", index, when));
          wait (tdc_now == int'(when));
        end else begin
          wait (tdc_now >= int'(when));
        end
      end

      case (op)
        OP_END_OF_RUN: begin
          guard = 0;
          while ((record_index != int'(a) || beat_index != 0) && guard < 20000 && !finished) begin
            @(posedge clk_core);
            guard = guard + 1;
          end
          if (record_index != int'(a) || beat_index != 0)
            fail($sformatf("stream ended at record %0d beat %0d, %0d records expected", record_index,
                           beat_index, a));
          if (!finished) begin
            if (figures) begin
              $display("FIGURE landed_msps %0d", (longint'(landed) * 100) / longint'(window));
              $display("FIGURE readout_cycles %0d", worst_readout);
            end
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
          end
        end
        OP_START: frame_pulse(1'b1, 1'b0, 1'b0);
        OP_END: frame_pulse(1'b0, 1'b1, a[0]);
        OP_BOTH: frame_pulse(1'b1, 1'b1, a[0]);
        OP_WRITE: axi_write(a[11:0], b, c[3:0]);
        OP_READ: begin
          axi_read(a[11:0], data);
          if ((data & c) != b)
            fail($sformatf("event %0d: register 0x%03x read %08x, expected %08x under mask %08x", index,
                           a[11:0], data, b, c));
        end
        OP_READ_RANGE: begin
          axi_read(a[11:0], data);
          if (data < b || data > c)
            fail($sformatf("event %0d: register 0x%03x read %0d, expected %0d to %0d", index, a[11:0], data,
                           b, c));
        end
        OP_READBACK: begin
          coarse_readback(a[11:0], data);
          if (32'(data[15:0]) < b || 32'(data[15:0]) > c)
            fail($sformatf("event %0d: zone %0d bin %0d read back %0d, expected %0d to %0d", index, a[11:8],
                           a[7:0], data[15:0], b, c));
        end
        OP_IRQ: begin
          if (cfg_irq != a[0])
            fail($sformatf("event %0d: cfg_irq is %0d", index, cfg_irq));
        end
        OP_ACC_CLEAR: accumulator = 0;
        OP_ACC_READ: begin
          axi_read(a[11:0], data);
          data = data & c;
          accumulator = b[0] ? accumulator - longint'(data) : accumulator + longint'(data);
        end
        OP_ACC_READBACK: begin
          coarse_readback(a[11:0], data);
          accumulator = b[0] ? accumulator - longint'(data[15:0]) : accumulator + longint'(data[15:0]);
        end
        OP_ACC_CHECK: begin
          if (accumulator < longint'($signed(b)) || accumulator > longint'($signed(c)))
            fail($sformatf("event %0d: counter sum %0d, expected %0d to %0d", index, accumulator, $signed(b),
                           $signed(c)));
        end
        OP_TDC_ASSERT: begin
          #1;
          rst_tdc_n = 1'b0;
        end
        OP_TDC_RELEASE: begin
          #1;
          rst_tdc_n = 1'b1;
          @(posedge clk_tdc);
          @(posedge clk_tdc);
          if (a[0]) begin
            @(posedge clk_core);
            #1;
            seq_frame_start = 1'b1;
            @(posedge clk_core);
            #1;
            seq_frame_start = 1'b0;
          end
        end
        OP_CORE_ASSERT: begin
          #1;
          rst_core_n = 1'b0;
          measure_pending = 1'b0;
          if (a[0]) begin
            if (beat_index != int'(b))
              fail($sformatf("record %0d cut at beat %0d, expected %0d", record_index, beat_index, b));
            record_index = record_index + 1;
            beat_index = 0;
          end else if (beat_index != 0) begin
            fail($sformatf("record %0d cut at beat %0d by a core reset", record_index, beat_index));
          end
        end
        OP_CORE_RELEASE: begin
          // Release after an edge on which clk_cfg rises (a[1] = 0) or falls (a[1] = 1), so that both phases of
          // the core against the register clock are tested.
          @(posedge clk_core);
          #1;
          if (clk_cfg == a[1]) begin
            @(posedge clk_core);
            #1;
          end
          rst_core_n = 1'b1;
          @(posedge clk_core);
          @(posedge clk_core);
          #1;
          if (a[0]) begin
            seq_frame_start = 1'b1;
            @(posedge clk_core);
            #1;
            seq_frame_start = 1'b0;
          end
        end
        OP_CFG_ASSERT: begin
          #1;
          rst_cfg_n = 1'b0;
        end
        OP_CFG_RELEASE: begin
          @(posedge clk_cfg);
          #1;
          rst_cfg_n = 1'b1;
          @(posedge clk_cfg);
          @(posedge clk_cfg);
          #1;
          if (a[0]) begin
            seq_frame_start = 1'b1;
            @(posedge clk_core);
            #1;
            seq_frame_start = 1'b0;
          end
        end
        OP_AXI_IDLE: begin
          cfg_awvalid = 1'b1;
          cfg_wvalid = 1'b1;
          cfg_arvalid = 1'b1;
          repeat (4) begin
            @(negedge clk_cfg);
            if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)
              fail($sformatf("event %0d: AXI handshake outputs active during a cfg reset", index));
          end
          #1;
          cfg_awvalid = 1'b0;
          cfg_wvalid = 1'b0;
          cfg_arvalid = 1'b0;
        end
        OP_READY: begin
          ready_mode = int'(a);
          ready_threshold = int'(b);
          credits = int'(b);
          ready_state = (c == 0) ? 32'h1 : c;
        end
        OP_WAIT_FRAMES: begin
          guard = 0;
          while (completed < int'(a) && !finished) begin
            @(posedge clk_core);
            guard = guard + 1;
            if (guard > 200000)
              fail($sformatf("event %0d: %0d records streamed, %0d expected", index, completed, a));
          end
        end
        OP_FIGURES: begin
          axi_read(LANDED, landed);
          window = int'(a);
          figures = (window > 0);
        end
        default: fail($sformatf("event %0d: unknown opcode %02x", index, op));
      endcase
      index = index + 1;
    end
  end

endmodule
