// Fine window read-modify-write pipeline of one bank with lazy-clear valid bits
module nw_fine_update (
  input  logic            clk,             // SRAM clock
  input  logic            gclk,            // gated pipeline clock
  input  logic            rst_n,
  input  logic            scan_mode,
  input  logic            rd_en,           // C2 read of a window hit
  input  logic [7:0]      rd_addr,
  input  logic            rd_half,
  input  logic            retarget,
  input  logic            state_clear,
  input  logic [3:0][1:0] clear_slot,      // per zone index and slot
  input  logic [3:0][1:0] clear_half,
  input  logic [3:0][1:0] clear_half_sel,
  input  logic            readout_en,
  input  logic [6:0]      readout_pair,
  output logic            readout_valid,
  output logic [63:0]     readout_data,
  output logic            active
);

  // SRAM
  logic        a_en;
  logic [7:0]  a_addr;
  logic [31:0] a_dout;
  logic        b_en;
  logic [7:0]  b_addr;
  logic [31:0] b_dout;
  logic        c5_valid;
  logic [7:0]  c5_addr;
  logic [31:0] c5_data;

  // Port A reads for C2 and the even word of a readout pair. Port B writes, or reads the odd word.
  assign a_en = rd_en || readout_en;
  assign a_addr = rd_en ? rd_addr : {readout_pair, 1'b0};
  assign b_en = c5_valid || readout_en;
  assign b_addr = c5_valid ? c5_addr : {readout_pair, 1'b1};

  nw_sram_256x32 u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (a_en),
    .a_we      (1'b0),
    .a_addr    (a_addr),
    .a_din     (32'd0),
    .a_dout    (a_dout),
    .b_en      (b_en),
    .b_we      (c5_valid),
    .b_addr    (b_addr),
    .b_din     (c5_data),
    .b_dout    (b_dout)
  );

  // C3 CAPTURE
  logic [31:0] rd_capture;
  logic [31:0] rd_capture_odd;
  logic        c3_valid;
  logic [7:0]  c3_addr;
  logic        c3_half;
  logic        c3_readout;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_capture <= 32'd0;
      rd_capture_odd <= 32'd0;
      c3_valid <= 1'b0;
      c3_addr <= 8'd0;
      c3_half <= 1'b0;
      c3_readout <= 1'b0;
    end
    else begin
      rd_capture <= a_dout;
      rd_capture_odd <= b_dout;
      c3_valid <= rd_en;
      c3_addr <= a_addr;
      c3_half <= rd_half;
      c3_readout <= readout_en;
    end
  end

  // VALID LOOKUP
  // Looked up at C3 for the word pair of the port A address. A bit set by the write now in C5
  // is missed here and comes back through the C6 forward.
  logic [255:0] word_valid;
  logic         even_valid;
  logic         odd_valid;

  assign even_valid = word_valid[{c3_addr[7:1], 1'b0}];
  assign odd_valid = word_valid[{c3_addr[7:1], 1'b1}];

  // FORWARD MATCH
  // History is dropped at a retarget so that no cleared word comes back through a forward.
  logic        history_drop;
  logic        c4_valid;
  logic [7:0]  c4_addr;
  logic        c4_half;
  logic        c4_readout;
  logic        c4_word_valid;
  logic        c4_odd_valid;
  logic        forward_c5;
  logic        forward_c6;
  logic        forward_c7;
  logic        c6_valid;
  logic [7:0]  c6_addr;
  logic [31:0] c6_data;
  logic [31:0] c7_data;         // its match is taken from C6

  assign history_drop = retarget || state_clear;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c4_addr <= 8'd0;
      c4_half <= 1'b0;
      c4_readout <= 1'b0;
      c4_word_valid <= 1'b0;
      c4_odd_valid <= 1'b0;
      forward_c5 <= 1'b0;
      forward_c6 <= 1'b0;
      forward_c7 <= 1'b0;
    end
    else begin
      c4_valid <= c3_valid;
      c4_addr <= c3_addr;
      c4_half <= c3_half;
      c4_readout <= c3_readout;
      c4_word_valid <= c3_addr[0] ? odd_valid : even_valid;
      c4_odd_valid <= odd_valid;
      forward_c5 <= c4_valid && (c4_addr == c3_addr);
      forward_c6 <= c5_valid && (c5_addr == c3_addr) && !history_drop;
      forward_c7 <= c6_valid && (c6_addr == c3_addr) && !history_drop;
    end
  end

  // C4 INCREMENT
  // An invalid word reads as zero, so the first write after a clear also zeroes the other half.
  logic [31:0] base_word;
  logic [15:0] old_count;
  logic [15:0] new_count;
  logic [31:0] new_word;

  always_comb begin
    if (forward_c5) begin
      base_word = c5_data;
    end
    else if (forward_c6) begin
      base_word = c6_data;
    end
    else if (forward_c7) begin
      base_word = c7_data;
    end
    else if (c4_word_valid) begin
      base_word = rd_capture;
    end
    else begin
      base_word = 32'd0;
    end
  end

  assign old_count = c4_half ? base_word[31:16] : base_word[15:0];
  assign new_count = (old_count == 16'hFFFF) ? old_count : old_count + 16'd1;
  assign new_word = c4_half ? {new_count, base_word[15:0]} : {base_word[31:16], new_count};

  // C5 WRITE AND HISTORY
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
      c5_addr <= 8'd0;
      c5_data <= 32'd0;
      c6_valid <= 1'b0;
      c6_addr <= 8'd0;
      c6_data <= 32'd0;
      c7_data <= 32'd0;
    end
    else begin
      c5_valid <= c4_valid;
      c5_addr <= c4_addr;
      c5_data <= new_word;
      c6_valid <= c5_valid && !history_drop;
      c6_addr <= c5_addr;
      c6_data <= c5_data;
      c7_data <= c6_data;
    end
  end

  // VALID BITS
  // The retarget clears are applied one cycle after the new bases. No valid bit is read or written
  // in that cycle, because the first entry behind the token is then still in C2.
  logic [7:0]   pending_clear_slot;       // index {zone index, slot}
  logic [7:0]   pending_clear_half;
  logic [7:0]   pending_clear_half_sel;
  logic         clear_pending;
  logic [255:0] word_clear;
  logic [255:0] word_set;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_clear_slot <= 8'd0;
      pending_clear_half <= 8'd0;
      pending_clear_half_sel <= 8'd0;
      clear_pending <= 1'b0;
    end
    else begin
      pending_clear_slot <= clear_slot;
      pending_clear_half <= clear_half;
      pending_clear_half_sel <= clear_half_sel;
      clear_pending <= retarget;
    end
  end

  // per-word clear and set
  always_comb begin
    for (int k = 0; k < 256; k++) begin
      word_clear[k] = state_clear || pending_clear_slot[k[7:5]] || (pending_clear_half[k[7:5]] && (pending_clear_half_sel[k[7:5]] == k[4]));
      word_set[k] = c5_valid && (c5_addr == k[7:0]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end
    else begin
      word_valid <= (word_valid | word_set) & ~word_clear;
    end
  end

  // READOUT
  assign readout_valid = c4_readout;
  assign readout_data = {(c4_odd_valid ? rd_capture_odd : 32'd0), (c4_word_valid ? rd_capture : 32'd0)};

  // STATUS
  assign active = c3_valid || c4_valid || c5_valid || c6_valid || c3_readout || c4_readout || clear_pending;

endmodule
