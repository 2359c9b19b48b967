r18: buf_4 repeaters, power recovery and a tree balanced on realistic clock wires
=================================================================================

Run r18 is the second attempt at release 1.2's area goal, after r14. It adds the two trials of r17 to the flow and fixes the tracker offset that r14 and the first pass of this run lost on the global route's wires. Both passes were built at 6 threads from synthesis: r18a at commit bd8e65b and r18b at commit 27a12bd, from the tree on.

Changes
-------

- ``flow/long_wires.tcl`` bars buf_8 and buf_16 while it places the long-wire repeaters, so that buf_4 and smaller cells drive the 500 um segments (1,522 buf_4 and 740 buf_8 after placement, against 426 and 1,836).
- Power recovery (``repair_timing -recover_power 100``) runs after the global route's repair, through ``flow/route_adjust.tcl``, since ORFS's own recovery stops on its report_power with two corners loaded. It resized 2,751 cells on r18a and 2,726 on r18b, each time 0.5% of the design area with the macros, and took the worst setup slack on the global route's wires from +0.613 to +0.307 ns (r18a) and from +0.347 to +0.174 ns (r18b). It does not keep the repair margin of 0.3 ns, so the routed slack and the ECO decide whether it stays.
- The tree step in ``flow/cts.tcl`` estimates clock wires with Metal4's fitted values instead of the platform's clock values (the last change, r18b).

Cause of the late trackers
--------------------------

On r18a the clock check passed on the tree's own estimate and failed on the global route's wires::

   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.134 mean, worst deviation 0.101 ns
   FAIL  skew       clk_core 0.832 ns with offsets, limit 0.8
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.187 mean, worst deviation 0.241 ns

The trackers did not get later. The base got earlier: its mean fell from 2.058 ns on the tree to 1.953 ns on the global route, while the path to the worst slot register moved by 0.05 ns. The platform's clock wire values have 2.49 ohm/um, five times the 0.44 ohm/um that the fit to sign-off's extraction gives every routing layer, so the long trunk and region wires of the base read slow on the tree, and the tracker paths, made of gates and delay cells on short wires, did not. Bank by bank the error differed (bank 1 +0.11 ns, bank 3 -0.03 ns), because each bank's share of wire differs. Re-reading r18a's tree database with Metal4's fitted values for the clock wires gave the global route's offsets within 0.04 ns in every bank (0.192, 0.274, 0.160 and 0.070 ns against 0.196, 0.311, 0.173 and 0.069 ns), so the tree step now balances on those values.

Results at global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r12, signed off)
     - r14
     - r18a
     - r18b
   * - cells
     - 79,062
     - 65,914
     - 65,880
     - 65,445
   * - cell area (um2)
     - 1,210,283
     - 1,112,710
     - 1,092,897
     - 1,085,730
   * - setup WNS, slow (ns)
     - +0.437
     - +0.48
     - +0.260
     - +0.169
   * - hold WNS, fast (ns)
     - +0.074
     - +0.12
     - +0.120
     - +0.115
   * - hold buffers
     - 537
     - 1,067
     - 1,062
     - 660
   * - tracker offset, mean and worst deviation (ns)
     - +0.154, 0.042
     - +0.244, 0.218
     - +0.187, 0.241
     - +0.171, 0.151
   * - SRAM offset, mean and worst deviation (ns)
     - -0.340, 0.024
     - -0.367, 0.020
     - -0.438, 0.091
     - -0.334, 0.019
   * - overflow
     - 0
     - 0
     - 0
     - 0

Release 1.1's column is its signed-off layout on sign-off's parasitics; the others are at global routing on the flow's estimates. r18b's one clock-check failure is the worst tracker pin, ``u_bank1/u_zone0/slot_base[13]``, 1 ps over the 0.150 ns limit on an estimate that read release 1.1's trackers 0.021 ns later than its routed tree. Detailed routing was started on r18b with that failure open.

.. image:: r18_grt.png
   :alt: layout of r18b at global routing, cells coloured by unit

Other trials
------------

- Flat synthesis (``SYNTH_HIERARCHICAL=0``) gave 95,446 cells and 2.21 mm2 with the macros, against 55,215 cells and 1.82 mm2 with the hierarchy kept, so it is no lever.
- The hold buffers of r18a fed 284 scan inputs directly and most of the rest drove further hold buffers in chains. The new clock estimate halved them without a change to the scan order.

Detailed routing of r18b
------------------------

Detailed routing took 37 minutes at 6 threads and ended with no violation. On the routed base, with the flow's own extraction, setup was +0.619 ns (slow) and hold +0.043 ns (fast), with 65,445 cells in 1,085,730 um2. The clock check on sign-off's slow parasitics of that base passed every item::

   PASS  skew       clk_core 0.601 ns with offsets, limit 0.8
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.366 mean, worst deviation 0.020 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.162 mean, worst deviation 0.081 ns, limit 0.150
   PASS  hold       660 hold buffers, 10778 um2 of 1085730 um2 standard cells (0.99%), limit 8%

