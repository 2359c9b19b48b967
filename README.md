# Narwhal-HST

Narwhal-HST is the partial-histogram engine of an automotive scanning lidar receiver. One block serves the 16 zones of one half of a scan column: four converter lanes deliver 13-bit timestamps (250 ps bins over a 2.048 us shot), every timestamp updates its zone's 256-bin coarse histogram and, inside one of the zone's two fine windows, a 64-bin fine histogram. At frame end the block streams each zone's best coarse bins and its fine windows to the peak-extraction DSP and clears both histograms. It is one flat block on IHP SG13G2 at 120 MHz, with eight two-port SRAMs and three clocks.

![routed layout of release 1.5 (run r32, release 1.2's layout with the cells of the ECO stages in black), cells coloured by unit](runs/r32_release.png)

## State

| release | commit | run | verdict |
|---|---|---|---|
| 1.5 | cef790e45e79fe4c3a5344470ec74f0c280e5163 | r32 | SIGNOFF PASS, and SIGNOFF PASS with `--release` |
| 1.4 | 1e7d996c884f897955f03e6edbd348c7b42580c9 | r29 (the layout of the candidate r28) | SIGNOFF PASS, and SIGNOFF PASS with `--release`; its GDS has two SRAM inputs over the antenna limit, which release 1.5 mends |
| 1.3 | 9143a3344ed07f932e4b5d474b43435f41750d91 | r26 (the layout of the candidate r25) | SIGNOFF PASS, and SIGNOFF PASS with `--release`; the same two SRAM inputs |
| 1.2 | a7e53c09e23d5e6addcf2f2f06dd7c2227e50741 | r19 | SIGNOFF PASS, and SIGNOFF PASS with `--release` |
| 1.1 | a87528abd7f8b8f0915fef377153242a00b1cdbe | r12 | SIGNOFF PASS, and SIGNOFF PASS with `--release` |
| 1.0 | 4c8ab577ea36b2d6db3a39b59af00e4f334c1b14 | r06 after ECO round 1 | not signed off |

A release is built by `make signoff` from a clean checkout of its commit. Release 1.5 is the signed-off release: `make signoff` of a clean checkout of commit cef790e45e79fe4c3a5344470ec74f0c280e5163 gave SIGNOFF PASS for `signoff/narwhal_hst_readback.toml` on the hand-off layout and for `signoff/narwhal_hst_sat.toml` on release 1.3's stage, which that layout is built on, and passed the own checks, the strict antenna check on both GDS files among them. `signoff run signoff/narwhal_hst_readback.toml --release` on its output gave SIGNOFF PASS (run r32, `runs/r32_release.rst`). The figures below and in the integration notes come from r32, on that commit.

Release 1.5 has release 1.4's function, register map and `ID[7:0]` (0x02); only the layout changes. Release 1.3's ECO stage puts an antenna diode beside bank 2's coarse SRAM input `B_ADDR[0]` and bank 1's coarse SRAM input `B_ADDR[1]` (`flow/eco_sram_diodes.tcl`). With the metal and gates inside the SRAMs counted, these two nets are over the kit's antenna limit of 200 in the GDS of releases 1.3 and 1.4 (233.5 and 228.2 on Metal3 on release 1.2's layout, which both start from, run r30). Release 1.4's ECO stage also gives four cells on the worst `clk_core` paths the next drive strength in place (`flow/eco_readback.tcl`). Sign-off's `antenna` check does not count an SRAM's own wire, and the kit's antenna deck takes a driver that only a higher metal joins as protection of the whole net, so `make own-checks` runs `make check-antennas-strict` on both GDS files: a run-time copy of the deck that counts a driver or diode only from the metal that joins it and fails on a ratio over 220. On release 1.5 no gate of either GDS is over 220, and eight gate polygons of four inputs stand between 200 and 220. Setup is +0.152 ns (slow) and hold +0.060 ns (fast), with 65,999 placed cells and 86.79 mW. The committed views are release 1.5's.

Release 1.4 changes what becomes of a read-back pending at a cfg reset. A read-back written before a cfg reset could be answered with its old bin's count in place of one written after the reset (interface specification, section Resets). The core drops a waiting read-back and makes an issued one stale in every cycle in which it reads the cfg domain in reset. It is a functional ECO on release 1.3's final database: release 1.2's RTL and release 1.3's patch stay, `eco/readback_reset.patch` changes release 1.3's patched copy (RTL, and a sweep in the generator's `reset_cfg` run that fails on release 1.3's RTL), and `flow/eco_readback.tcl` puts three gates on the data pins of the read-back registers and a buffer beside `cfg_run`, with every start cell in place. `signoff/narwhal_hst_readback.toml` judges it with a `[frozen]` table against release 1.3's database, release 1.2's goals, a goal of at most 20 added cells, and two faults that must make the bench fail: `readback_unchanged`, which takes the patch back out of the copy's RTL, and `status_held_no_reset`, a `status_held` that keeps a held start through a core reset, which the configuration of every release plants. `ID[7:0]` stays 0x02, so software cannot tell release 1.4 or 1.5 from release 1.3 by a register.

Release 1.3 adds the saturation report (a flag for each zone that lost a coarse count, the register `SATURATED` at 0x0AC, `IRQ_STATUS` bit 5 and `ID[7:0]` = 0x02) as a functional ECO on release 1.2's routed layout. Release 1.2's RTL, model, bench and flow stay as they were, so `make` still rebuilds release 1.2's database, and `eco/saturation.patch` changes a copy of them. `flow/eco_saturation.tcl` grafts the 38 new registers onto the final database with every start cell in place: their next state is `eco/saturation_next.sv`, mapped flat on nets that the database already has, and the terms of `eco/saturation_terms.sv` take over the read data and interrupt registers. To meet release 1.2's cell and area goals, which release 1.3 keeps, the stage also gives 972 start cells with wide slack a smaller drive in place, which the frozen placement allows (`runs/r23_resize.rst`, `runs/r24_estimates.rst`, `runs/r25_candidate.rst`).

CI (`.ci/run`, which calls `make ci`) passed all thirteen steps, among them the fault check of each release and the strict antenna check on its bad input, on fresh clones of commit cef790e (10 minutes, beside the clean `make signoff` of r32) and of commit 7e79cd7 (9 minutes), each with an empty HOME.

What stays open:

- Placed cells are 65,999 in release 1.5, against release 1.2's goal of 66,000, which releases 1.3 to 1.5 keep.
- Release 1.3's stage, on which release 1.5's layout is built, keeps a setup margin of 5 ps on the zone flags' clear (the frame-open pulse through `shadow_enable` to `zone_saturated[0]`, a flop on a clock leaf about 1 mm from its logic). Release 1.5's own layout has 0.152 ns, on bank 2's count loop. The layout repeats only at six flow threads.
- Release 1.4's ECO stage routes globally again before its incremental route, so it reroutes about 150 nets that it does not touch (144 in r32), and its margins follow every change of its start database.
- `clk_cfg` may arrive at most 0.060 ns before `clk_core` at the pins at the fast corner (integration notes, section Clocks), set by the hold slack of a mask register into its shadow copy.
- Eight gate polygons of release 1.5's GDS stand between the kit's antenna limit of 200 and the strict check's bound of 220: bank 2's coarse `A_ADDR[4]` at 209.1, bank 0's fine `B_DIN[17]` and `B_DIN[18]` at 201.6 and 200.9 (Metal3), and one standard-cell gate at 200.6 (Metal4).
- Only the strict check guards the other SRAM inputs. On the base layout nine more are over 220, and release 1.2's ECO round happens to take them below 200. A diode beside every SRAM input would break the goal of 66,000 placed cells.
- The test of release 1.4 reaches the stale mark of a read-back issued to its bank, not the drop of one still waiting in the core during a clear or a stream (verification notes, section on release 1.4).
- The mutation check's four survivors are release 1.2's, which change no output that the interface specification fixes (verification notes, section on mutants).
- By the sets of zones that the copy's runs flag, 14 of the 120 two-zone swaps of the saturation flags change no read of `SATURATED` (computed from the generator's checks, not simulated).
- A read of `SATURATED` or a write-one-to-clear of bit 5 on the exact edge of the copy rests on the design review alone, since the bench has no event timed to a design edge.
- `signoff/pending` is empty.

