// Terms that the saturation report adds to registers of release 1.2, grafted onto their data pins.
module saturation_terms (
  input  logic [9:0]  ar_word,               // cfg_araddr[11:2]
  input  logic        arvalid,
  input  logic        arready,
  input  logic [15:0] saturated,
  input  logic        irq_status_saturated,
  input  logic        irq_enable_saturated,
  input  logic [15:0] rdata_next_old,
  input  logic        irq_next_old,
  output logic [15:0] rdata_next,
  output logic        irq_next
);

  logic fire;
  logic read_id;
  logic read_irq_status;
  logic read_irq_enable;
  logic read_saturated;

  // READ DATA
  // Release 1.2 reads zero at 0x0AC and above bit 4 of the interrupt registers, and 0x01 in ID[7:0],
  // so each new field is an OR term on the old next value, and ID bit 0 is masked.
  assign fire = arvalid && arready;
  assign read_id = fire && ar_word == 10'h000;
  assign read_irq_status = fire && ar_word == 10'h003;
  assign read_irq_enable = fire && ar_word == 10'h004;
  assign read_saturated = fire && ar_word == 10'h02B;

  always_comb begin
    rdata_next = rdata_next_old | (read_saturated ? saturated : 16'd0);
    rdata_next[0] = rdata_next[0] && !read_id;
    rdata_next[1] = rdata_next[1] || read_id;
    rdata_next[5] = rdata_next[5] || (read_irq_status && irq_status_saturated) || (read_irq_enable && irq_enable_saturated);
  end

  // INTERRUPT
  assign irq_next = irq_next_old || (irq_status_saturated && irq_enable_saturated);

endmodule
