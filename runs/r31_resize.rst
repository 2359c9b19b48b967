r31: four resizes in release 1.4's ECO stage mend the setup miss of r30
=======================================================================

Release 1.4's layout rebuilt on release 1.3's layout with the SRAM diodes missed setup at the slow corner by 4.7 ps on one endpoint of bank 2's count loop, ``u_bank2/u_coarse/forward_c7`` to ``c5_data[24]`` (run r30). This run finds why, resizes one cell on each of the worst ``clk_core`` paths inside release 1.4's ECO stage, rebuilds that stage and judges it.

Cause
-----

Static timing of both layouts of r30 on sign-off's slow parasitics (OpenROAD, the slow Liberty, ``constraints/func.sdc``), path by path to ``c5_data[24]``: on release 1.3's layout with the diodes the endpoint has +0.0516 ns, on release 1.4's layout built on it -0.0047 ns. The cells and the clock are the same in both. The data arrives 56 ps later, almost all of it on two nets that release 1.4's stage routed again: the output of ``_0859_`` (``sg13g2_nand3_1``) went from 45.8 to 48.6 fF (0.754 to 0.787 ns) and the output of ``_0819_`` from 19.4 to 19.9 fF. The stage routes globally again before its incremental route, and its detailed routing then moves nets beside the ones it touches (144 nets rerouted in this run, 161 in r29), so every change of its start database moves such nets.

On r30's release 1.4 layout, two more ``clk_core`` endpoints were within 10 ps: ``u_cfg_regs/zone_saturated[0]`` at +0.0049 ns and ``u_bank1/u_zone2/cand_count[33]`` at +0.0088 ns.

Change
------

``scripts/resize_probe.tcl`` takes the worst path of a path group on a routed layout and its sign-off parasitics, tries each cell on it at the next drive strength where that fits at the same origin in room that only fill holds, keeps the one that lifts the group's worst slack most, and repeats. It times each try on the old wires. On r30's release 1.4 layout it chose, in four rounds::

   ROUND 0: worst u_bank2/u_coarse/c5_data[24]$_DFF_PN0_/D -0.0047 ns
   ROUND 1: worst u_cfg_regs/zone_saturated[0]$_SDFFE_PP0P_/D 0.0049 ns
   ROUND 2: worst u_bank1/u_zone2/cand_count[33]$_DFF_PN0_/D 0.0088 ns
   ROUND 3: worst u_cfg_regs/zone_saturated[0]$_SDFFE_PP0P_/D 0.0688 ns
   ROUND 4: worst u_bank2/u_coarse/c5_data[24]$_DFF_PN0_/D 0.1286 ns
   RESIZE u_bank2/u_coarse/place22549 sg13g2_buf_1 sg13g2_buf_2
   RESIZE u_frame_ctrl/_194_ sg13g2_inv_1 sg13g2_inv_2
   RESIZE u_bank1/u_insert/_1475_ sg13g2_inv_1 sg13g2_inv_2
   RESIZE u_frame_ctrl/wire26212 sg13g2_buf_1 sg13g2_buf_2

``flow/eco_readback.tcl`` now makes these four resizes after its gates are placed and before it locks the start cells for legalization. Each cell keeps its origin, the stage stops if the larger cell overlaps another, and the nets of each resized cell are routed again with the gates' nets. The frozen placement of release 1.4 allows a resize in place; no cell is added for it.

Run
---

