// Converter lane: port register, lane FIFO with the pending-marker rule, shot barrier and offset correction.
module nw_ingress_lane (
  // CONVERTER SIDE (clk_tdc)
  input  logic        clk_tdc,
  input  logic        tdc_rst_n,        // write-side reset, shared by the four lanes
  input  logic [17:0] lane_in,          // {valid, zone[3:0], time[12:0]}
  input  logic        shot_in,
  input  logic        scan_en,
  // CORE SIDE (clk_core)
  input  logic        clk_core,
  input  logic        core_rst_n,       // core reset, the crossbar's own
  input  logic        frame_open,
  input  logic [13:0] offset,           // signed
  input  logic        hold,
  input  logic [3:0]  room,
  input  logic        barrier_release,
  output logic        at_barrier,
  output logic        c0_valid,
  output logic [3:0]  c0_zone,
  output logic [12:0] c0_time,
  output logic        drop_idle,
  output logic        drop_range,
  output logic        drop_full_inc
);

  // PORT REGISTER
  logic [17:0] lane_word;
  logic        lane_shot;

  always_ff @(posedge clk_tdc or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      lane_word <= '0;
      lane_shot <= 1'b0;
    end else begin
      lane_word <= lane_in;
      lane_shot <= shot_in;
    end
  end

  // FIFO WRITE WITH PENDING MARKER
  // A marker that meets a full FIFO stays pending and rides on the first
  // entry that is written, together with that cycle's timestamp.
  logic        lane_stamp;
  logic        wr_full;
  logic        write_marker;
  logic        write_request;
  logic        marker_pending;
  logic [18:0] write_word;

  assign lane_stamp = lane_word[17];
  assign write_marker = lane_shot | marker_pending;
  assign write_request = lane_stamp | write_marker;
  assign write_word = {lane_stamp, write_marker, lane_word[16:0]};

  always_ff @(posedge clk_tdc or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      marker_pending <= 1'b0;
    end else begin
      marker_pending <= write_marker & wr_full;
    end
  end

  // Drop-on-full count
  logic [3:0] drop_count;
  logic [3:0] drop_count_next;
  logic [3:0] drop_gray;

  assign drop_count_next = drop_count + 4'd1;

  always_ff @(posedge clk_tdc or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else if (lane_stamp & wr_full) begin
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // READ-SIDE FLUSH
  // A write-side reset reaches the read side as a synchronous flush, so the
  // outputs to the crossbar and the counters only change on clk_core edges.
  // The flush is stretched by two cycles so that the pointer and drop-count
  // synchronizers show the post-reset values before the lane reads again.
  logic       tdc_side_ready;
  logic [1:0] flush_delay;
  logic       flush;

  nw_sync u_flush_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (tdc_rst_n),
    .q    (tdc_side_ready)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[0], tdc_side_ready};
    end
  end

  assign flush = ~(tdc_side_ready & flush_delay[0] & flush_delay[1]);

  // LANE FIFO
  logic [18:0] head;
  logic        head_empty;
  logic        read;

  nw_async_fifo #(
    .WIDTH(19),
    .DEPTH(16)
  ) u_fifo (
    .wr_clk  (clk_tdc),
    .wr_rst_n(tdc_rst_n),
    .scan_en (scan_en),
    .wr_en   (write_request),
    .wr_data (write_word),
    .wr_full (wr_full),
    .rd_clk  (clk_core),
    .rd_rst_n(core_rst_n),
    .rd_flush(flush),
    .rd_en   (read),
    .rd_data (head),
    .rd_empty(head_empty)
  );

  // Drop count follower
  // The follower steps one Gray code at a time, which clk_core always
  // outpaces, so every drop gives exactly one pulse. The pulse leaves one
  // cycle after the step, so that a flush started by the same write-side
  // reset still cancels a step taken on the count's jump back to zero.
  logic [3:0] drop_gray_sync;
  logic [3:0] drop_seen;
  logic       drop_behind;
  logic       drop_step;

  nw_sync #(
    .WIDTH(4)
  ) u_drop_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (drop_gray),
    .q    (drop_gray_sync)
  );

  assign drop_behind = (drop_seen ^ (drop_seen >> 1)) != drop_gray_sync;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen <= '0;
      drop_step <= 1'b0;
      drop_full_inc <= 1'b0;
    end else if (flush) begin
      drop_seen <= '0;
      drop_step <= 1'b0;
      drop_full_inc <= 1'b0;
    end else begin
      drop_seen <= drop_seen + {3'd0, drop_behind};
      drop_step <= drop_behind;
      drop_full_inc <= drop_step;
    end
  end

  // SHOT BARRIER
  logic        head_stamp;
  logic        head_marker;
  logic [3:0]  head_zone;
  logic [12:0] head_time;
  logic        synced;
  logic        marker_taken;
  logic        marker_due;
  logic        take;
  logic        pop_stamp;

  assign head_stamp = head[18];
  assign head_marker = head[17];
  assign head_zone = head[16:13];
  assign head_time = head[12:0];

  assign marker_due = ~head_empty & head_marker & ~marker_taken;
  assign take = marker_due & ~at_barrier;
  assign pop_stamp = ~head_empty & head_stamp & ~marker_due & ~at_barrier & ~hold & room[head_zone[1:0]];

  // A marker-only entry leaves the FIFO when its marker is taken.
  assign read = pop_stamp | (take & ~head_stamp);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      at_barrier <= 1'b0;
      synced <= 1'b0;
      marker_taken <= 1'b0;
    end else if (flush) begin
      at_barrier <= 1'b0;
      synced <= 1'b0;
      marker_taken <= 1'b0;
    end else begin
      if (take) begin
        at_barrier <= 1'b1;
      end else if (barrier_release) begin
        at_barrier <= 1'b0;
      end
      if (take) begin
        synced <= 1'b1;
      end
      if (take & head_stamp) begin
        marker_taken <= 1'b1;
      end else if (pop_stamp) begin
        marker_taken <= 1'b0;
      end
    end
  end

  // OFFSET AND RANGE
  logic [14:0] corrected;
  logic        in_range;
  logic        counting;

  assign corrected = {2'b00, head_time} + {offset[13], offset};
  assign in_range = corrected[14:13] == 2'b00;
  assign counting = synced & frame_open;

  // C0 REGISTER
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      c0_valid <= 1'b0;
      drop_idle <= 1'b0;
      drop_range <= 1'b0;
    end else if (flush) begin
      c0_valid <= 1'b0;
      drop_idle <= 1'b0;
      drop_range <= 1'b0;
    end else begin
      c0_valid <= pop_stamp & counting & in_range;
      drop_idle <= pop_stamp & ~counting;
      drop_range <= pop_stamp & counting & ~in_range;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      c0_zone <= '0;
      c0_time <= '0;
    end else if (pop_stamp) begin
      c0_zone <= head_zone;
      c0_time <= corrected[12:0];
    end
  end

endmodule
