r17: tracker offset after legalization, and two area trials
============================================================

Run r17 rebuilt commit 3190eff from synthesis to the tree at 6 threads, with one change to ``flow/cts.tcl``, and was judged at the tree. Global routing ran after it, but its figures were not read before the session ended.

Cause and fix
-------------

On the first pass of the tree the regions reached a mean near their target of 2.055 ns, but after legalization the base registers of ``clk_core`` read 1.994 ns. No later step corrects the base, since the scheduled groups are only ever delayed, so the trackers came out late and the SRAM pins short::

   Tree SRAM clock pins 16  offset -0.309 ns, scheduled -0.350
   Tree u_bank0/u_track_gate/u_cell registers 360  offset 0.188 ns, scheduled 0.150
   Tree u_bank1/u_track_gate/u_cell registers 360  offset 0.214 ns, scheduled 0.150

The new step legalizes, measures the base, and raises every region to the base mean that puts the trackers' mean on its offset (or the SRAM pins' mean on theirs where that asks for more), twice::

   Base pass 1: mean 1.994 ns, target 2.041 ns
   Base pass 2: mean 2.044 ns, target 2.041 ns
   Tree SRAM clock pins 16  offset -0.359 ns, scheduled -0.350
   Tree u_bank0/u_track_gate/u_cell registers 360  offset 0.138 ns, scheduled 0.150
   Tree u_bank1/u_track_gate/u_cell registers 360  offset 0.163 ns, scheduled 0.150
   Tree u_bank2/u_track_gate/u_cell registers 360  offset 0.130 ns, scheduled 0.150
   Worst slack at the slow corner after the tree: setup 0.279 ns, hold 0.301 ns

Area trials on the same databases
---------------------------------

- ``repair_timing -recover_power 100`` on the tree's database (placement estimates) took the cell area from 1,110,052 to 1,099,737 um2, and the setup slack from +0.289 to +0.145 ns, under the repair margin of 0.3 ns. ORFS's own power recovery at global routing stops with two corners loaded (``[ERROR STA-0103] -scene keyword required with multi-scene analysis``, from its ``report_power``).
- The long-wire repair with buf_8 and buf_16 barred chose buf_4 repeaters: 1,836 buf_8 and 426 buf_4 became 740 and 1,522, about 9,900 um2 less, with the same worst slack after the placement repair (-1.93 ns, ideal clocks).

Neither is in the flow yet. Together they are about 20,000 um2, close to the 22,700 um2 that r14 missed the area goal by at global routing.

Not run or not checked
----------------------

- The clock check, global routing figures, detailed routing, the ECO, sign-off and power were not read or run on r17.