``make readback NUM_CORES=6`` from commit fce7eb4 (21:24 to 22:13 UTC, beside a clean clone's flow) rebuilt release 1.4's stage on release 1.3's layout with the diodes from r30, which stayed as it was:

::

   ECO start, slow corner: setup 0.005 ns, hold 0.265 ns
   ECO readback: u_bank2/u_coarse/place22549 resized from sg13g2_buf_1 to sg13g2_buf_2
   ECO readback: u_frame_ctrl/_194_ resized from sg13g2_inv_1 to sg13g2_inv_2
   ECO readback: u_bank1/u_insert/_1475_ resized from sg13g2_inv_1 to sg13g2_inv_2
   ECO readback: u_frame_ctrl/wire26212 resized from sg13g2_buf_1 to sg13g2_buf_2
   ECO with the gates, slow corner: setup 0.104 ns, hold 0.265 ns
   ECO readback: 17 nets changed or new
   [INFO GRT-0015] Inserted 9 diodes.

Detailed routing ended with no violation, and the antenna round added nine diodes, as in r28 and r30.

.. image:: r31_resize_bank2.png
   :alt: a 24 x 14 um window of the GDS around bank 2's place22549, now sg13g2_buf_2 at (1662.72, 1383.48) um, in the middle row

The picture is drawn by ``scripts/layout_zoom.py`` from this run's GDS.

Sign-off
--------

``signoff run signoff/narwhal_hst_readback.toml -j 7 -v`` (out ``build/signoff/r31_readback``) first ran before the views were built and failed only ``rebuilt``, for want of ``build/views``: ``SIGNOFF FAIL narwhal_hst-readback (not signed off): 32 passed; failed: rebuilt; not applicable: levels``. ``make views-build`` then built the views (at two threads, and again at six: the same LEF, Liberty and offsets), ``make views-refresh`` copied them into ``views/``, and the second run, from commit a9e9353, gave:

::

   PASS  slack        39 of 39 items passed, 330 s
   PASS  frozen       6 of 6 items passed, 384 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 95 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS narwhal_hst-readback: 33 passed; not applicable: levels

``runs/signoff.csv`` keeps the figures recorded from r28. This run's lie within the record check's tolerances (setup +0.15179 ns against +0.005084 ns recorded, within 0.167 ns), so the file was not written again.

Figures of that run, against release 1.4 (r29):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r29)
     - r30
     - r31
   * - setup WNS, slow (ns)
     - +0.004913
     - -0.004719
     - +0.15179 (``forward_c7`` to ``c5_data[24]``)
   * - hold WNS (ns)
     - +0.059797
     - +0.059846
     - +0.059803 (fast, shift mode; +0.059821 in func)
   * - placed cells (goal at most 66,000)
     - 65,997
     - not counted
     - 65,999
   * - cell area (goal at most 1,090,000 um2)
     - 1,088,892
     - not counted
     - 1.0889e+06
   * - cells added (goal at most 20) / resized / rerouted nets
     - 4 / 0 / 161
     - not counted
     - 4 / 4 / 144
   * - power (typical, sustained)
     - 86.80 mW
     - not counted
     - 86.795 mW

``scripts/clock_check.tcl`` on the run's slow parasitics: insertion delay 2.081 / 1.804 / 1.822 ns (``clk_core`` / ``clk_cfg`` / ``clk_tdc``), skew with offsets 0.582 / 0.136 / 0.200 ns, port registers within 0.062 / 0.056 / 0.030 ns, SRAM clock pins at -0.354 ns mean (worst 10 ps off the plan), tracker registers at +0.154 ns mean (worst 74 ps off), 715 hold buffers (1.07% of cell area), 53.9% of the core utilized.

``make antenna-strict-readback`` on the GDS: ``STRICT ANTENNA CHECK PASSED: readback, 8 gates flagged, none over 220``, the same gates and ratios as r30 (bank 2's ``A_ADDR[4]`` 209.1, bank 0's fine ``B_DIN[17]`` and ``B_DIN[18]`` 201.6 and 200.9, a standard-cell gate 200.6 on Metal4).

``make own-checks SIGNOFF_OUT=build/signoff/r31_readback NUM_CORES=4`` then passed on this layout and release 1.3's layout from r30 (00:40 to 01:21 UTC): the four-state check and its self-test, the GDS extent check and its bad input, the scan shift simulation of sign-off's final netlist (eight chains of 1,037 or 1,041 flops), the clock check, the LEF, Liberty and hand-off SDC checks with their bad inputs, and the strict antenna check on both layouts (8 gates flagged on each, none over 220) and on its bad input.

CI passed all 13 steps on a fresh clone of commit fce7eb4 with an empty HOME in 21 minutes 47 seconds, beside this run's flow.

Not done
--------

- Release 1.3's layout is unchanged from r30, whose sign-off passed with its worst setup at +0.005178 ns on ``zone_saturated[0]``. The four resizes are in release 1.4's stage only.
- No release holds the change yet. On this machine a clean checkout's ``make signoff`` runs the flow from synthesis through four stages (about six and a half hours) before sign-off and the own checks (about one and a half hours).
- A clean clone of commit 7fe3f0d ran ``make sat NUM_CORES=6`` beside this run, with an empty build folder: release 1.2's base (21:07 to 23:20 UTC), its ECO round (to 00:29) and release 1.3's stage with the diodes (to 02:29). Its final databases of the three equal, byte for byte, the ones that this run's stage started from (and KLayout's ``strmcmp`` finds the two GDS files of release 1.3's stage equal). The commits since 7fe3f0d change none of those stages' inputs.
