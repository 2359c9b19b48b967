# Narwhal-HST

Narwhal-HST is the partial-histogram engine of an automotive scanning lidar receiver. One block serves the 16 zones of one half of a scan column: four converter lanes deliver 13-bit timestamps (250 ps bins over a 2.048 us shot), every timestamp updates its zone's 256-bin coarse histogram and, inside one of the zone's two fine windows, a 64-bin fine histogram. At frame end the block streams each zone's best coarse bins and its fine windows to the peak-extraction DSP and clears both histograms. It is one flat block on IHP SG13G2 at 120 MHz, with eight two-port SRAMs and three clocks.

![routed layout of r06 after ECO round 1, cells coloured by unit](runs/r06_final.png)

## Release 1.0

Release 1.0 is tagged `v1.0` (commit 4c8ab57). Its layout is run r06 after ECO round 1 (variant `eco`): the base flow from commit 0d8030f, the ECO script of commit 51240ea and its antenna step of commit 2d48bb1. The RTL is frozen at commit 1503f83, with one later change to the readout (see the specification, section RTL freeze).

**Release 1.0 is not signed off.** Its sign-off run ends in SIGNOFF FAIL: setup at the slow corner misses by 1.683 ns on 45 endpoints, 13 stream outputs miss hold by 8 ps at the fast corner, 39 pins exceed the slew limit and 31 the capacitance limit at the slow corner, and four tracker registers on scan ports sit 0.93 ns from the mean clock arrival. The project's own clock check fails insertion, skew and the tracker offsets for the same reason: the tracker clocks of banks 2 and 3 land 0.9 to 1.2 ns late on the routed tree. `signoff/pending` lists every open item with its figure and cause. Every other check passes, DRC (862 rules) and LVS among them. The run's verdict line reads `SIGNOFF FAIL narwhal_hst (not signed off): 26 passed; failed: slack, clocks; open: electrical`; slack and clocks counted as failed only because rows of the open list from earlier runs no longer matched a miss, and the list was renewed for this layout during the run. The release run, `signoff run signoff/narwhal_hst.toml --release` on the same layout, ends in `SIGNOFF FAIL narwhal_hst (not signed off): 28 passed; failed: slack, clocks, electrical`: the three open items fail, and every other check passes, the rebuilt views and the record among them. CI (`.ci/run`, which calls `make ci`) passed all eight steps in a fresh clone at commit e8f0bb9 with an empty HOME, in 15 minutes, and again at commit 41539ed, after the release, with the chain ends kept off trackers.

## Targets and results

Figures are from sign-off's run on r06 after ECO round 1 (`signoff run signoff/narwhal_hst.toml -j 6 --record`, at the commits above) and from `scripts/clock_check.tcl` with sign-off's slow parasitics of the same layout, unless the row says otherwise. Run records are in `runs/`.

| target | requirement | measured | met |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at the slow corner, 5% OCV | setup WNS -1.683 ns, 45 of 16,974 endpoints (readout beat register); hold and removal met in both modes at every corner; output hold -0.008 ns at 13 stream outputs (fast) | no |
| throughput | 400 M/s with zones spread | 400 M/s (bench, LANDED register) | yes |
| readout | at most 600 cycles | 544 cycles (bench) | yes |
| cells | about 30,000 placed in the requirements; 66,400 synthesized and about 79,000 placed in the specification, section Budgets | 60,207 cells without buffers and ties (sign-off's count); 76,000 placed | see the specification |
| outline | 2328.48 x 1663.20 um, 1.4:1 | 2328.48 x 1663.20 um, 56.1% utilized after routing | yes |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna faults; sign-off's routing, antenna, DRC and LVS checks pass | yes |
| electrical | Liberty's slew, capacitance and fanout at every corner | 39 slew and 31 capacitance pins over at the slow corner, 6 and 1 capacitance pins at the typical and fast corners | no |
| insertion delay | at most 2.7 ns | 3.208 ns at a bank 2 tracker register; clk_cfg 1.968 ns, clk_tdc 1.985 ns | no |
| skew per domain | at most 0.8 ns with offsets | 1.692 / 0.045 / 0.171 ns (core / cfg / tdc) | no |
| port registers | within 0.3 ns | 0.154 / 0.030 / 0.035 ns on the data ports; sign-off's port skew, which counts scan ports, fails at 0.925 ns | no |
| skew schedule | each offset within 150 ps | SRAM pins -0.303 ns mean, worst 132 ps off; tracker registers +0.618 ns mean, worst 1,124 ps off | no |
| means of the three trees | matched | 1.934 / 1.942 / 1.962 ns | yes |
| hold buffers | under 8% of cell area | 1,640 buffers, 2.28% | yes |
| power | no limit; typical corner, sustained workload | 113.9 mW | |
| static IR drop | 3% per rail | 0.169% (VSS), 0.104% (VDD), fed at the 341 TopMetal2 crossings per rail | yes |
| scan | eight chains, every chain shifts | 8 chains of 1,032 or 1,033 flops, each starting and ending on clk_core flops; shift simulation passes on sign-off's final netlist | yes |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `narwhal_hst` |
| `tb/` | self-checking testbench and the four-state check |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, our hooks (floorplan, grid, scan, clock tree) and the ECO stage |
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
| `make eco` | the ECO stage: sign-off's parasitics of the base, repair and reroute with `flow/eco.tcl`, antenna rounds with `flow/eco_antennas.tcl`, fill and GDS (variant `eco`) |
| `make views` | the hand-off views of the variant `eco` into `build/views` (see below) |
| `make views-refresh` | copies the rebuilt LEF and Liberty files into `views/` |
| `make views-check` | the LEF check and the Liberty check, each on the built view and on its bad input |
| `make signoff` | rebuilds everything from a clean checkout, runs `signoff run signoff/narwhal_hst.toml` and the own checks |
| `make own-checks` | the four-state check, the scan shift simulation of sign-off's final netlist, the clock check on sign-off's slow parasitics, and the view checks |

`build/` holds every result and is never committed. Flow stages rerun when the content of their inputs or of their section of `flow/config.mk` changes (`scripts/stage_stamps.py`), not when only their dates change.

## Hand-off views

`make views` builds, from the layout that sign-off judges: the routed GDS with the SRAM layouts merged, the abstract LEF (pins on their planned edges, Metal1 to Metal5 obstructed, the TopMetal1 straps as VDD and VSS pins), Liberty views at the slow, typical and fast corners (each written in its own session), the scan-inserted netlist with and without physical cells, SPEF per corner, the `func` and `shift` constraints with the shared crossing file, the skew schedule with each pin's achieved offset, and the scan chains in shift order. The LEF and the three Liberty files are committed under `views/`, and sign-off's `rebuilt` check compares them with the ones just built. The integration notes (`doc/integration.rst`) give pins, clocks, resets, scan, supply and constraints for the chip's top level.
