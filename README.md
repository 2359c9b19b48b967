# Narwhal-HST

Narwhal-HST is the partial-histogram engine of an automotive scanning lidar receiver. One block serves the 16 zones of one half of a scan column: four converter lanes deliver 13-bit timestamps (250 ps bins over a 2.048 us shot), every timestamp updates its zone's 256-bin coarse histogram and, inside one of the zone's two fine windows, a 64-bin fine histogram. At frame end the block streams each zone's best coarse bins and its fine windows to the peak-extraction DSP and clears both histograms. It is one flat block on IHP SG13G2 at 120 MHz, with eight two-port SRAMs and three clocks.

![routed layout, run r03](runs/r03_final.png)

The RTL is frozen at commit 1503f83 (see the specification, section RTL freeze). The block is **not signed off**. The figures below come from the runs named in the table, at the commits given there.

## Targets and results

The first complete sign-off run, on the routed r03 database, ends in SIGNOFF FAIL with 25 checks passed, among them DRC, LVS, IR, routing, antennas, equivalence, gate-level simulation and the function checks. It misses timing (setup on the readout beat path, small hold misses), electrical limits on the readout index and the clock slew of four pins; crossings and the record failed at the time and pass with the committed configuration. `signoff/pending` lists each miss, and the fixes are committed but not yet routed. Figures from r02 and r03 are otherwise from the flow's own reports (placement parasitics, or the flow's extraction after routing); the clock figures are from `scripts/clock_check.tcl` after the tree with placement parasitics. Sign-off's own figures replace them as its runs complete.

| target | requirement | measured | run, commit |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at the slow corner | placed WNS +0.433 ns; routed WNS -3.04 ns at sign-off on the readout beat path (not met; the readout gained a register stage in 6a527eb, not yet routed) | r02 c1c9997; r03 7bf29ba |
| throughput | 400 M/s with zones spread | 400 M/s (bench, LANDED register) | bench, 96113b6 |
| readout | at most 600 cycles | 543 cycles | bench, 96113b6 |
| cells | about 30,000 placed in the requirements; 66,400 synthesized and about 79,000 placed in the specification (section Budgets) | 79,040 placed at NCAND = 3 | r03, 7bf29ba |
| utilization | 52% at the floorplan | 52.1% | r02, c1c9997 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna violations, sign-off DRC passes (862 rules) | r03, 7bf29ba |
| insertion delay | at most 2.7 ns | 2.24 ns (clk_core), 2.03 ns (clk_cfg), 2.00 ns (clk_tdc) after the tree hook, placement parasitics | tree hook on r03's placement, f160cdc |
| skew per domain | at most 0.8 ns with offsets | 0.68 / 0.09 / 0.06 ns (core / cfg / tdc), same conditions | f160cdc |
| port registers | within 0.3 ns | 0.20 ns, same conditions | f160cdc |
| skew schedule | each offset within 150 ps | SRAM pins -0.354 ns (worst 38 ps off), trackers +0.162 ns (worst 67 ps off), same conditions | f160cdc |
| hold buffers | under 8% of cell area | 0.55% with the tree hook; 1,316 buffers with the stock tree | f160cdc; r03 |
| static IR drop | 3% per rail | 0.18% (VSS), 0.11% (VDD) at 121.8 mW, fed at the 341 TopMetal2 crossings per rail | sign-off of r03, 7bf29ba |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `narwhal_hst` |
| `tb/` | self-checking testbench and the four-state check |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our hooks (floorplan, grid, scan, clock tree) |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | own checks and reports |
| `doc/` | specification, interface, verification notes, design review |
| `runs/` | table of runs and their records |

## Tools

The project needs the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff run signoff/narwhal_hst.toml` signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, sign-off of lock, design, bench and mutants, the flow through global placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `scripts/xcheck.sh --self-test` | four-state Icarus check of the control outputs after reset |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/views` |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/narwhal_hst.toml` and the own checks (four-state, scan shift, clock) |

`build/` holds every result and is never committed.
