// Candidate insert shared by the four zone trackers of one bank
module nw_cand_insert #(
  parameter int NCAND = 4
) (
  input  logic                        insert,
  input  logic [1:0]                  insert_zone,
  input  logic [7:0]                  insert_bin,
  input  logic [15:0]                 insert_count,
  input  logic                        clear,
  input  logic [3:0]                  mask_en,
  input  logic [3:0][7:0]             mask_low,
  input  logic [3:0][7:0]             mask_high,
  input  logic [3:0][NCAND-1:0][7:0]  cand_bin,
  input  logic [3:0][NCAND-1:0][15:0] cand_count,
  output logic [NCAND-1:0][7:0]       next_bin,
  output logic [NCAND-1:0][15:0]      next_count,
  output logic [3:0]                  list_load
);

  // ZONE SELECT
  logic [NCAND-1:0][7:0]  old_bin;
  logic [NCAND-1:0][15:0] old_count;

  assign old_bin = cand_bin[insert_zone];
  assign old_count = cand_count[insert_zone];

  // MASK CHECK
  logic masked;
  logic accept;

  assign masked = mask_en[insert_zone] && (insert_bin >= mask_low[insert_zone]) && (insert_bin <= mask_high[insert_zone]);
  assign accept = !masked;

  // INSERT POSITION
  // The rank key is the count, then the lower bin. The list is sorted by key, so the ranks that
  // stay above the new entry form a prefix.
  logic [NCAND-1:0] holds_bin;
  logic [NCAND-1:0] stays_above;
  logic [NCAND-1:0] left_above;     // the bin's old place is above this rank
  logic [NCAND-1:0] takes_new;
  logic [NCAND-1:0] shifts_down;

  always_comb begin
    for (int k = 0; k < NCAND; k++) begin
      holds_bin[k] = (old_count[k] != 16'd0) && (old_bin[k] == insert_bin);
      stays_above[k] = {old_count[k], ~old_bin[k]} > {insert_count, ~insert_bin};
    end
  end

  always_comb begin
    left_above[0] = 1'b0;
    takes_new[0] = accept && !stays_above[0];
    shifts_down[0] = 1'b0;
    for (int k = 1; k < NCAND; k++) begin
      left_above[k] = left_above[k-1] || holds_bin[k-1];
      takes_new[k] = accept && !stays_above[k] && stays_above[k-1];
      shifts_down[k] = accept && !stays_above[k] && !stays_above[k-1] && !left_above[k];
    end
  end

  // NEXT LIST
  // A masked count moves no rank, so the selected list goes back unchanged.
  always_comb begin
    if (clear) begin
      next_bin[0] = 8'd0;
      next_count[0] = 16'd0;
    end
    else if (takes_new[0]) begin
      next_bin[0] = insert_bin;
      next_count[0] = insert_count;
    end
    else begin
      next_bin[0] = old_bin[0];
      next_count[0] = old_count[0];
    end
    for (int k = 1; k < NCAND; k++) begin
      if (clear) begin
        next_bin[k] = 8'd0;
        next_count[k] = 16'd0;
      end
      else if (takes_new[k]) begin
        next_bin[k] = insert_bin;
        next_count[k] = insert_count;
      end
      else if (shifts_down[k]) begin
        next_bin[k] = old_bin[k-1];
        next_count[k] = old_count[k-1];
      end
      else begin
        next_bin[k] = old_bin[k];
        next_count[k] = old_count[k];
      end
    end
  end

  // LIST LOAD ENABLES
  always_comb begin
    for (int z = 0; z < 4; z++) begin
      list_load[z] = clear || (insert && (insert_zone == z[1:0]));
    end
  end

endmodule
