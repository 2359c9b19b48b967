# Narwhal-HST

Narwhal-HST is the partial-histogram engine of an automotive scanning lidar receiver. One block serves the 16 zones of one half of a scan column: four converter lanes deliver 13-bit timestamps (250 ps bins over a 2.048 us shot), every timestamp updates its zone's 256-bin coarse histogram and, inside one of the zone's two fine windows, a 64-bin fine histogram. At frame end the block streams each zone's best coarse bins and its fine windows to the peak-extraction DSP and clears both histograms. It is one flat block on IHP SG13G2 at 120 MHz, with eight two-port SRAMs and three clocks.

![routed layout of release 1.2 (run r19, the same layout as r18 after ECO round 1), cells coloured by unit](runs/r18_eco.png)

## State

**Release 1.2 is signed off and tagged `v1.2` (commit a7e53c0).** `make signoff NUM_CORES=6 SIGNOFF_JOBS=8` from a clean checkout of that commit, run r19, ended in `SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults`, every own check that it runs passed, and it exited with status 0. `signoff run signoff/narwhal_hst.toml --release` on the same output ended in `SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults`. Both runs saw no lock folder beside the clone, and `signoff lock` at the same commit gave `LOCK PASS`. The run took 2 hours 35 minutes, and its routed base, final netlist, DEF and views equal those of the candidate r18 bit for bit (`runs/r19_release.rst`). Release 1.2 does the same work as release 1.1 with fewer cells and less power, on release 1.1's outline, pins, port budgets, SRAMs and skew schedule: 65,688 placed cells against 79,062, 1,088,350 um2 of cells against 1,210,283, and 86.57 mW against 112.3 mW, so the three goals in `signoff/narwhal_hst.toml` are met and `signoff/pending` is empty. The RTL shares one candidate insert unit among each bank's four zones and clocks the enabled register groups through gates, and the flow shares tie cells, sizes the clock leaves to buf_8, drives long wires with buf_4 repeaters, recovers power after the global route's repair and balances the tree on realistic clock wires (`runs/r13_sizing.rst`, `runs/r14_levers_grt.rst`, `runs/r17_cts_base.rst`, `runs/r18_recovery.rst`). Its views are committed under `views/`.

Release 1.1 is signed off and tagged `v1.1` (commit a87528a, run r12, `runs/r12_release.rst`), and is built from its tag. Release 1.0 is tagged `v1.0` (commit 4c8ab57, run r06 after ECO round 1) and is not signed off.

CI (`.ci/run`, which calls `make ci`) passed all eight steps at commit f74f3a6 (fresh clone, empty HOME, 8 threads, 9 minutes).

## Targets and results

Figures of release 1.2 from sign-off's run in r19 (a clean checkout of commit a7e53c0) and from `scripts/clock_check.tcl` on sign-off's slow parasitics of that layout, beside release 1.1's from r12 (commit a87528a). Release 1.2's power split is sign-off's own, by SRAMs, sequential cells, clock tree and the rest.

| target | requirement | release 1.2 (r19) | release 1.1 (r12) | met |
|---|---|---|---|---|
| clock | 120 MHz (8.333 ns) at the slow corner, 5% OCV | setup WNS +0.459 ns (slow), hold WNS +0.071 ns (fast); recovery, removal and output hold met, both modes at every corner | setup WNS +0.437 ns (slow), hold WNS +0.074 ns (fast); recovery, removal and output hold met, both modes at every corner | yes, both |
| throughput | 400 M/s with zones spread | 400 M/s (bench) | 400 M/s (bench, LANDED register) | yes, both |
| readout | at most 600 cycles | 544 cycles (bench) | 544 cycles (bench) | yes, both |
| cells | about 30,000 placed in the requirements; 66,400 synthesized and about 79,000 placed in the specification, section Budgets | 55,207 synthesized, 65,688 placed | 66,504 synthesized, 79,062 placed | see the specification |
| outline | 2328.48 x 1663.20 um, 1.4:1 | same outline, 53.9% utilized after routing; every layer of the GDS inside the die (`make check-gds-extent`) | same outline, 57.1% utilized after routing; every layer of the GDS inside the die | yes, both |
| routing | no overflow, no violation | 0 overflow (24.0% of the resources at global routing), 0 router violations; sign-off's routing, antenna, DRC and LVS checks pass | 0 overflow (25.5% of the resources at global routing), 0 router violations; sign-off's routing, antenna, DRC and LVS checks pass | yes, both |
| electrical | Liberty's slew, capacitance and fanout at every corner | no pin over at any corner; worst SRAM input slew 0.540 ns against 0.595 | no pin over at any corner; worst SRAM address slew 0.506 ns against 0.595 | yes, both |
| insertion delay | at most 2.7 ns | 2.053 / 1.797 / 1.819 ns (core / cfg / tdc) | 1.916 / 1.873 / 1.925 ns (core / cfg / tdc) | yes, both |
| skew per domain | at most 0.8 ns with offsets | 0.585 / 0.140 / 0.200 ns | 0.548 / 0.215 / 0.045 ns | yes, both |
| port registers | within 0.3 ns | 0.062 / 0.055 / 0.030 ns | 0.115 / 0.139 / 0.027 ns; sign-off's port skew passes | yes, both |
| skew schedule | each offset within 150 ps | SRAM pins -0.350 ns mean, worst 6 ps off; tracker registers +0.155 ns mean, worst 79 ps off | SRAM pins -0.340 ns mean, worst 24 ps off; tracker registers +0.154 ns mean, worst 42 ps off | yes, both |
| means of the three trees | matched | 1.824 / 1.700 / 1.764 ns | 1.757 / 1.798 / 1.900 ns | within 0.124 ns (1.2) and 0.143 ns (1.1) |
| hold buffers | under 8% of cell area | 715 buffers and delay cells, 1.07% | 537 buffers and delay cells, 0.72% | yes, both |
| power | no limit; typical corner, sustained workload | 86.57 mW: SRAMs 31.20, sequential cells 26.92, clock tree 19.90, other logic 8.54 | 112.3 mW, of which the clock tree 34.6 (r13) | no limit |
| static IR drop | 3% per rail | 0.101% (VSS), 0.157% (VDD) | 0.105% (VSS), 0.093% (VDD) | yes, both |
| scan | eight chains, every chain shifts | 8 chains of 1,035 or 1,036 flops, each starting and ending on clk_core flops; shift simulation passes on sign-off's final netlist | 8 chains of 1,035 or 1,036 flops; shift simulation passes on sign-off's final netlist | yes, both |
| placed cells, release 1.2 goal | at most 66,000 | 65,688 | 79,062 | yes, release 1.2 (not a goal of release 1.1) |
| cell area, release 1.2 goal | at most 1,090,000 um2 | 1,088,350 um2 | 1,210,283 um2 | yes, release 1.2 (not a goal of release 1.1) |
| power, release 1.2 goal | at most 100 mW | 86.57 mW | 112.3 mW | yes, release 1.2 (not a goal of release 1.1) |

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
