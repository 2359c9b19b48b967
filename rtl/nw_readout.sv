// Frame record stream, end-of-frame clears and coarse read-back.
module nw_readout #(
  parameter int NCAND = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             readout_start,
  input  logic [2:0]                       frame_state,
  input  logic [15:0]                      frame_number,
  input  logic [15:0]                      shots,

  input  logic [3:0][3:0][NCAND-1:0][7:0]  cand_bin,       // [bank][zsel][rank]
  input  logic [3:0][3:0][NCAND-1:0][15:0] cand_count,
  input  logic [3:0][3:0][1:0][7:0]        slot_base,      // [bank][zsel][slot]
  input  logic [3:0][63:0]                 fine_rd_data,
  input  logic [3:0]                       coarse_clear_busy,
  output logic                             coarse_clear,
  output logic                             state_clear,
  output logic [3:0]                       fine_rd_en,
  output logic [6:0]                       fine_rd_pair,

  input  logic                             rb_start,
  input  logic [3:0]                       rb_zone,
  input  logic [7:0]                       rb_bin,
  output logic [3:0]                       rb_req,
  output logic [8:0]                       rb_addr,
  input  logic [3:0]                       rb_done,
  input  logic [3:0][31:0]                 rb_data,
  output logic                             rb_ack,
  output logic [15:0]                      rb_count,

  output logic [63:0]                      dsp_data,
  output logic                             dsp_valid,
  output logic                             dsp_last,
  input  logic                             dsp_ready,

  output logic                             readout_done,
  output logic                             frame_done
);

  localparam int CAND_BEATS = 6 * NCAND;

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_CAND   = 2'd1;
  localparam logic [1:0] PHASE_BASE   = 2'd2;
  localparam logic [1:0] PHASE_FINE   = 2'd3;

  localparam logic [2:0] FRAME_CLEARING = 3'd0;
  localparam logic [2:0] FRAME_READOUT  = 3'd4;

  // Beats issued and not yet taken. Five fit in the output register and the skid buffer.
  localparam logic [2:0] CREDITS = 3'd5;

  logic        start_pending;
  logic        active;
  logic        stream_done;
  logic        clear_busy_q;
  logic [1:0]  phase;
  logic [8:0]  index;
  logic        issue;
  logic        issue_last;
  logic [2:0]  outstanding;
  logic        taken;
  logic        begin_stream;

  logic        s1_valid;
  logic        s1_last;
  logic [1:0]  s1_phase;
  logic [8:0]  s1_index;
  logic        s2_valid;
  logic        s2_last;
  logic        s2_header;                  // the header beat; the banks' selects are in the slices
  logic [3:0][63:0] beat_part;
  logic [63:0] beat_value;
  logic        s3_valid;
  logic        s3_last;
  logic [63:0] s3_data;

  logic [63:0]          header_beat;

  logic [3:0][63:0] skid_data;
  logic [3:0]       skid_last;
  logic [1:0]       skid_head;
  logic [1:0]       skid_tail;
  logic [2:0]       skid_count;
  logic             load_output;
  logic             skid_pop;
  logic             skid_push;

  logic        rb_pending;
  logic        rb_outstanding;
  logic        rb_stale;
  logic [1:0]  rb_bank;
  logic        rb_half;
  logic        rb_allowed;
  logic [31:0] rb_word;

  // RECORD STRINGS
  // The candidate string holds, zone by zone, each rank's count and bin (24 bits); the base string
  // each zone's two slot bases. Zone z is bank z % 4's zone z / 4. Each bank's slice of the beat select
  // (nw_beat_slice) builds its own bits of both.
  assign header_beat = {16'h4E48, 8'(NCAND), 8'h00, frame_number, shots};

  // STREAM SEQUENCING
  assign begin_stream = (readout_start || start_pending) && !rb_outstanding;
  assign taken = dsp_valid && dsp_ready;
  assign issue = active && outstanding < CREDITS;
  assign issue_last = phase == PHASE_FINE && index == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      active <= 1'b0;
      phase <= PHASE_HEADER;
      index <= 9'd0;
      coarse_clear <= 1'b0;
    end else begin
      coarse_clear <= begin_stream;
      if (begin_stream) begin
        start_pending <= 1'b0;
        active <= 1'b1;
        phase <= PHASE_HEADER;
        index <= 9'd0;
      end else begin
        if (readout_start) begin
          start_pending <= 1'b1;
        end
        if (issue) begin
          index <= index + 9'd1;
          case (phase)
            PHASE_HEADER: begin
              phase <= PHASE_CAND;
              index <= 9'd0;
            end
            PHASE_CAND: begin
              if (index == 9'(CAND_BEATS - 1)) begin
                phase <= PHASE_BASE;
                index <= 9'd0;
              end
            end
            PHASE_BASE: begin
              if (index == 9'd3) begin
                phase <= PHASE_FINE;
                index <= 9'd0;
              end
            end
            default: begin
              if (issue_last) begin
                active <= 1'b0;
              end
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, taken};
    end
  end

  // FINE READS
  // Driven from flops through a few gates, because the banks take them straight to the SRAM address pins.
  assign fine_rd_en = issue && phase == PHASE_FINE ? 4'b0001 << index[8:7] : 4'b0000;

  assign fine_rd_pair = index[6:0];

  // BEAT PIPELINE
  // A bank returns fine data two cycles after fine_rd_en, from its own capture flops. The sources
  // are spread over the bank channels, so stage 2 only selects the beat, with a select decoded
  // one-hot in stage 1, and stage 3 registers it before the output register and the skid buffer.
  // Stage 2 is split by bank: each bank's slice holds its own select registers and gates beside the
  // bank's data and gives 64 bits, and stage 3 takes the OR of the four slices and the header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_phase <= PHASE_HEADER;
      s1_index <= 9'd0;
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s2_header <= 1'b0;
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
      s3_data <= 64'd0;
    end else begin
      s1_valid <= issue;
      s1_last <= issue && issue_last;
      if (issue) begin
        s1_phase <= phase;
        s1_index <= index;
      end

      // The selects are zero between beats, so the select gates and stage 3 stay quiet while the banks count.
      s2_valid <= s1_valid;
      s2_last <= s1_last;
      s2_header <= s1_valid && s1_phase == PHASE_HEADER;

      s3_valid <= s2_valid;
      s3_last <= s2_last;
      s3_data <= beat_value;
    end
  end

  // Beat select
  for (genvar b = 0; b < 4; b++) begin : g_slice
    nw_beat_slice #(.NCAND(NCAND), .BANK(b)) u_slice (
      .clk          (clk),
      .rst_n        (rst_n),
      .s1_valid     (s1_valid),
      .s1_phase     (s1_phase),
      .s1_index     (s1_index),
      .cand_bin     (cand_bin[b]),
      .cand_count   (cand_count[b]),
      .slot_base    (slot_base[b]),
      .fine_rd_data (fine_rd_data[b]),
      .beat_part    (beat_part[b])
    );
  end

  assign beat_value = (s2_header ? header_beat : 64'd0) | beat_part[0] | beat_part[1] | beat_part[2] | beat_part[3];

  // OUTPUT REGISTER AND SKID BUFFER
  // The skid buffer is never full when a beat arrives, because issue is limited by the credit count.
  assign load_output = !dsp_valid || dsp_ready;
  assign skid_pop = load_output && skid_count != 3'd0;
  assign skid_push = s3_valid && !(load_output && skid_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      dsp_last <= 1'b0;
      dsp_data <= 64'd0;
    end else if (load_output) begin
      if (skid_count != 3'd0) begin
        dsp_valid <= 1'b1;
        dsp_last <= skid_last[skid_head];
        dsp_data <= skid_data[skid_head];
      end else if (s3_valid) begin
        dsp_valid <= 1'b1;
        dsp_last <= s3_last;
        dsp_data <= s3_data;
      end else begin
        dsp_valid <= 1'b0;
        dsp_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 4'd0;
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_data[skid_tail] <= s3_data;
        skid_last[skid_tail] <= s3_last;
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

  // END OF FRAME
  // The state clear is issued with the last beat in stage 2, whose fine data and valid bits are
  // already in the bank's capture flops. Stage 3 takes that data on the edge that clears the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_clear <= 1'b0;
      stream_done <= 1'b0;
      clear_busy_q <= 1'b0;
      frame_done <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      state_clear <= s1_last;
      clear_busy_q <= |coarse_clear_busy;
      frame_done <= taken && dsp_last;
      readout_done <= 1'b0;
      if (taken && dsp_last) begin
        stream_done <= 1'b1;
      end else if (stream_done && !clear_busy_q) begin
        stream_done <= 1'b0;
        readout_done <= 1'b1;
      end
    end
  end

  // COARSE READ-BACK
  // A request waits while the block clears or streams, and a stream waits for a read in flight.
  assign rb_allowed = frame_state != FRAME_CLEARING && frame_state != FRAME_READOUT && !readout_start && !start_pending;

  assign rb_word = rb_data[rb_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_outstanding <= 1'b0;
      rb_stale <= 1'b0;
      rb_req <= 4'd0;
      rb_addr <= 9'd0;
      rb_bank <= 2'd0;
      rb_half <= 1'b0;
      rb_ack <= 1'b0;
      rb_count <= 16'd0;
    end else begin
      rb_req <= 4'd0;
      rb_ack <= 1'b0;

      if (rb_start) begin
        rb_pending <= 1'b1;
        rb_stale <= rb_outstanding;
      end else if (rb_pending && !rb_outstanding && rb_allowed) begin
        rb_pending <= 1'b0;
        rb_outstanding <= 1'b1;
        rb_req[rb_zone[1:0]] <= 1'b1;
        rb_addr <= {rb_zone[3:2], rb_bin[7:1]};
        rb_bank <= rb_zone[1:0];
        rb_half <= rb_bin[0];
      end

      if (rb_outstanding && rb_done[rb_bank]) begin
        rb_outstanding <= 1'b0;
        rb_stale <= 1'b0;
        rb_ack <= !rb_stale && !rb_start;
        rb_count <= rb_half ? rb_word[31:16] : rb_word[15:0];
      end
    end
  end

endmodule
