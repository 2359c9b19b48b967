// Candidate list registers, fine-window slots and their retarget for one zone
module nw_cand_zone #(
  parameter int NCAND = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   list_load,
  input  logic [NCAND-1:0][7:0]  next_bin,
  input  logic [NCAND-1:0][15:0] next_count,
  input  logic                   retarget,
  input  logic                   clear,
  output logic [NCAND-1:0][7:0]  cand_bin,
  output logic [NCAND-1:0][15:0] cand_count,
  output logic [1:0]             slot_en,
  output logic [1:0][7:0]        slot_base,
  output logic [1:0]             clear_slot,
  output logic [1:0]             clear_half,
  output logic [1:0]             clear_half_sel
);

  // bins differ by at most one, compared in nine bits
  function automatic logic within_one(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] wide_a;
    logic [8:0] wide_b;
    wide_a = {1'b0, a};
    wide_b = {1'b0, b};
    return (wide_a == wide_b) || (wide_a + 9'd1 == wide_b) || (wide_b + 9'd1 == wide_a);
  endfunction

  // CLOCK GATES
  logic list_clk;
  logic slot_clk;
  logic slot_load;

  assign slot_load = retarget || clear;

  nw_clock_gate u_list_gate (
    .clk     (clk),
    .enable  (list_load),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  nw_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_load),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  // LIST REGISTERS
  // The bank's insert unit drives the next list, also an empty one in a clear, and this zone's list
  // clock runs only in the cycles that load it.
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_bin <= '0;
      cand_count <= '0;
    end
    else begin
      cand_bin <= next_bin;
      cand_count <= next_count;
    end
  end

  // TARGETS
  // Every candidate is compared with the first target and with both slot bases at once, so that
  // no comparison is left to do after the second target has been chosen.
  logic [NCAND-1:0]      present;
  logic [NCAND-1:0][7:0] capped_bin;
  logic [NCAND-1:0]      far_from_first;
  logic [NCAND-1:0]      near_slot0;
  logic [NCAND-1:0]      near_slot1;
  logic [NCAND-1:0]      second_pick;      // best qualifying rank, one-hot
  logic                  second_found;
  logic                  first_valid;
  logic [7:0]            first_target;
  logic                  second_valid;
  logic [7:0]            second_target;

  always_comb begin
    for (int k = 0; k < NCAND; k++) begin
      present[k] = cand_count[k] != 16'd0;
      capped_bin[k] = (cand_bin[k] == 8'd255) ? 8'd254 : cand_bin[k];
    end
    far_from_first[0] = 1'b0;
    for (int k = 1; k < NCAND; k++) begin
      far_from_first[k] = !within_one(capped_bin[k], capped_bin[0]);
    end
    for (int k = 0; k < NCAND; k++) begin
      near_slot0[k] = slot_en[0] && within_one(capped_bin[k], slot_base[0]);
      near_slot1[k] = slot_en[1] && within_one(capped_bin[k], slot_base[1]);
    end
  end

  always_comb begin
    second_pick[0] = 1'b0;
    second_found = 1'b0;
    for (int k = 1; k < NCAND; k++) begin
      second_pick[k] = present[k] && far_from_first[k] && !second_found;
      second_found = second_found || second_pick[k];
    end
  end

  always_comb begin
    second_target = 8'd0;
    for (int k = 1; k < NCAND; k++) begin
      second_target = second_target | (second_pick[k] ? capped_bin[k] : 8'd0);
    end
  end

  assign first_valid = present[0];
  assign first_target = capped_bin[0];
  assign second_valid = second_found;

  // SLOT ASSIGNMENT
  // With the first target unassigned, both slots remain for the second one and slot 0 is tried first.
  logic       first_near0;
  logic       first_near1;
  logic       second_near0;
  logic       second_near1;
  logic [1:0] first_kept;
  logic [1:0] second_kept;
  logic [1:0] kept;
  logic       first_free;
  logic       second_free;
  logic [1:0] first_placed;
  logic [1:0] second_placed;

  assign first_near0 = first_valid && near_slot0[0];
  assign first_near1 = first_valid && near_slot1[0];
  assign first_kept[0] = first_near0;
  assign first_kept[1] = first_near1 && !first_near0;

  always_comb begin
    second_near0 = 1'b0;
    second_near1 = 1'b0;
    for (int k = 1; k < NCAND; k++) begin
      second_near0 = second_near0 || (second_pick[k] && near_slot0[k]);
      second_near1 = second_near1 || (second_pick[k] && near_slot1[k]);
    end
  end

  assign second_kept[0] = second_near0 && !first_kept[0];
  assign second_kept[1] = second_near1 && !first_kept[1] && !second_kept[0];

  assign kept = first_kept | second_kept;

  assign first_free = first_valid && (first_kept == 2'b00);
  assign second_free = second_valid && (second_kept == 2'b00);
  assign first_placed[0] = first_free && !kept[0];
  assign first_placed[1] = first_free && kept[0] && !kept[1];
  assign second_placed[0] = second_free && !kept[0] && !first_placed[0];
  assign second_placed[1] = second_free && !kept[1] && !first_placed[1] && !second_placed[0];

  // NEXT SLOTS
  logic [1:0]      next_slot_en;
  logic [1:0][7:0] next_slot_base;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_slot_en[s] = kept[s] || first_placed[s] || second_placed[s];
      if (first_kept[s] || first_placed[s]) begin
        next_slot_base[s] = first_target;
      end
      else if (second_kept[s] || second_placed[s]) begin
        next_slot_base[s] = second_target;
      end
      else begin
        next_slot_base[s] = 8'd255;
      end
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_en <= 2'b00;
      slot_base <= {8'd255, 8'd255};
    end
    else if (clear) begin
      slot_en <= 2'b00;
      slot_base <= {8'd255, 8'd255};
    end
    else begin
      slot_en <= next_slot_en;
      slot_base <= next_slot_base;
    end
  end

  // VALID-BIT CLEARS
  // A kept slot moves by one bin at most, so a change of bit 0 means a slide. The departing bin
  // has the parity of the lower of the two bases, and the lower one is even exactly when both
  // bases share bits 7:1.
  assign clear_slot[0] = retarget && !kept[0];
  assign clear_slot[1] = retarget && !kept[1];
  assign clear_half[0] = retarget && kept[0] && (next_slot_base[0][0] != slot_base[0][0]);
  assign clear_half[1] = retarget && kept[1] && (next_slot_base[1][0] != slot_base[1][0]);
  assign clear_half_sel[0] = (next_slot_base[0][7:1] != slot_base[0][7:1]);
  assign clear_half_sel[1] = (next_slot_base[1][7:1] != slot_base[1][7:1]);

endmodule
