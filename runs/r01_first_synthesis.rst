r01: first synthesis and placement, NCAND = 4
=============================================

The first full synthesis of the RTL at NCAND = 4 (commit 0a1a216), taken through floorplan, scan replacement and placement at 120 MHz. Its purpose was the cell count from which NCAND is chosen, and a first look at placed timing.

::

   70858 1.95E+06 narwhal_hst
   1708 1.98E+04   nw_cand_zone (each of 16)
   2444 4.01E+04   nw_fine_update (each of 4)
    847 1.61E+04   nw_coarse_update (each of 4)
   Chip area for top module '\narwhal_hst': 1946879.244800
     of which used for sequential elements: 416208.844800 (21.38%)
   Outline: macros 987667 um2, cells 959264 um2, scan growth 123321 um2 over 8496 flops
   Outline: core 2360.16 x 1685.88 um, 52.03% utilization

After placement::

   STAT cells 78479 flops 8496 buffers 8298 cell_area 1121199 macro_area 987667 core 2360.16x1685.88 util 53.00%
   u_readout/dsp_data[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.74    7.63    0.11 (MET)

Diagnosis
---------

The planned 30,000 cells assumed about 6,700 flops and small trackers. The IHP cells are fine-grained, and the RTL has 8,496 flops (16-entry lane FIFOs, 256 fine valid bits per bank, 32-bit counters). The 16 zone trackers alone are 27,300 cells. One step of NCAND is worth about 4,500 cells in all, so even NCAND = 3 stays near 66,000 synthesized cells. The sign-off limit on the synthesized size (1.5 times the planned 60,000 cells) is met at any NCAND.

Fix
---

NCAND = 3, the legal value nearest the planned count (run r02). The worst placed path, the readout's beat multiplexer, met timing with 0.11 ns to spare.

.. image:: r01_place.png
   :width: 600
