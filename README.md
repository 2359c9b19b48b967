# Narwhal-HST

Narwhal-HST is the partial-histogram engine of an automotive scanning lidar receiver. One block serves the 16 zones of one half of a scan column: four converter lanes deliver 13-bit timestamps (250 ps bins over a 2.048 us shot), every timestamp updates its zone's 256-bin coarse histogram and, inside one of the zone's two fine windows, a 64-bin fine histogram. At frame end the block streams each zone's best coarse bins and its fine windows to the peak-extraction DSP and clears both histograms. It is one flat block on IHP SG13G2 at 120 MHz, with eight two-port SRAMs and three clocks.

![routed layout of r07 after ECO round 1, cells coloured by unit](runs/r07_final.png)

## State

The layout that sign-off last judged in a whole run is r07 after ECO round 1, built from commit 70adeb2 with the ECO script of commit 4a87404; the committed views come from it (commit abd31e2), and the picture above shows it. The RTL is frozen at commit 1503f83, with one later change to the readout (see the specification, section RTL freeze).

**The block is not signed off.** The whole sign-off run on r07 after ECO round 1 (`signoff run signoff/narwhal_hst.toml -j 8 --record`) ended in `SIGNOFF OPEN narwhal_hst (not signed off): 27 passed; open: slack, clocks, electrical`, with setup at the slow corner missing by 1.307 ns on 16 readout endpoints, 37 slew and 9 capacitance pins over at the slow corner on long readout nets, two clock-tree buffers of the west strip driving 16 pins, and one readout scan port register 0.838 ns from the mean clock arrival. Hold, removal and output hold were met in both modes at every corner, and every other check passed, DRC (862 rules) and LVS among them. Only SIGNOFF PASS signs the block off.

The flow has changed since (commits 1f99d2c, f91ec01 and 0ecd4c1), so `make base`, `make eco` and `make signoff` at this commit build run r08, not the r07 layout. r08 moves the readout's cells out of the column channels, splits the spine's clock tree, gives the SRAM branch a buffer per bank and has the ECO set the scheduled clock groups on sign-off's parasitics (`runs/r08_readout_strip.rst`). On r08's base, before its ECO round, sign-off's timing checks (`--only parasitics,slack,electrical,clocks`) pass the port skew at every corner and find no pin over the fanout limit, but setup misses by 2.910 ns on 446 endpoints (readout beat path), recovery by 0.072 ns on 3 readout endpoints, and 53 slew and 17 capacitance pins are over at the slow corner. The clock check on the same parasitics passes insertion (2.409 ns), skew (0.727 ns), the port registers (0.297 ns) and the SRAM offset (-0.353 ns, worst 40 ps off), and fails only the tracker offset (+0.228 ns, worst 187 ps off). ECO round 1 on r08 was still routing at this commit and has not been judged; `signoff/pending` still gives the figures of r07 after ECO round 1. CI (`.ci/run`, which calls `make ci`) passed all eight steps in a fresh clone with an empty HOME and 6 threads, in about 16 minutes, at commit 0ecd4c1; the commits after it change documents and run records only.

## Release 1.0

Release 1.0 is tagged `v1.0` (commit 4c8ab57) and was run r06 after ECO round 1. It is not signed off either: its release run (`signoff run signoff/narwhal_hst.toml --release`) ended in `SIGNOFF FAIL narwhal_hst (not signed off): 28 passed; failed: slack, clocks, electrical`, with setup missing by 1.683 ns and the tracker clocks of banks 2 and 3 0.9 to 1.2 ns late (see `runs/r06_closure_base.rst`).

## Targets and results

Figures are from sign-off's whole run on r07 after ECO round 1 (at the commits above) and from `scripts/clock_check.tcl` with sign-off's slow parasitics of the same layout, unless the row says otherwise. Run records are in `runs/`.

