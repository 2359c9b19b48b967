// Frame state machine, post-reset clear, drain detection, frame number and shot count.
module nw_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_start,
  input  logic        seq_end,
  input  logic        pipeline_idle,
  input  logic        clear_done,
  input  logic        readout_done,
  input  logic        shot,
  output logic [2:0]  state,
  output logic        frame_open,
  output logic        start_held,
  output logic        open_pulse,
  output logic        readout_start,
  output logic        post_reset_clear,
  output logic [15:0] frame_number,
  output logic [15:0] shots,
  output logic        ev_frame_lost,
  output logic        ev_seq_error
);

  localparam logic [2:0] STATE_CLEARING = 3'd0;
  localparam logic [2:0] STATE_IDLE     = 3'd1;
  localparam logic [2:0] STATE_OPEN     = 3'd2;
  localparam logic [2:0] STATE_DRAINING = 3'd3;
  localparam logic [2:0] STATE_READOUT  = 3'd4;

  logic       start_port;
  logic       end_port;
  logic       start_q;
  logic       end_q;
  logic       pipeline_idle_q;
  logic       clear_done_q;
  logic [1:0] clear_step;           // 0 issue, 1..2 settle, 3 wait for done
  logic       drain_armed;

  logic [2:0] state_next;
  logic       held_next;
  logic       lost_next;
  logic       error_next;
  logic [2:0] state_after_end;
  logic       held_after_end;
  logic       start_opens;

  // PORT REGISTERS
  // The pulses pass two flops without reset, as many as the reset synchronizer has stages, so a
  // pulse sampled on the first edge after rst_core_n rises reaches the state machine on its first
  // edge out of reset, and a pulse sampled while the port reset is low is dropped.
  always_ff @(posedge clk) begin
    start_port <= seq_start;
    end_port <= seq_end;
    start_q <= start_port;
    end_q <= end_port;
  end

  // STATUS INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_idle_q <= 1'b0;
      clear_done_q <= 1'b0;
    end else begin
      pipeline_idle_q <= pipeline_idle;
      clear_done_q <= clear_done;
    end
  end

  // SEQUENCER PULSES
  // A cycle with both pulses is taken as the end followed by the start.
  always_comb begin
    state_after_end = state;
    held_after_end = start_held;
    lost_next = 1'b0;
    error_next = 1'b0;
    start_opens = 1'b0;

    if (end_q) begin
      if (state == STATE_OPEN) begin
        state_after_end = STATE_DRAINING;
      end else if (start_held) begin
        held_after_end = 1'b0;
        lost_next = 1'b1;
      end else begin
        error_next = 1'b1;
      end
    end

    held_next = held_after_end;
    if (start_q) begin
      if (state_after_end == STATE_OPEN || held_after_end) begin
        error_next = 1'b1;
      end else if (state_after_end == STATE_IDLE) begin
        start_opens = 1'b1;
      end else begin
        held_next = 1'b1;
      end
    end
  end

  // STATE TRANSITIONS
  always_comb begin
    state_next = state_after_end;
    open_pulse = 1'b0;

    case (state)
      STATE_CLEARING: begin
        if (clear_step == 2'd3 && clear_done_q) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (start_opens || held_next) begin
          state_next = STATE_OPEN;
          open_pulse = 1'b1;
        end
      end
      STATE_DRAINING: begin
        if (drain_armed && pipeline_idle_q) begin
          state_next = STATE_READOUT;
        end
      end
      STATE_READOUT: begin
        if (readout_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: ;
    endcase
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_CLEARING;
      frame_open <= 1'b0;
      start_held <= 1'b0;
      readout_start <= 1'b0;
      ev_frame_lost <= 1'b0;
      ev_seq_error <= 1'b0;
    end else begin
      state <= state_next;
      frame_open <= state_next == STATE_OPEN;
      start_held <= held_next && !open_pulse;
      readout_start <= state == STATE_DRAINING && state_next == STATE_READOUT;
      ev_frame_lost <= lost_next;
      ev_seq_error <= error_next;
    end
  end

  // POST-RESET CLEAR
  // The clear is issued once after reset, and clear_done is trusted only after two settle cycles,
  // because the banks raise their busy flags a cycle after the command and clear_done_q adds another.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_step <= 2'd0;
      post_reset_clear <= 1'b0;
    end else begin
      post_reset_clear <= clear_step == 2'd0;
      if (clear_step != 2'd3) begin
        clear_step <= clear_step + 2'd1;
      end
    end
  end

  // DRAIN DETECTION
  // pipeline_idle_q lags by a cycle, so the first draining cycle still sees the last open cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_armed <= 1'b0;
    end else begin
      drain_armed <= state == STATE_DRAINING;
    end
  end

  // FRAME NUMBER AND SHOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 16'd0;
      shots <= 16'd0;
    end else if (open_pulse) begin
      frame_number <= frame_number + 16'd1;
      shots <= 16'd0;
    end else if (shot && shots != 16'hFFFF) begin
      shots <= shots + 16'd1;
    end
  end

endmodule
