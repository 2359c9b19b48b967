// Asynchronous FIFO with Gray-coded pointers and a first-word fall-through read port.
module nw_async_fifo #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 16
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,   // opens the entry gates in shift
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_flush,  // synchronous clear of the read pointer
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_bin_next;
  logic [ADDR:0] wr_gray_next;
  logic [ADDR:0] wr_gray_sync;
  logic          write;

  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] rd_gray_next;
  logic [ADDR:0] rd_gray_sync;
  logic          read;

  // POINTER CROSSINGS
  nw_sync #(
    .WIDTH(ADDR + 1)
  ) u_wr_ptr_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

  nw_sync #(
    .WIDTH(ADDR + 1)
  ) u_rd_ptr_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_sync)
  );

  // WRITE POINTER AND FULL FLAG
  // After a write-side reset the read side is flushed a few clk_rd cycles
  // later, so the synchronized read pointer may still be the old one. It is
  // taken as zero, the value after the flush, until the settle count ends.
  logic [2:0]    wr_settle;
  logic [ADDR:0] rd_gray_seen;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_settle <= '0;
    end else if (wr_settle != 3'd7) begin
      wr_settle <= wr_settle + 3'd1;
    end
  end

  assign rd_gray_seen = (wr_settle == 3'd7) ? rd_gray_sync : '0;
  assign write = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + {{ADDR{1'b0}}, write};
  assign wr_gray_next = (wr_bin_next >> 1) ^ wr_bin_next;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_gray_next == {~rd_gray_seen[ADDR:ADDR-1], rd_gray_seen[ADDR-2:0]};
    end
  end

  // ENTRY ARRAY
  // The array has no reset, so a write-side reset alone cannot change an entry
  // that the read side may still pop before its own flush arrives. Each entry
  // has a clock gate that runs only on its own write. The array is packed,
  // because synthesis reads an unpacked array written on one gated clock per
  // entry as a memory that it cannot map.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && wr_bin[ADDR-1:0] == ADDR'(i);

    nw_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= wr_data;
    end
  end

  // READ POINTER AND EMPTY FLAG
  // Both outcomes of a read are prepared, so the late rd_en only selects.
  logic [ADDR:0] rd_bin_step;
  logic [ADDR:0] rd_gray_step;
  logic          empty_after_read;
  logic          empty_after_hold;

  assign read = rd_en & ~rd_empty;
  assign rd_bin_step = rd_bin + {{ADDR{1'b0}}, 1'b1};
  assign rd_gray_step = (rd_bin_step >> 1) ^ rd_bin_step;
  assign empty_after_read = rd_gray_step == wr_gray_sync;
  assign empty_after_hold = rd_gray == wr_gray_sync;
  assign rd_bin_next = read ? rd_bin_step : rd_bin;
  assign rd_gray_next = read ? rd_gray_step : rd_gray;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else if (rd_flush) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= read ? empty_after_read : empty_after_hold;
    end
  end

  // Head word
  assign rd_data = entry[rd_bin[ADDR-1:0]];

endmodule
