// Coarse histogram read-modify-write pipeline of one bank
module nw_coarse_update (
  input  logic        clk,             // SRAM clock
  input  logic        gclk,            // gated pipeline clock
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        rd_en,           // C2 read
  input  logic [8:0]  rd_addr,
  input  logic        rd_half,
  input  logic        state_clear,
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic        rb_req,
  input  logic [8:0]  rb_addr,
  output logic        rb_done,
  output logic [31:0] rb_data,
  output logic        c5_valid,
  output logic [8:0]  c5_addr,
  output logic        c5_half,
  output logic [15:0] c5_count,
  output logic        updating,        // an update in C3 to C5, or a clear
  output logic        active           // any pipeline register still to advance
);

  // SRAM
  logic        a_en;
  logic        a_we;
  logic [8:0]  a_addr;
  logic [31:0] a_dout;
  logic        b_en;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] c5_data;
  logic [7:0]  clear_index;
  logic        rb_pending;
  logic [8:0]  rb_addr_held;
  logic        rb_go;

  // Port A serves the C2 read and the read-back, and writes zero during the clear. Port B writes.
  assign rb_go = rb_pending && !rd_en && !clear_busy;
  assign a_en = rd_en || rb_go || clear_busy;
  assign a_we = clear_busy;

  always_comb begin
    if (rd_en) begin
      a_addr = rd_addr;
    end
    else if (clear_busy) begin
      a_addr = {1'b0, clear_index};
    end
    else begin
      a_addr = rb_addr_held;
    end
  end

  assign b_en = c5_valid || clear_busy;
  assign b_addr = clear_busy ? {1'b1, clear_index} : c5_addr;
  assign b_din = clear_busy ? 32'd0 : c5_data;

  nw_sram_512x32 u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (a_en),
    .a_we      (a_we),
    .a_addr    (a_addr),
    .a_din     (32'd0),
    .a_dout    (a_dout),
    .b_en      (b_en),
    .b_we      (1'b1),
    .b_addr    (b_addr),
    .b_din     (b_din),
    .b_dout    ()
  );

  // CLEAR
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_index <= 8'd0;
    end
    else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_index <= 8'd0;
    end
    else if (clear_busy) begin
      clear_busy <= (clear_index != 8'hFF);
      clear_index <= clear_index + 8'd1;
    end
  end

  // READ-BACK REQUEST
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_addr_held <= 9'd0;
    end
    else if (rb_req && !rb_pending) begin
      rb_pending <= 1'b1;
      rb_addr_held <= rb_addr;
    end
    else if (rb_go) begin
      rb_pending <= 1'b0;
    end
  end

  // C3 CAPTURE
  // DOUT goes straight into the capture flops because the 512-word read leaves no time for logic.
  logic [31:0] rd_capture;
  logic        c3_valid;
  logic [8:0]  c3_addr;
  logic        c3_half;
  logic        c3_rb;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_capture <= 32'd0;
      c3_valid <= 1'b0;
      c3_addr <= 9'd0;
      c3_half <= 1'b0;
      c3_rb <= 1'b0;
    end
    else begin
      rd_capture <= a_dout;
      c3_valid <= rd_en;
      c3_addr <= rd_addr;
      c3_half <= rd_half;
      c3_rb <= rb_go;
    end
  end

  // FORWARD MATCH
  // The matches are taken one cycle early against the words that will sit in C5, C6 and C7 at C4.
  logic        c4_valid;
  logic [8:0]  c4_addr;
  logic        c4_half;
  logic        c4_rb;
  logic        forward_c5;
  logic        forward_c6;
  logic        forward_c7;
  logic        c6_valid;
  logic [8:0]  c6_addr;
  logic [31:0] c6_data;
  logic [31:0] c7_data;         // its match is taken from C6

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c4_addr <= 9'd0;
      c4_half <= 1'b0;
      c4_rb <= 1'b0;
      forward_c5 <= 1'b0;
      forward_c6 <= 1'b0;
      forward_c7 <= 1'b0;
    end
    else begin
      c4_valid <= c3_valid;
      c4_addr <= c3_addr;
      c4_half <= c3_half;
      c4_rb <= c3_rb;
      forward_c5 <= c4_valid && (c4_addr == c3_addr);
      forward_c6 <= c5_valid && (c5_addr == c3_addr) && !state_clear;
      forward_c7 <= c6_valid && (c6_addr == c3_addr) && !state_clear;
    end
  end

  // C4 INCREMENT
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
    else begin
      base_word = rd_capture;
    end
  end

  assign old_count = c4_half ? base_word[31:16] : base_word[15:0];
  assign new_count = (old_count == 16'hFFFF) ? old_count : old_count + 16'd1;
  assign new_word = c4_half ? {new_count, base_word[15:0]} : {base_word[31:16], new_count};

  // C5 WRITE AND HISTORY
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
      c5_addr <= 9'd0;
      c5_half <= 1'b0;
      c5_data <= 32'd0;
      c5_count <= 16'd0;
      c6_valid <= 1'b0;
      c6_addr <= 9'd0;
      c6_data <= 32'd0;
      c7_data <= 32'd0;
    end
    else begin
      c5_valid <= c4_valid;
      c5_addr <= c4_addr;
      c5_half <= c4_half;
      c5_data <= new_word;
      c5_count <= new_count;
      c6_valid <= c5_valid && !state_clear;
      c6_addr <= c5_addr;
      c6_data <= c5_data;
      c7_data <= c6_data;
    end
  end

  // STATUS
  assign rb_done = c4_rb;
  assign rb_data = rd_capture;
  assign updating = c3_valid || c4_valid || c5_valid || clear_busy;
  assign active = updating || c6_valid || rb_pending || c3_rb || c4_rb;

endmodule
