# Narwhal-HST

Narwhal-HST is the partial-histogram engine of an automotive scanning lidar receiver. One block serves the 16 zones of one half of a scan column: four converter lanes deliver 13-bit timestamps (250 ps bins over a 2.048 us shot), every timestamp updates its zone's 256-bin coarse histogram and, inside one of the zone's two fine windows, a 64-bin fine histogram. At frame end the block streams each zone's best coarse bins and its fine windows to the peak-extraction DSP and clears both histograms. It is one flat block on IHP SG13G2 at 120 MHz, with eight two-port SRAMs and three clocks.

![routed layout of release 1.1 (run r12), cells coloured by unit](runs/r12_release.png)

## State

**Release 1.1 is signed off and tagged `v1.1` (commit a87528a).** `make signoff NUM_CORES=6 SIGNOFF_JOBS=8` from a clean checkout of that commit, run r12, ended in `SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults`, every own check that it runs passed, and it exited with status 0. `signoff run signoff/narwhal_hst.toml --release` on the same output ended in `SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults`. Both runs saw no lock folder beside the clone, and `signoff lock` at the same commit gave `LOCK PASS`. The run was stopped once from outside during detailed routing of the base and resumed with the same command in the same folder; its routed base, final netlist and DEF equal those of the candidate r11 (`runs/r12_release.rst`). Release 1.1 is r10's layout with four changes for hand-off: crossing exceptions that leave every shift path between the test clocks its hold check, hand-off constraints that need nothing outside the views, real file dependencies for the ECO and the views, and a delay cell in front of each hold endpoint that the ECO's repair leaves under its margin (`runs/r11_release_candidate.rst`). Its views are committed under `views/`.

**Release 1.2 is not released yet; its candidate is run r18.** Release 1.2 does the same work with fewer cells and less power on release 1.1's outline, pins and port budgets. Its targets stand in `signoff/narwhal_hst.toml` as goals: at most 66,000 placed cells, 1,090,000 um2 of cells and 100 mW. The RTL shares one candidate insert unit among each bank's four zones and clocks the enabled register groups through gates, and the flow shares tie cells, sizes the clock leaves to buf_8, drives long wires with buf_4 repeaters, recovers power after the global route's repair and balances the tree on realistic clock wires (`runs/r13_sizing.rst`, `runs/r14_levers_grt.rst`, `runs/r17_cts_base.rst`, `runs/r18_recovery.rst`). Run r18 built commit b2704ea from synthesis through ECO round 1, and sign-off's whole run on it (with the views refreshed in the next commit) measured 65,688 placed cells, 1,088,350 um2 and 86.57 mW, so all three goals are met and `signoff/pending` is empty. That run ended in `SIGNOFF FAIL` on two checks only: `rebuilt`, since it started before the views were rebuilt, and `goals`, on the power goal's pending row that it read before the row was removed. Both passed in runs of their own afterwards, and a second whole run on the same layout at commit d6906e3 ended in `SIGNOFF PASS narwhal_hst: 31 passed; not applicable: frozen, levels, faults` (`runs/r18_recovery.rst`). A release needs one `make signoff` from a clean checkout and a passing `--release` run, which have not been run for release 1.2, so this commit's `make signoff` builds an unreleased candidate and release 1.1 is built from its tag. CI passed all eight steps at commit 6f191cf (fresh clone, empty HOME, 8 threads, 9 minutes).

Release 1.0 is tagged `v1.0` (commit 4c8ab57, run r06 after ECO round 1) and is not signed off.

CI (`.ci/run`, which calls `make ci`) passed all eight steps in a fresh clone with an empty HOME and 4 threads at commit c4783c0 (21 minutes) and at be872d0 (29 minutes beside other runs).

## Targets and results

Figures of release 1.1 from sign-off's run in r12 (commit a87528a) and from `scripts/clock_check.tcl` on sign-off's slow parasitics of that layout. The last column gives release 1.2's candidate, run r18 after ECO round 1 (commit b2704ea), from sign-off's whole run on it and the own checks on that run's output; it is not released.

