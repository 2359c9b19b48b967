r09: wire estimates fitted to sign-off's extraction, whole readout in the east strip
=====================================================================================

The fourth closure run, built with 8 threads from the floorplan of r08 (same synthesis, RTL unchanged) at commit 17e8665. It was stopped in global routing, which did not converge.

.. image:: r09_place.png
   :alt: r09 after the clock tree, cells coloured by unit

The fit
-------

r08 showed that every repair before routing worked on wires lighter than sign-off's. ``scripts/wire_rc_fit.py`` (``make wire-rc-fit``) fits, by least squares over the 78,391 routed signal nets of r08's base, sign-off's typical extraction of each net to its per-layer wire length and via count, and compares each net's extraction with its Steiner length on the platform's placement estimate. Its output, typical corner::

   layer       length um   C fF/um  platform  R ohm/um
   Metal1          52875    0.1126    0.0000    0.6918
   Metal2        1067354    0.1250    0.1691    0.4292
   Metal3        1662428    0.1594    0.1828    0.4370
   Metal4        1144182    0.1810    0.1665    0.4379
   Metal5        1445016    0.2043    0.0857    0.4405
   capacitance sum: extracted 964.8 pF, fitted 982.8 pF
     Steiner 0-50 um: 51309 nets, extracted per Steiner um C 0.1695 fF R 7.3504 ohm (platform 0.1731 fF, 2.0726 ohm)
     Steiner 50-150 um: 9632 nets, extracted per Steiner um C 0.1746 fF R 3.6364 ohm (platform 0.1731 fF, 2.0726 ohm)
     Steiner 150-400 um: 5328 nets, extracted per Steiner um C 0.2031 fF R 1.8843 ohm (platform 0.1731 fF, 2.0726 ohm)
     Steiner 400-1000 um: 1748 nets, extracted per Steiner um C 0.2701 fF R 1.5950 ohm (platform 0.1731 fF, 2.0726 ohm)

The platform gives Metal5 less than half the capacitance that the extraction finds, and global routing puts the long nets on Metal4 and Metal5, which is why long nets read 1.45 to 2 times short in r08. ``flow/parasitics.tcl`` (the flow's ``LAYER_PARASITICS_FILE``) now holds the fitted layer values and, for placement, the extraction per Steiner micron of nets from 150 um up, with the capacitance times 1.12 as sign-off's slow corner takes it. Clock wires, Metal1 and the vias keep the platform's values. Short nets are now estimated about 50% heavy at placement; after global routing the per-layer values hold for them too.

Readout placement
-----------------

Every readout cell west of the east strip moved into it before the first repair: 2,097 from the spine and 1,399 from the bank channels. Timed with the fitted values, the readout's stage-3 register had +1.51 ns of setup slack on the r09 placement, where r08's placement read -1.23 ns with the same values (``report_checks -to u_readout/s3_data*/D``). The repeaters for nets over 500 um went into 3,480 nets (1,986 buffers in r08).

After the tree (placement estimates) setup was -0.589 ns on 5 endpoints, from bank 3's zone-0 candidate registers to the fine pipeline's pending-clear registers, a 25-level path that loses the tracker offset; hold was +0.116 ns. The tracker trees came out at +0.178 to +0.221 ns against +0.15, the SRAM pins at -0.322 ns against -0.35.

Global routing
--------------

Global routing did not converge. The congestion reports of its extra iterations gave::

   iteration   congested gcells   overflow
   5           8,370              27,538
   10          7,942              25,577
   15          8,402              24,014
   20          8,591              24,833

The congested gcells lie at x = 1,500 to 2,250 um and y = 400 to 1,000 um, that is in bank 3's channel, the east column's middle and the east strip; their nets are readout nets, the candidate counts and fine data of banks 2 and 3, and their repeaters. With the whole select tree in the east strip, every source bit of the record (1,152 candidate bits, 256 base bits and 256 fine bits) crosses to the strip before any reduction, where r08's split tree reduced part of them in the spine. The run was stopped at extra iteration 21 of 30.

What it decided
---------------

- The fitted estimates stay: they make the repair before routing see the loads that sign-off sees.
- Moving the whole select tree to the east strip does not route. r09b keeps the fitted estimates with r08's readout placement (only channel cells move); r10 splits stage 2 of the beat pipeline by bank in the RTL, so that each bank's select gates can sit with its data and only 64 bits a bank cross the die.
