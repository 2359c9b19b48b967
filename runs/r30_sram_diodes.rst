r30: antenna diodes on two SRAM inputs, and a strict antenna check of the GDS
=============================================================================

The GDS of releases 1.3 and 1.4 breaks the antenna rule on two SRAM address inputs once the metal and gates inside the SRAMs are counted: bank 2's ``B_ADDR[0]`` (net ``u_bank2/u_coarse/u_sram/net20794``) and bank 1's ``B_ADDR[1]`` (net ``u_bank1/u_coarse/u_sram/net22750``), both over the limit of 200 on Metal3. The GDS of releases 1.3 and 1.4 was not rebuilt in this run. On release 1.2's layout, which both start from, the strict check below reads them at 233.5 and 228.2. Sign-off's antenna check is ``check_antennas``, which takes each SRAM input's gate area from the LEF (0.20 um2) but not the SRAM's own wire to that gate. On the base layout it reads the two nets at 171.8 and 187.7 on Metal3. The kit's antenna deck passes them too, since it takes the address buffer, which joins the net only on Metal4, as protection of the whole net.

Check
-----

``make check-antennas-strict`` writes a run-time copy of the kit's antenna deck that counts a driver or diode only from the metal that joins it and drops the deck's net-wide diode flag, runs it on the GDS of releases 1.3 and 1.4 (flat, SRAM layouts merged) and fails on any gate whose cumulative ratio is over 220 on a metal layer or over the limit on a via. Ratios from 200 to 220 are listed as standing. ``scripts/antenna_pin_list.tcl`` and ``scripts/antenna_pins.py`` name the SRAM input that each listed gate belongs to, by tracing the GDS inside the macro (14 minutes for four macros). The check's bad input, ``tests/cases/antenna_driver_above.gds``, holds two gates on 300 um of Metal3. The first reaches a diffusion only through Metal4 and the check fails it at 802.7 on Metal3, while the kit's deck passes it. The second has a diffusion joined on Metal1 and passes. ``make check-antennas-strict-bad`` runs this in CI and in ``make own-checks``.

The strict deck took 20 to 25 minutes a layout at two threads on this machine.

Layouts before the change
-------------------------

On the base layout (release 1.2 before its ECO round, rebuilt from commit 1b8b527 at six threads, GDS written for this run), the check lists 17 SRAM inputs. Eleven are over 220. Bank 1's ``B_ADDR[1]`` and bank 2's ``B_ADDR[0]`` are among them, at 228.2 and 232.6:

.. list-table::
   :header-rows: 1

   * - SRAM input
     - ratio (layer)
   * - bank 2 ``B_ADDR[6]``, ``A_ADDR[8]``, ``B_ADDR[7]``, ``B_ADDR[0]``, ``B_ADDR[1]``
     - 263.1, 267.4, 233.3, 232.6, 226.3 (Metal3)
   * - bank 3 ``A_ADDR[8]``, ``B_ADDR[5]``, ``A_ADDR[0]``, ``B_ADDR[4]``, ``B_ADDR[0]``
     - 263.5, 249.6, 243.9, 242.5, 229.9 (Metal3)
   * - bank 1 ``B_ADDR[1]``
     - 228.2 (Metal3)
   * - standing: bank 1 ``A_ADDR[5]``, bank 3 ``B_ADDR[7]`` and ``B_ADDR[6]``, bank 0 fine ``B_DIN[16]`` to ``B_DIN[18]``
     - 206.3, 203.1 (Metal4), 201.0, 203.3, 201.6, 200.9

Release 1.2's ECO round (variant ``eco``, rebuilt here from the same commit) reroutes the nets that its repair touches. On its GDS the check lists twelve gates, and only the four of bank 2's ``B_ADDR[0]`` (233.5 on Metal3) and bank 1's ``B_ADDR[1]`` (228.2) are over 220. These are the two inputs found over the limit in releases 1.3 and 1.4, which start from this layout. The standing ones are bank 2's ``A_ADDR[4]`` at 209.1, bank 0's fine ``B_DIN[17]`` and ``B_DIN[18]`` at 201.6 and 200.9, and a gate outside the SRAMs at (1328.50, 826.49) at 200.6 on Metal4. The other nine inputs over 220 on the base layout passed below 200 once the ECO round had rerouted them, by the router's choice and not by a rule.

Fix
---

``flow/eco_sram_diodes.tcl`` runs in the ECO stage of release 1.3 after its antenna rounds, so that release 1.4 starts from a database that has the diodes. For each listed SRAM input it places an ``sg13g2_antennanp`` on the nearest row outside the pin edge, 3.25 um from the pin and over it, joins it to the input's net, and cuts a one-row hole for it in the 20 um placement keep-out along the pin edge, since ``check_placement`` takes no cell inside a placement blockage as placed in a row. The net is then routed again and the stage checks antennas, placement and routing. The list names the two inputs above. A diode beside each of the 2,480 connected SRAM input pins (452 of them on nets of their own), the usual protection of a hardened block, would break release 1.2's goal of 66,000 placed cells, which release 1.4 meets with three to spare. So each input that the strict check flags gets its own diode, and the check guards the rest.

Trial on the base layout
------------------------

The stage ran on a copy of the base layout as a scratch variant (four threads, 14:59 to 15:38 UTC, then fill, final report and GDS):

::

   SRAM diodes: eco_diode_u_bank1_B_ADDR_1 on u_bank1/u_coarse/u_sram/u_macro/B_ADDR[1] (net u_bank1/u_coarse/u_sram/net22750) at (585.12, 226.80) um
   SRAM diodes: eco_diode_u_bank2_B_ADDR_0 on u_bank2/u_coarse/u_sram/u_macro/B_ADDR[0] (net u_bank2/u_coarse/u_sram/net20794) at (1707.84, 1432.62) um
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