| target | requirement | release 1.1 (r12) | met | release 1.2 candidate (r18) |
|---|---|---|---|---|
| clock | 120 MHz (8.333 ns) at the slow corner, 5% OCV | setup WNS +0.437 ns (slow), hold WNS +0.074 ns (fast); recovery, removal and output hold met, both modes at every corner | yes | setup WNS +0.459 ns (slow), hold WNS +0.071 ns (fast); recovery, removal and output hold met, both modes at every corner |
| throughput | 400 M/s with zones spread | 400 M/s (bench, LANDED register) | yes | 400 M/s (bench) |
| readout | at most 600 cycles | 544 cycles (bench) | yes | 544 cycles (bench) |
| cells | about 30,000 placed in the requirements; 66,400 synthesized and about 79,000 placed in the specification, section Budgets | 66,504 synthesized, 79,062 placed | see the specification | 55,207 synthesized, 65,688 placed |
| outline | 2328.48 x 1663.20 um, 1.4:1 | same outline, 57.1% utilized after routing; every layer of the GDS inside the die (`make check-gds-extent`) | yes | same outline, 53.9% utilized after routing; every layer of the GDS inside the die |
| routing | no overflow, no violation | 0 overflow (25.5% of the resources at global routing), 0 router violations; sign-off's routing, antenna, DRC and LVS checks pass | yes | 0 overflow (24.0% of the resources at global routing), 0 router violations; sign-off's routing, antenna, DRC and LVS checks pass |
| electrical | Liberty's slew, capacitance and fanout at every corner | no pin over at any corner; worst SRAM address slew 0.506 ns against 0.595 | yes | no pin over at any corner; worst SRAM input slew 0.540 ns against 0.595 |
| insertion delay | at most 2.7 ns | 1.916 / 1.873 / 1.925 ns (core / cfg / tdc) | yes | 2.053 / 1.797 / 1.819 ns (core / cfg / tdc) |
| skew per domain | at most 0.8 ns with offsets | 0.548 / 0.215 / 0.045 ns | yes | 0.585 / 0.140 / 0.200 ns |
| port registers | within 0.3 ns | 0.115 / 0.139 / 0.027 ns; sign-off's port skew passes | yes | 0.062 / 0.055 / 0.030 ns |
| skew schedule | each offset within 150 ps | SRAM pins -0.340 ns mean, worst 24 ps off; tracker registers +0.154 ns mean, worst 42 ps off | yes | SRAM pins -0.350 ns mean, worst 6 ps off; tracker registers +0.155 ns mean, worst 79 ps off |
| means of the three trees | matched | 1.757 / 1.798 / 1.900 ns | within 0.143 ns | 1.824 / 1.700 / 1.764 ns |
| hold buffers | under 8% of cell area | 537 buffers and delay cells, 0.72% | yes | 715 buffers and delay cells, 1.07% |
| power | no limit; typical corner, sustained workload | 112.3 mW | | 86.57 mW |
| static IR drop | 3% per rail | 0.105% (VSS), 0.093% (VDD) | yes | 0.101% (VSS), 0.157% (VDD) |
| scan | eight chains, every chain shifts | 8 chains of 1,035 or 1,036 flops, each starting and ending on clk_core flops; shift simulation passes on sign-off's final netlist | yes | 8 chains of 1,035 or 1,036 flops; shift simulation passes on sign-off's final netlist |
| placed cells, release 1.2 goal | at most 66,000 | 79,062 | not a goal of release 1.1 | 65,688, met |
| cell area, release 1.2 goal | at most 1,090,000 um2 | 1,210,283 um2 | not a goal of release 1.1 | 1,088,350 um2, met |
| power, release 1.2 goal | at most 100 mW | 112.3 mW | not a goal of release 1.1 | 86.57 mW, met |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `narwhal_hst` |
| `tb/` | self-checking testbench and the four-state check |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, the project's hooks (floorplan, grid, scan, tie sharing, clock tree) and the ECO stage |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | own checks and reports |
| `doc/` | specification, interface, verification notes, design review |
| `runs/` | table of runs, their records and `signoff.csv` |
| `views/` | the committed abstract and timing views and the achieved skew schedule, generated by `make views` |
| `tests/cases/` | generated test inputs and the bad inputs of the own checks |

## Tools

The project needs the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff run signoff/narwhal_hst.toml` signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, sign-off of lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off on the placed database, the floorplan check and its bad inputs, and the four-state check |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make base` | the whole flow to GDS (variant `base`) |
| `make eco` | the ECO stage: sign-off's parasitics of the base, the scheduled clock groups set on them, repair and reroute with `flow/eco.tcl`, antenna rounds with `flow/eco_antennas.tcl`, fill and GDS (variant `eco`) |
| `make eco2` | a second ECO round on the layout of the first (variant `eco2`); not needed on r10 and not run |
| `make wire-rc-fit` | fits the flow's wire estimates to sign-off's extraction of a routed layout and writes `flow/parasitics.tcl` |
| `make views` | the hand-off views of the variant `eco` into `build/views` (see below) |
| `make views-refresh` | copies the rebuilt LEF, Liberty files and achieved skew schedule into `views/` |
| `make views-check` | the LEF check and the Liberty check, each on the built view and on its bad input |
| `make views-sdc-check` | the hand-off SDC check at the slow corner in both modes, and on its two bad inputs |
| `make signoff` | rebuilds everything from a clean checkout, runs `signoff run signoff/narwhal_hst.toml` and the own checks, and fails when sign-off fails (`SIGNOFF_JOBS` sets sign-off's thread count) |
| `make own-checks` | the four-state check, the GDS extent check, the scan shift simulation of sign-off's final netlist, the clock check on sign-off's slow parasitics, the view checks and the hand-off SDC check |

`build/` holds every result and is never committed. Flow stages rerun when the content of their inputs or of their section of `flow/config.mk` changes (`scripts/stage_stamps.py`), not when only their dates change.

## Hand-off views

`make views` builds, from the layout that sign-off judges: the routed GDS with the SRAM layouts merged, the abstract LEF (pins on their planned edges, Metal1 to Metal5 obstructed, the TopMetal1 straps as VDD and VSS pins), Liberty views at the slow, typical and fast corners (each written in its own session), the scan-inserted netlist with and without physical cells, SPEF per corner, the `func` and `shift` constraints for each corner, which name each port budget's reference pin and read only the shared crossing file beside them, the skew schedule with each pin's achieved offset, and the scan chains in shift order. The LEF and the three Liberty files are committed under `views/`, and sign-off's `rebuilt` check compares them with the ones just built. `views/skew_schedule.csv` is committed beside them, with the offset that each scheduled pin achieved on the routed tree at the slow corner (written by `scripts/clock_check.tcl`). The integration notes (`doc/integration.rst`) give pins, clocks, resets, scan, supply and constraints for the chip's top level.