## Targets and results

Figures of release 1.5 from sign-off's run in r32 (a clean checkout of commit cef790e45e79fe4c3a5344470ec74f0c280e5163), and of release 1.4 from sign-off's run in r29 (a clean checkout of commit 1e7d996c884f897955f03e6edbd348c7b42580c9), each with `scripts/clock_check.tcl` on sign-off's slow parasitics of its layout and the own checks of its `make signoff`. Power splits are sign-off's own, by SRAMs, sequential cells, clock tree and the rest. Release 1.3's figures are in `runs/r26_release.rst`, release 1.2's in `runs/r19_release.rst` and release 1.1's in `runs/r12_release.rst`.

| target | requirement | release 1.5 (r32) | release 1.4 (r29) | met |
|---|---|---|---|---|
| clock | 120 MHz (8.333 ns) at the slow corner, 5% OCV | setup WNS +0.152 ns (slow), hold WNS +0.060 ns (fast); recovery, removal and output hold met, both modes at every corner | setup WNS +0.005 ns (slow), hold WNS +0.060 ns (fast); recovery, removal and output hold met, both modes at every corner | yes, both |
| throughput | 400 M/s with zones spread | 400 M/s (bench) | 400 M/s (bench) | yes, both |
| readout | at most 600 cycles | 544 cycles (bench) | 544 cycles (bench) | yes, both |
| cells | about 30,000 placed in the requirements; 66,400 synthesized and about 79,000 placed in the specification, section Budgets | 55,550 synthesized, 65,999 placed | 55,550 synthesized, 65,997 placed | see the specification |
| outline | 2328.48 x 1663.20 um, 1.4:1 | same outline, 53.9% utilized; every layer of the GDS inside the die (`make check-gds-extent`) | same outline, 53.9% utilized; every layer of the GDS inside the die | yes, both |
| routing | no overflow, no violation | 0 router violations; sign-off's routing, antenna, DRC and LVS checks pass | 0 router violations; sign-off's routing, antenna, DRC and LVS checks pass | yes, both |
| antennas | the kit's antenna rule, no DRC waiver | sign-off's antenna and DRC checks pass; strict antenna check: no gate over 220 on the GDS of release 1.5 or of release 1.3's stage under it (8 gate polygons from 200 to 220) | sign-off's antenna and DRC checks pass; two SRAM inputs over 220 in the strict check (233.5 and 228.2 on Metal3 on release 1.2's layout, which release 1.4 starts from, run r30) | release 1.5 yes, release 1.4 no |
| electrical | Liberty's slew, capacitance and fanout at every corner | no pin over at any corner | no pin over at any corner | yes, both |
| insertion delay | at most 2.7 ns | 2.081 / 1.804 / 1.822 ns (core / cfg / tdc) | 2.080 / 1.805 / 1.820 ns (core / cfg / tdc) | yes, both |
| skew per domain | at most 0.8 ns with offsets | 0.582 / 0.136 / 0.200 ns | 0.581 / 0.136 / 0.198 ns | yes, both |
| port registers | within 0.3 ns | 0.062 / 0.056 / 0.030 ns | 0.062 / 0.056 / 0.030 ns | yes, both |
| skew schedule | each offset within 150 ps | SRAM pins -0.354 ns mean, worst 10 ps off; tracker registers +0.154 ns mean, worst 74 ps off | SRAM pins -0.354 ns mean, worst 10 ps off; tracker registers +0.154 ns mean, worst 74 ps off | yes, both |
| hold buffers | under 8% of cell area | 715 buffers and delay cells, 1.07% | 715 buffers and delay cells, 1.07% | yes, both |
| power | no limit; typical corner, sustained workload | 86.79 mW: SRAMs 31.20, sequential cells 27.12, clock tree 19.96, other logic 8.52 | 86.80 mW: SRAMs 31.20, sequential cells 27.12, clock tree 19.96, other logic 8.52 | no limit |
| static IR drop | 3% per rail | 0.101% (VSS), 0.157% (VDD) | 0.101% (VSS), 0.157% (VDD) | yes, both |
| scan | eight chains, every chain shifts | 8 chains of 1,037 or 1,041 flops (within four, as release 1.3 allows); shift simulation passes on sign-off's final netlist | 8 chains of 1,037 or 1,041 flops; shift simulation passes on sign-off's final netlist | yes, both |
| placed cells, release 1.2 goal | at most 66,000 | 65,999 | 65,997 | yes, both |
| cell area, release 1.2 goal | at most 1,090,000 um2 | 1,088,910 um2 | 1,088,892 um2 | yes, both |
| power, release 1.2 goal | at most 100 mW | 86.79 mW | 86.80 mW | yes, both |
| cells added, release 1.3 goal | at most 600 against release 1.2 | 242 in release 1.3's stage (none removed or moved, 972 resized; two SRAM diodes besides) | 242 in release 1.3's stage (none removed or moved, 972 resized) | yes, both |
| cells added, release 1.4 goal | at most 20 against release 1.3 | 4 (none removed or moved, 4 resized; nine antenna diodes besides) | 4 (none removed, moved or resized; nine antenna diodes besides) | yes, both |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.2, one module per file, top `narwhal_hst` |
| `eco/` | release 1.3's change (the patch to release 1.2's RTL, model and bench, the terms that it adds to existing registers, and the next state of the registers that it adds) and release 1.4's patch to release 1.3's copy |
| `tb/` | self-checking testbench and the four-state check |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, the project's hooks (floorplan, grid, scan, tie sharing, clock tree), release 1.2's ECO round and the ECO stages of releases 1.3 and 1.4 |
| `signoff/` | sign-off configurations of release 1.2 (`narwhal_hst.toml`), release 1.3's stage (`narwhal_hst_sat.toml`) and releases 1.4 and 1.5 (`narwhal_hst_readback.toml`), their shared part and the locked limits |
| `scripts/` | own checks and reports |
| `doc/` | specification, interface, verification notes, design review |
| `runs/` | table of runs, their records and `signoff.csv` |
| `views/` | the committed abstract and timing views and the achieved skew schedule, generated by `make views` |
| `tests/cases/` | generated test inputs and the bad inputs of the own checks |
| `tests/faults/` | faults that the sign-off configurations plant, each of which must fail the bench |