| target | requirement | measured | met |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at the slow corner, 5% OCV | setup WNS -1.307 ns, 16 of 16,974 endpoints (readout beat register); hold, removal and output hold met in both modes at every corner | no |
| throughput | 400 M/s with zones spread | 400 M/s (bench, LANDED register) | yes |
| readout | at most 600 cycles | 544 cycles (bench) | yes |
| cells | about 30,000 placed in the requirements; 66,400 synthesized and about 79,000 placed in the specification, section Budgets | 77,285 standard cells placed | see the specification |
| outline | 2328.48 x 1663.20 um, 1.4:1 | 2328.48 x 1663.20 um, 56.4% utilized after routing; every layer of the GDS inside the die (`make check-gds-extent`) | yes |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna faults; sign-off's routing, antenna, DRC and LVS checks pass | yes |
| electrical | Liberty's slew, capacitance and fanout at every corner | 37 slew and 9 capacitance pins over at the slow corner, 2 and 2 at the typical corner, 1 capacitance pin at the fast corner; 2 clock buffers with a fanout of 16 | no |
| insertion delay | at most 2.7 ns | 2.931 ns at a frame-control register in the spine; clk_cfg 1.874 ns, clk_tdc 1.852 ns | no |
| skew per domain | at most 0.8 ns with offsets | 1.444 / 0.049 / 0.037 ns (core / cfg / tdc) | no |
| port registers | within 0.3 ns | 0.761 / 0.030 / 0.026 ns; sign-off's port skew fails at 0.838 ns | no |
| skew schedule | each offset within 150 ps | SRAM pins -0.445 ns mean, worst 152 ps off; tracker registers +0.118 ns mean, worst 93 ps off | no |
| means of the three trees | matched | 2.014 / 1.842 / 1.832 ns | no |
| hold buffers | under 8% of cell area | 1,071 buffers, 1.48% | yes |
| power | no limit; typical corner, sustained workload | 112.9 mW | |
| static IR drop | 3% per rail | 0.094% (VSS), 0.109% (VDD), fed at the 341 TopMetal2 crossings per rail | yes |
| scan | eight chains, every chain shifts | 8 chains of 1,032 or 1,033 flops, each starting and ending on clk_core flops; shift simulation passes on sign-off's final netlist | yes |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `narwhal_hst` |
| `tb/` | self-checking testbench and the four-state check |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, the project's hooks (floorplan, grid, scan, clock tree) and the ECO stage |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | own checks and reports |
| `doc/` | specification, interface, verification notes, design review |
| `runs/` | table of runs, their records and `signoff.csv` |
| `views/` | the committed abstract and timing views, generated by `make views` |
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
| `make eco2` | a second ECO round on the layout of the first (variant `eco2`); not run on r07 or r08 |
| `make views` | the hand-off views of the variant `eco` into `build/views` (see below) |
| `make views-refresh` | copies the rebuilt LEF and Liberty files into `views/` |
| `make views-check` | the LEF check and the Liberty check, each on the built view and on its bad input |
| `make signoff` | rebuilds everything from a clean checkout, runs `signoff run signoff/narwhal_hst.toml` and the own checks |
| `make own-checks` | the four-state check, the GDS extent check, the scan shift simulation of sign-off's final netlist, the clock check on sign-off's slow parasitics, and the view checks |

`build/` holds every result and is never committed. Flow stages rerun when the content of their inputs or of their section of `flow/config.mk` changes (`scripts/stage_stamps.py`), not when only their dates change.

## Hand-off views

`make views` builds, from the layout that sign-off judges: the routed GDS with the SRAM layouts merged, the abstract LEF (pins on their planned edges, Metal1 to Metal5 obstructed, the TopMetal1 straps as VDD and VSS pins), Liberty views at the slow, typical and fast corners (each written in its own session), the scan-inserted netlist with and without physical cells, SPEF per corner, the `func` and `shift` constraints with the shared crossing file, the skew schedule with each pin's achieved offset, and the scan chains in shift order. The LEF and the three Liberty files are committed under `views/`, and sign-off's `rebuilt` check compares them with the ones just built. The integration notes (`doc/integration.rst`) give pins, clocks, resets, scan, supply and constraints for the chip's top level.
