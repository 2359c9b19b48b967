// One bank's share of the readout's beat select: stage 2 of the beat pipeline for the record bits
// that come from that bank.
//
// The readout's record strings interleave the banks (zone z belongs to bank z % 4), so a beat mixes
// bits from up to four banks. This slice takes the select registers of stage 2 and the select of its
// own bank's bits, and gives the OR of the selected bits, zero where the bank has none. The readout ORs
// the four slices and the header into stage 3. Each slice's select registers and gates sit with the
// bank's data, so that only 64 bits a bank cross to the readout.
module nw_beat_slice #(
  parameter int NCAND = 4,
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          s1_valid,
  input  logic [1:0]                    s1_phase,
  input  logic [8:0]                    s1_index,

  input  logic [3:0][NCAND-1:0][7:0]    cand_bin,        // this bank's zones [zsel][rank]
  input  logic [3:0][NCAND-1:0][15:0]   cand_count,
  input  logic [3:0][1:0][7:0]          slot_base,       // [zsel][slot]
  input  logic [63:0]                   fine_rd_data,

  output logic [63:0]                   beat_part
);
  localparam int CAND_BEATS = 6 * NCAND;
  localparam int CAND_BITS = 16 * NCAND * 24;

  localparam logic [1:0] PHASE_CAND = 2'd1;
  localparam logic [1:0] PHASE_BASE = 2'd2;
  localparam logic [1:0] PHASE_FINE = 2'd3;

  logic [CAND_BEATS-1:0] s2_cand;
  logic [3:0]            s2_base;
  logic                  s2_fine;

  logic [CAND_BITS-1:0] cand_string;
  logic [255:0]         base_string;

  // RECORD STRINGS
  // The readout's layout, with the other banks' zones at zero.
  for (genvar z = 0; z < 16; z++) begin : g_zone
    if (z % 4 == BANK) begin : g_own
      for (genvar r = 0; r < NCAND; r++) begin : g_rank
        assign cand_string[(z * NCAND + r) * 24 +: 24] = {cand_count[z / 4][r], cand_bin[z / 4][r]};
      end
      assign base_string[z * 16 +: 16] = {slot_base[z / 4][1], slot_base[z / 4][0]};
    end else begin : g_other
      assign cand_string[z * NCAND * 24 +: NCAND * 24] = '0;
      assign base_string[z * 16 +: 16] = 16'd0;
    end
  end

  // STAGE 2 SELECTS
  // The selects are zero between beats, so the select gates and stage 3 stay quiet while the banks count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_cand <= '0;
      s2_base <= 4'd0;
      s2_fine <= 1'b0;
    end else begin
      s2_cand <= s1_valid && s1_phase == PHASE_CAND ? CAND_BEATS'(1) << s1_index : '0;
      s2_base <= s1_valid && s1_phase == PHASE_BASE ? 4'b0001 << s1_index[1:0] : 4'b0000;
      s2_fine <= s1_valid && s1_phase == PHASE_FINE && s1_index[8:7] == 2'(BANK);
    end
  end

  always_comb begin
    beat_part = s2_fine ? fine_rd_data : 64'd0;
    for (int j = 0; j < CAND_BEATS; j++) begin
      beat_part = beat_part | (s2_cand[j] ? cand_string[64 * j +: 64] : 64'd0);
    end
    for (int b = 0; b < 4; b++) begin
      beat_part = beat_part | (s2_base[b] ? base_string[64 * b +: 64] : 64'd0);
    end
  end

endmodule
