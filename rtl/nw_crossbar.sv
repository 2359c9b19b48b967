// Bank crossbar: shot barrier release, token issue and steering of the lanes' C0 entries into the four bank queues.
module nw_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_open,
  // LANES
  input  logic [3:0]       at_barrier,
  input  logic [3:0]       c0_valid,
  input  logic [3:0][3:0]  c0_zone,
  input  logic [3:0][12:0] c0_time,
  output logic             barrier_release,
  output logic             hold,
  output logic [3:0]       room,
  output logic             shot,
  // BANKS
  output logic [3:0]       bank_valid,
  output logic [3:0]       bank_token,
  output logic [3:0][1:0]  bank_zsel,
  output logic [3:0][12:0] bank_time,
  input  logic [3:0]       bank_ready,
  // DRAIN
  output logic             queues_empty
);

  logic [3:0][3:0]  queue_count;
  logic [3:0][15:0] queue_out;
  logic             token_c1;
  logic [2:0]       hold_shift;

  // BARRIER AND TOKEN
  // The release also waits for a free entry in every queue, because the
  // token is written into all four in the cycle after it.
  logic [3:0] queue_full;

  assign queue_full = {queue_count[3][3], queue_count[2][3], queue_count[1][3], queue_count[0][3]};
  assign barrier_release = (&at_barrier) & ~(|queue_full);
  assign shot = barrier_release & frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_c1 <= 1'b0;
      hold_shift <= '0;
    end else begin
      token_c1 <= shot;
      hold_shift <= {hold_shift[1:0], shot};
    end
  end

  assign hold = |hold_shift;

  // STEERING AND ROOM
  // The token shares slot 0 with lane 0, which never holds an entry in the
  // cycle after a release. A lane may pop for bank b only if its queue can
  // take the C0 entries already on their way plus one entry from every lane.
  logic [3:0][15:0] write_entry;
  logic [3:0][3:0]  write_valid;

  assign write_entry[0] = {token_c1, c0_zone[0][3:2], c0_time[0]};
  assign write_entry[1] = {1'b0, c0_zone[1][3:2], c0_time[1]};
  assign write_entry[2] = {1'b0, c0_zone[2][3:2], c0_time[2]};
  assign write_entry[3] = {1'b0, c0_zone[3][3:2], c0_time[3]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] lane_hit;
    logic [2:0] c0_count;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign lane_hit[j] = c0_valid[j] & (c0_zone[j][1:0] == 2'(b));
    end

    assign write_valid[b] = lane_hit | {3'b000, token_c1};
    assign c0_count = {2'b00, lane_hit[0]} + {2'b00, lane_hit[1]} + {2'b00, lane_hit[2]} + {2'b00, lane_hit[3]};
    assign room[b] = ({1'b0, queue_count[b]} + {2'b00, c0_count}) <= 5'd4;

    assign bank_token[b] = queue_out[b][15];
    assign bank_zsel[b] = queue_out[b][14:13];
    assign bank_time[b] = queue_out[b][12:0];
  end

  // BANK QUEUES
  nw_bank_queue u_queue0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_valid (write_valid[0]),
    .wr_entry (write_entry),
    .out_valid(bank_valid[0]),
    .out_entry(queue_out[0]),
    .out_ready(bank_ready[0]),
    .count    (queue_count[0])
  );

  nw_bank_queue u_queue1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_valid (write_valid[1]),
    .wr_entry (write_entry),
    .out_valid(bank_valid[1]),
    .out_entry(queue_out[1]),
    .out_ready(bank_ready[1]),
    .count    (queue_count[1])
  );

  nw_bank_queue u_queue2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_valid (write_valid[2]),
    .wr_entry (write_entry),
    .out_valid(bank_valid[2]),
    .out_entry(queue_out[2]),
    .out_ready(bank_ready[2]),
    .count    (queue_count[2])
  );

  nw_bank_queue u_queue3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_valid (write_valid[3]),
    .wr_entry (write_entry),
    .out_valid(bank_valid[3]),
    .out_entry(queue_out[3]),
    .out_ready(bank_ready[3]),
    .count    (queue_count[3])
  );

  // DRAIN
  assign queues_empty = (queue_count == '0) & ~(|c0_valid) & ~token_c1;

endmodule
