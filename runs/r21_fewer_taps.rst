r21: fewer tap buffers, the second attempt at the cell goal
===========================================================

Run r20 added 442 cells to release 1.2, 130 more than the 312 that the release 1.2 goal of 66,000 placed cells leaves. Its 71 tap buffers were the one group that the stage itself chose, so r21 tapped an existing net only where its driver had less than 0.5 ns of setup slack or where the grafted loads would lift it over eight, with buf_1 in place of buf_2. Everything else was r20's: the same graft, the same start database and parasitics, six threads. The stage ran from a copy of ``flow/eco_saturation.tcl`` at commit 06c408e, as the variant ``sat_a2``, and sign-off ran ``--only frozen,placement,parasitics,slack,power,goals``.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - tap buffers
     - 71 (buf_2)
     - 17 (buf_1)
   * - buffers inserted by repair_design
     - 17
     - 17
   * - cells_added
     - 412
     - 358
   * - placed cells (goal at most 66,000)
     - 66,130
     - 66,078
   * - cell area, um2 (goal at most 1,090,000)
     - 1,094,475
     - 1,093,900
   * - setup WNS, slow (ns)
     - +0.250
     - -0.152
   * - hold WNS, fast (ns)
     - +0.076
     - +0.075
   * - nets rerouted
     - 1,530
     - 1,434

::

   FAIL  slack        38 of 39 items passed, 222 s
         fail setup/func/slow_1p08V_125C: -0.152 ns (at least 0), cfg_araddr[2] to u_cfg_regs/cfg_rdata[8]$_SDFFE_PN0P_/D;
         1 of 17271 endpoints miss, by 0.152 ns in all

The stage's own timing had shown +0.372 ns after repair. The net behind the input buffer of ``cfg_araddr[2]`` kept release 1.2's extracted parasitics while it gained the term logic across the spine, so repair never saw its new wire. In r20 a tap had put that wire on a net of its own, which repair estimated and buffered, and the same path had +0.46 ns. The stage therefore taps far loads again (run r22).

The cell goal stays missed by 78 cells even with 17 taps, and the area goal by 3,900 um2. Two of the three recorded attempts are now made. A third would have to take cells out of the copied cones themselves (246 in r20), for example by synthesizing the cones again on their own for area, and it still could not bring the 38 scan flops' 2,413 um2 under the 1,650 um2 left by release 1.2.
