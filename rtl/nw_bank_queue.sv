// Bank queue of eight entries with up to four writes in lane order and one read per cycle, bypassed when empty.
module nw_bank_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       wr_valid,
  input  logic [3:0][15:0] wr_entry,   // {token, zsel[1:0], time[12:0]}
  output logic             out_valid,
  output logic [15:0]      out_entry,
  input  logic             out_ready,
  output logic [3:0]       count
);

  logic [7:0][15:0] entry;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic             empty;
  logic             take;
  logic             bypass;

  // WRITE RANKS
  logic [3:0][1:0] rank;
  logic [2:0]      write_count;

  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, wr_valid[0]};
  assign rank[2] = {1'b0, wr_valid[0]} + {1'b0, wr_valid[1]};
  assign rank[3] = {1'b0, wr_valid[0]} + {1'b0, wr_valid[1]} + {1'b0, wr_valid[2]};
  assign write_count = {1'b0, rank[3]} + {2'b00, wr_valid[3]};

  // OUTPUT AND BYPASS
  logic [15:0] first_entry;

  assign first_entry = wr_valid[0] ? wr_entry[0] : wr_valid[1] ? wr_entry[1] : wr_valid[2] ? wr_entry[2] : wr_entry[3];
  assign empty = count == 4'd0;
  assign out_valid = ~empty | (|wr_valid);
  assign out_entry = empty ? first_entry : entry[head];
  assign take = out_valid & out_ready;
  assign bypass = empty & out_ready;

  // ENTRY WRITE AND STORAGE
  // Slot j lands at tail + rank - bypass; both cases are decoded and the
  // late out_ready picks one. Each entry has a clock gate that runs on its
  // own write.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [2:0]  distance;
    logic [3:0]  hit_plain;
    logic [3:0]  hit_bypass;
    logic [3:0]  hit;
    logic [15:0] data;
    logic        entry_write;
    logic        entry_clk;

    assign distance = 3'(i) - tail;

    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign hit_plain[j] = wr_valid[j] & ({1'b0, distance} == {2'b00, rank[j]});
      assign hit_bypass[j] = wr_valid[j] & ({1'b0, distance} + 4'd1 == {2'b00, rank[j]});
    end

    assign hit = bypass ? hit_bypass : hit_plain;
    assign data = ({16{hit[0]}} & wr_entry[0]) | ({16{hit[1]}} & wr_entry[1]) | ({16{hit[2]}} & wr_entry[2]) | ({16{hit[3]}} & wr_entry[3]);

    assign entry_write = |hit;

    nw_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else begin
        entry[i] <= data;
      end
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + {2'b00, take & ~empty};
      tail <= tail + write_count - {2'b00, bypass & (|wr_valid)};
      count <= count + {1'b0, write_count} - {3'b000, take};
    end
  end

endmodule