``check_placement`` passed with the two holes. The router's first pass left 1,729 violations, because the stage routes globally again before it routes the two nets, and the later passes cleared them. The strict check of that GDS lists the same gates as the base layout with the same ratios, less the four gates of the two repaired inputs.

.. image:: r30_diode_bank1.png
   :alt: bank 1's coarse SRAM (below) with the diode on B_ADDR[1] in the first row above its pin edge, joined on Metal2

.. image:: r30_diode_bank2.png
   :alt: bank 2's coarse SRAM (above) with the diode on B_ADDR[0] in the first row below its pin edge

The pictures are drawn by ``scripts/layout_zoom.py`` from the trial's GDS.

Releases 1.3 and 1.4
--------------------

``make readback NUM_CORES=6`` rebuilt release 1.3's ECO stage with the diode step from commit 8a325ef's scripts (the flow itself from 15:05 UTC, release 1.2's ECO round included). The stage's graft, repair and antenna rounds repeated release 1.3's run (51 and then 3 antenna diodes, as in r25). The diode step took 24 minutes, 16 of them in detailed routing, from 510 violations after the first pass to none:

::

   SRAM diodes: eco_diode_u_bank1_B_ADDR_1 on u_bank1/u_coarse/u_sram/u_macro/B_ADDR[1] (net u_bank1/u_coarse/u_sram/net22750) at (585.12, 226.80) um
   SRAM diodes: eco_diode_u_bank2_B_ADDR_0 on u_bank2/u_coarse/u_sram/u_macro/B_ADDR[0] (net u_bank2/u_coarse/u_sram/net20794) at (1707.84, 1432.62) um
   [INFO ANT-0002] Found 0 net violations.

``make antenna-strict-sat`` on that GDS::

   STRICT ANTENNA CHECK PASSED: sat, 8 gates flagged, none over 220

The eight gates are release 1.2's four standing inputs above, with the same ratios. ``signoff run signoff/narwhal_hst_sat.toml -j 7 -v`` on it (out ``build/signoff/r30_sat``, 18:33 to 19:53 UTC, beside release 1.4's stage) gave ``SIGNOFF PASS narwhal_hst-sat: 32 passed; not applicable: rebuilt, levels``, the fault ``status_held_no_reset`` caught in ``ties``.

Release 1.4's stage then ran on it (18:38 to 19:34 UTC), and its antenna round added nine diodes, as in r28. ``signoff run signoff/narwhal_hst_readback.toml -j 7 -v`` on it (out ``build/signoff/r30_readback``, from 19:35 UTC) fails setup at the slow corner on one of 17,271 endpoints, in the count loop of bank 2's coarse update, which release 1.4's own layout met::

   fail setup/func/slow_1p08V_125C: -0.004719 ns (at least 0), u_bank2/u_coarse/forward_c7$_DFF_PN0_/Q to u_bank2/u_coarse/c5_data[24]$_DFF_PN0_/D; 1 of 17271 endpoints miss, by 0.004719 ns in all

The path has 7.75 ns of logic, with ``_0859_`` (``sg13g2_nand3_1``, 48.6 fF, 0.787 ns) as its slowest stage. Release 1.4's stage routes globally again and its detailed routing reroutes nets around its gates, so its result follows every change of its start database, here the two diodes and their nets. ``make antenna-strict-readback`` on its GDS gave ``STRICT ANTENNA CHECK PASSED: readback, 8 gates flagged, none over 220``, the same four standing inputs. The sign-off's other checks had passed as far as they had run (bench, equiv, frozen, placement, antenna, electrical, routing, power among them) when this was written, and its DRC, LVS and fault checks had not ended.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r26)
     - release 1.3 with the diodes
     - release 1.4 (r29)
     - release 1.4 with the diodes
   * - SRAM inputs over 220 (strict check)
     - not run (two, by release 1.2's rebuilt layout)
     - none
     - not run
     - none
   * - setup WNS, slow (ns)
     - +0.004913
     - +0.005178
     - +0.004913
     - -0.004719
   * - hold WNS, fast (ns)
     - +0.059797
     - +0.059738
     - +0.059797
     - +0.059846
   * - placed cells
     - 65,984
     - 65,986
     - 65,997
     - not yet counted (65,999 if the count is release 1.4's plus two)

Bench
-----

The fault that drops the core reset of ``status_held`` passed every run. The ``ties`` run now ends with a start held in a stalled readout, a core reset with ``STATUS`` read twice in the reset, a start held from a release and dropped by a second reset, and a frame that opens on its own start. With the fault planted, sign-off's fault check of each release fails ``ties`` at the first read in the reset (``register 0x004 read 00000018, expected 00000010 under mask 0000001f``), and the bench passes without it (release 1.2: 17 of 17 items, releases 1.3 and 1.4: 17 of 17). CI passed all 13 steps on commit 03b8c53 in 22 minutes beside this run's flow, the mutation check with the survivors 11, 17, 90 and 96 as before.

Not done
--------

- Release 1.4's layout with the diodes misses setup by 4.7 ps (above), so ``make signoff`` of this commit would fail. That is the next work, for example a resize on the path in release 1.4's stage, before release 1.5. The own checks and ``make views`` did not run on either layout.
- No release holds the change. Release 1.5 needs ``make signoff`` of a clean checkout, whose own checks now include the strict check, and then ``signoff run --release``.
- The strict check runs on the layouts that sign-off judges. It does not run on release 1.2's layout, where the same two inputs are over the limit.