## Tools

The project needs the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff run` signs a release off: `signoff/narwhal_hst_readback.toml` for releases 1.4 and 1.5, with `signoff/narwhal_hst_sat.toml` on release 1.3's stage under them, `signoff/narwhal_hst_sat.toml` for release 1.3, `signoff/narwhal_hst.toml` for release 1.2.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, sign-off of lock, design, bench, coverage, mutants and faults, the patched copies of releases 1.3 and 1.4 and the sign-off of lock, design, bench and faults of each, the flow through global placement, the early sign-off on the placed database, the floorplan check and its bad inputs, the four-state check, and the strict antenna check on its bad input |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make base` | the whole flow to GDS (variant `base`) |
| `make eco` | the ECO stage: sign-off's parasitics of the base, the scheduled clock groups set on them, repair and reroute with `flow/eco.tcl`, antenna rounds with `flow/eco_antennas.tcl`, fill and GDS (variant `eco`) |
| `make eco2` | a second ECO round on the layout of the first (variant `eco2`); not needed on r10 and not run |
| `make eco-copy` | release 1.3's patched copy of the RTL, model and bench in `build/eco/copy`, with its cases generated again |
| `make eco-synth` | synthesis of the patched copy (variant `sat`) |
| `make sat` | release 1.3's ECO stage on release 1.2's final database: the new registers, their next state and the terms of `eco/` grafted by `flow/eco_saturation.tcl` (new flops on clock leaves with room, stitched into the chains by `flow/eco_scan.tcl`), repair on sign-off's parasitics with estimates for the nets that the graft touches, start cells downsized in place, incremental routing, antenna rounds, a diode beside each SRAM input that `flow/eco_sram_diodes.tcl` lists, fill and GDS (variant `sat`) |
| `make readback-copy` | release 1.4's copy: release 1.3's patch and then `eco/readback_reset.patch`, in `build/eco/copy_readback`, with its cases generated again |
| `make readback-synth` | synthesis of release 1.4's copy (variant `readback`), which sign-off's equivalence check compares the final netlist with |
| `make readback` | release 1.4's ECO stage on release 1.3's final database: `flow/eco_readback.tcl` puts three gates on the data pins of the read-back registers and a buffer for `cfg_run`, gives four cells on the worst `clk_core` paths the next drive strength in place, legalizes the gates with every start cell locked, routes the touched nets, runs the antenna rounds, fill and GDS (variant `readback`) |
| `make wire-rc-fit` | fits the flow's wire estimates to sign-off's extraction of a routed layout and writes `flow/parasitics.tcl` |
| `make views` | the hand-off views of the variant `readback` (release 1.5) into `build/views` (see below) |
| `make views-refresh` | copies the rebuilt LEF, Liberty files and achieved skew schedule into `views/` |
| `make views-check` | the LEF check and the Liberty check, each on the built view and on its bad input |
| `make views-sdc-check` | the hand-off SDC check at the slow corner in both modes, and on its two bad inputs |
| `make signoff` | rebuilds release 1.2, release 1.3's ECO and release 1.4's ECO from a clean checkout, runs `signoff run` on the configurations of releases 1.4 and 1.3 side by side and the own checks on the hand-off layout (variant `readback`, release 1.5), and fails when either sign-off fails (`SIGNOFF_JOBS` sets each sign-off's thread count) |
| `make own-checks` | the four-state check, the GDS extent check, the scan shift simulation of sign-off's final netlist, the clock check on sign-off's slow parasitics, the view checks, the hand-off SDC check, and the strict antenna check with its bad input |
| `make check-antennas-strict` | a run-time copy of the kit's antenna deck that counts a driver or diode only from the metal that joins it, on the GDS of the variants `sat` and `readback` (release 1.3's stage and the hand-off layout) with the SRAM layouts merged; fails on a ratio over 220 on a metal layer (20 to 25 minutes a layout) |

`build/` holds every result and is never committed. Flow stages rerun when the content of their inputs or of their section of `flow/config.mk` changes (`scripts/stage_stamps.py`), not when only their dates change.

## Hand-off views

`make views` builds, from the layout that sign-off judges: the routed GDS with the SRAM layouts merged, the abstract LEF (pins on their planned edges, Metal1 to Metal5 obstructed, the TopMetal1 straps as VDD and VSS pins), Liberty views at the slow, typical and fast corners (each written in its own session), the scan-inserted netlist with and without physical cells, SPEF per corner, the `func` and `shift` constraints for each corner, which name each port budget's reference pin and read only the shared crossing file beside them, the skew schedule with each pin's achieved offset, and the scan chains in shift order. The LEF and the three Liberty files are committed under `views/`, and sign-off's `rebuilt` check compares them with the ones just built. `views/skew_schedule.csv` is committed beside them, with the offset that each scheduled pin achieved on the routed tree at the slow corner (written by `scripts/clock_check.tcl`). The integration notes (`doc/integration.rst`) give pins, clocks, resets, scan, supply and constraints for the chip's top level.
