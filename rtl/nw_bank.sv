// One histogram bank: C2 stage, token hold, update pipelines, candidate insert and four zone trackers
module nw_bank #(
  parameter int BANK = 0,
  parameter int NCAND = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,

  // ENTRY FROM THE QUEUE
  input  logic                        in_valid,
  input  logic                        in_token,          // with in_valid: shot token, zone and time unused
  input  logic [1:0]                  in_zsel,
  input  logic [12:0]                 in_time,
  output logic                        in_ready,

  // MASKS
  input  logic [3:0]                  mask_en,
  input  logic [3:0][7:0]             mask_low,
  input  logic [3:0][7:0]             mask_high,

  // COMMANDS
  input  logic                        coarse_clear,
  output logic                        coarse_clear_busy,
  input  logic                        state_clear,
  input  logic                        fine_rd_en,
  input  logic [6:0]                  fine_rd_pair,
  output logic                        fine_rd_valid,
  output logic [63:0]                 fine_rd_data,
  input  logic                        rb_req,
  input  logic [8:0]                  rb_addr,
  output logic                        rb_done,
  output logic [31:0]                 rb_data,

  // EXPORTS
  output logic [3:0][NCAND-1:0][7:0]  cand_bin,
  output logic [3:0][NCAND-1:0][15:0] cand_count,
  output logic [3:0][1:0][7:0]        slot_base,
  output logic                        landed,
  output logic                        idle
);

  // CLOCK GATES
  logic pipe_clk;
  logic track_clk;
  logic pipe_enable;
  logic track_enable;
  logic coarse_active;
  logic coarse_updating;
  logic fine_active;
  logic c2_valid;
  logic c3_token;
  logic c4_token;
  logic c5_token;
  logic c5_valid;

  assign pipe_enable = in_valid || c2_valid || c3_token || c4_token || c5_token || coarse_active || fine_active || coarse_clear || state_clear || rb_req || fine_rd_en;
  assign track_enable = c5_valid || c5_token || state_clear;

  nw_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  nw_clock_gate u_track_gate (
    .clk     (clk),
    .enable  (track_enable),
    .scan_en (scan_en),
    .gclk    (track_clk)
  );

  // C2 REGISTER
  logic        c2_token;
  logic [1:0]  c2_zsel;
  logic [12:0] c2_time;
  logic        token_in_flight;
  logic        c2_hold;
  logic        c2_issue;
  logic        c2_read;

  assign token_in_flight = c3_token || c4_token || c5_token;
  assign c2_hold = token_in_flight || coarse_clear_busy;
  assign c2_issue = c2_valid && !c2_hold;
  assign c2_read = c2_issue && !c2_token;
  assign in_ready = !c2_valid || !c2_hold;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_token <= 1'b0;
      c2_zsel <= 2'd0;
      c2_time <= 13'd0;
    end
    else if (in_ready) begin
      c2_valid <= in_valid;
      c2_token <= in_token;
      c2_zsel <= in_zsel;
      c2_time <= in_time;
    end
  end

  // TOKEN
  // Entries behind the token wait in C2 until the new slot bases are registered at the end of its C5.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_token <= 1'b0;
      c4_token <= 1'b0;
      c5_token <= 1'b0;
    end
    else begin
      c3_token <= c2_issue && c2_token;
      c4_token <= c3_token;
      c5_token <= c4_token;
    end
  end

  // WINDOW HIT
  logic [7:0]      c2_bin;
  logic [4:0]      c2_fine;
  logic [3:0][1:0] slot_en;
  logic [1:0]      zone_slot_en;
  logic [1:0][7:0] zone_slot_base;
  logic [1:0]      window_hit;
  logic [8:0]      coarse_rd_addr;
  logic            fine_rd_hit;
  logic [7:0]      fine_rd_addr;

  assign c2_bin = c2_time[12:5];
  assign c2_fine = c2_time[4:0];
  assign zone_slot_en = slot_en[c2_zsel];
  assign zone_slot_base = slot_base[c2_zsel];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      window_hit[s] = zone_slot_en[s] && (({1'b0, c2_bin} == {1'b0, zone_slot_base[s]}) || ({1'b0, c2_bin} == {1'b0, zone_slot_base[s]} + 9'd1));
    end
  end

  assign coarse_rd_addr = {c2_zsel, c2_bin[7:1]};
  assign fine_rd_hit = c2_read && (window_hit != 2'b00);
  assign fine_rd_addr = {c2_zsel, window_hit[1], c2_bin[0], c2_fine[4:1]};

  // COARSE UPDATE
  logic [8:0]  c5_addr;
  logic        c5_half;
  logic [15:0] c5_count;
  logic [1:0]  c5_zsel;
  logic [7:0]  c5_bin;

  nw_coarse_update u_coarse (
    .clk         (clk),
    .gclk        (pipe_clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rd_en       (c2_read),
    .rd_addr     (coarse_rd_addr),
    .rd_half     (c2_bin[0]),
    .state_clear (state_clear),
    .clear_start (coarse_clear),
    .clear_busy  (coarse_clear_busy),
    .rb_req      (rb_req),
    .rb_addr     (rb_addr),
    .rb_done     (rb_done),
    .rb_data     (rb_data),
    .c5_valid    (c5_valid),
    .c5_addr     (c5_addr),
    .c5_half     (c5_half),
    .c5_count    (c5_count),
    .updating    (coarse_updating),
    .active      (coarse_active)
  );

  assign c5_zsel = c5_addr[8:7];
  assign c5_bin = {c5_addr[6:0], c5_half};

  // FINE UPDATE
  logic [3:0][1:0] clear_slot;
  logic [3:0][1:0] clear_half;
  logic [3:0][1:0] clear_half_sel;

  nw_fine_update u_fine (
    .clk            (clk),
    .gclk           (pipe_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .rd_en          (fine_rd_hit),
    .rd_addr        (fine_rd_addr),
    .rd_half        (c2_fine[0]),
    .retarget       (c5_token),
    .state_clear    (state_clear),
    .clear_slot     (clear_slot),
    .clear_half     (clear_half),
    .clear_half_sel (clear_half_sel),
    .readout_en     (fine_rd_en),
    .readout_pair   (fine_rd_pair),
    .readout_valid  (fine_rd_valid),
    .readout_data   (fine_rd_data),
    .active         (fine_active)
  );

  // CANDIDATE INSERT
  // The select reads all four lists, but outside a clear only the count's zone clocks its list, so
  // the paths from the other three lists carry no data. They stay timed, since the four list gates
  // hang under one tracker gate.
  logic [NCAND-1:0][7:0]  next_bin;
  logic [NCAND-1:0][15:0] next_count;
  logic [3:0]             list_load;

  nw_cand_insert #(.NCAND(NCAND)) u_insert (
    .insert       (c5_valid),
    .insert_zone  (c5_zsel),
    .insert_bin   (c5_bin),
    .insert_count (c5_count),
    .clear        (state_clear),
    .mask_en      (mask_en),
    .mask_low     (mask_low),
    .mask_high    (mask_high),
    .cand_bin     (cand_bin),
    .cand_count   (cand_count),
    .next_bin     (next_bin),
    .next_count   (next_count),
    .list_load    (list_load)
  );

  // ZONE TRACKERS
  nw_cand_zone #(.NCAND(NCAND)) u_zone0 (
    .clk            (track_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .list_load      (list_load[0]),
    .next_bin       (next_bin),
    .next_count     (next_count),
    .retarget       (c5_token),
    .clear          (state_clear),
    .cand_bin       (cand_bin[0]),
    .cand_count     (cand_count[0]),
    .slot_en        (slot_en[0]),
    .slot_base      (slot_base[0]),
    .clear_slot     (clear_slot[0]),
    .clear_half     (clear_half[0]),
    .clear_half_sel (clear_half_sel[0])
  );

  nw_cand_zone #(.NCAND(NCAND)) u_zone1 (
    .clk            (track_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .list_load      (list_load[1]),
    .next_bin       (next_bin),
    .next_count     (next_count),
    .retarget       (c5_token),
    .clear          (state_clear),
    .cand_bin       (cand_bin[1]),
    .cand_count     (cand_count[1]),
    .slot_en        (slot_en[1]),
    .slot_base      (slot_base[1]),
    .clear_slot     (clear_slot[1]),
    .clear_half     (clear_half[1]),
    .clear_half_sel (clear_half_sel[1])
  );

  nw_cand_zone #(.NCAND(NCAND)) u_zone2 (
    .clk            (track_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .list_load      (list_load[2]),
    .next_bin       (next_bin),
    .next_count     (next_count),
    .retarget       (c5_token),
    .clear          (state_clear),
    .cand_bin       (cand_bin[2]),
    .cand_count     (cand_count[2]),
    .slot_en        (slot_en[2]),
    .slot_base      (slot_base[2]),
    .clear_slot     (clear_slot[2]),
    .clear_half     (clear_half[2]),
    .clear_half_sel (clear_half_sel[2])
  );

  nw_cand_zone #(.NCAND(NCAND)) u_zone3 (
    .clk            (track_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .list_load      (list_load[3]),
    .next_bin       (next_bin),
    .next_count     (next_count),
    .retarget       (c5_token),
    .clear          (state_clear),
    .cand_bin       (cand_bin[3]),
    .cand_count     (cand_count[3]),
    .slot_en        (slot_en[3]),
    .slot_base      (slot_base[3]),
    .clear_slot     (clear_slot[3]),
    .clear_half     (clear_half[3]),
    .clear_half_sel (clear_half_sel[3])
  );

  // STATUS
  assign landed = c5_valid;
  assign idle = !c2_valid && !token_in_flight && !coarse_updating;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      c2_held_behind_token: assert (!(c2_issue && token_in_flight));
      one_token_in_flight: assert (!(c3_token && c4_token) && !(c3_token && c5_token) && !(c4_token && c5_token));
      list_load_own_zone: assert (state_clear || ((list_load & ~({3'b000, c5_valid} << c5_zsel)) == 4'b0000));
      one_list_load: assert (state_clear || $onehot0(list_load));
    end
  end

endmodule
