# LONG WIRES
# Nets longer than 500 um get repeaters right after placement. Estimates before routing read the long
# readout and crossbar nets about a quarter short of the extraction (0.43 pF against 0.59 pF on r06),
# so repair by slew and capacitance alone left them to the ECO. A 500 um segment is about 90 fF and
# 1 kOhm of estimated wire, well inside the limits that sign-off reads at the slow corner.
# The repeaters are buf_4 or smaller. Given buf_8 and buf_16, the repair chose 1,836 buf_8 for segments
# that a buf_4 drives with the same worst slack after placement repair, about 9,900 um2 more (r17).
set_dont_use {sg13g2_buf_8 sg13g2_buf_16}
repair_design -max_wire_length 500 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
unset_dont_use {sg13g2_buf_8 sg13g2_buf_16}