The global route's estimate had read the worst tracker pin 0.070 ns later than this.

Sign-off's extraction for the ECO then failed::

   fail slow_1p08V_125C: 10 of 65607 loaded nets have no or partial parasitics (unrouted or open?): shared_tie_79, shared_tie_71, shared_tie_86, shared_tie_74, shared_tie_67 and 5 more

The nets were routed and their parasitic networks reach every pin. Reading the parasitics into OpenSTA warned ``pin shared_tie_68:16 not found``: each of these nets has the name of its tie cell, so a node of the net (``shared_tie_68:16``) reads as a pin of the instance. ``flow/tie_sharing.tcl`` now names the nets ``shared_tie_net_N``, and the flow was run again from placement.

ECO round 1 and sign-off
------------------------

With the nets renamed, the flow from placement repeated r18b's tree, global route and detailed route figure for figure. ECO round 1 upsized the drivers of 28 SRAM inputs whose slew read up to 0.904 ns against 0.595 ns on sign-off's parasitics, 33 resizes in all and most of them buf_1 to buf_2, mended 21 hold endpoints with a delay cell each and routed again without a violation. Its first pass named each delay cell's net like the cell, which gave 15 such pairs. Sign-off's extraction read 10 of those nets as partial, and Yosys refused the netlist (``Cannot add cell `\u_cfg_regs/hold_mend31228' because a signal with the same name was already created``), so gate simulation, equivalence, power and IR could not run. ``flow/eco.tcl`` now names the nets ``hold_mend_net``, and the ECO was run again (commit b2704ea).

Sign-off's whole run on that layout (``signoff run signoff/narwhal_hst.toml -j 8 --record``), with the own checks of ``make own-checks`` on its output:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r12)
     - r18 after ECO round 1
   * - placed cells (sign-off)
     - 79,062
     - 65,688
   * - cell area (sign-off, um2)
     - 1,210,283
     - 1,088,350
   * - power, typical corner, sustained workload (mW)
     - 112.3
     - 86.57
   * - setup WNS, slow (ns)
     - +0.437
     - +0.459
   * - hold WNS, fast (ns)
     - +0.074
     - +0.071
   * - worst SRAM input slew, slow (ns, limit 0.595)
     - 0.506
     - 0.540
   * - static IR drop, VSS and VDD
     - 0.105%, 0.093%
     - 0.101%, 0.157%
   * - tracker offset, mean and worst deviation (ns)
     - +0.154, 0.042
     - +0.155, 0.079
   * - SRAM offset, mean and worst deviation (ns)
     - -0.340, 0.024
     - -0.350, 0.006
   * - hold buffers and delay cells
     - 537 (0.72%)
     - 715 (1.07%)

The worst setup path runs from ``u_readout/outstanding[0]`` to the enable of bank 2's pipeline gate, and the worst hold endpoint is an address pin of bank 0's coarse SRAM (``A_ADDR[4]``). The clock check on sign-off's slow parasitics passed every item, as did the four-state check, the GDS extent check, the scan shift simulation of all eight chains on sign-off's final netlist, the LEF and Liberty checks and the hand-off constraint check.

.. image:: r18_eco.png
   :alt: layout of r18 after ECO round 1, cells coloured by unit

Not run or not checked
----------------------

- The sign-off run ended in ``SIGNOFF FAIL narwhal_hst (not signed off): 28 passed; failed: rebuilt, goals``. It started before the views were rebuilt, so ``rebuilt`` found no built LEF, and it read ``signoff/pending`` while the power goal's row was still there, so ``goals`` failed on that row (``nothing fails under the pending row narwhal_hst:goals:power_mw: remove the row``) with every goal met. After the views were refreshed and committed and the row was removed, ``rebuilt`` passed in a run of its own, and ``signoff run --only goals,power,placement,bench,size,design`` then passed every goal (``PASS  goals  8 of 8 items passed``; 65,688 cells, 1,088,350 um2, 86.569 mW). A second whole run on the same layout at commit d6906e3 (``signoff run signoff/narwhal_hst.toml -j 7``), with the views committed and ``signoff/pending`` empty, ended in ``SIGNOFF PASS narwhal_hst: 31 passed; not applicable: frozen, levels, faults``.
- The split of sign-off's power into clock, sequential, SRAM and combinational power, which sign-off's report gives beside the total, was not read for this run; the r19 record gives it for the same layout.
- ``make signoff`` from a clean checkout and the ``--release`` run were not run for release 1.2.
