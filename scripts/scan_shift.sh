#!/usr/bin/env bash
set -uo pipefail
if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: scripts/scan_shift.sh [NETLIST] [OUT_DIR]"
  exit 0
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:+$(realpath -m "$1")}
out=$(realpath -m "${2:-$root/build/scan_shift}")
cd "$root"

top=narwhal_hst
if [ -z "$netlist" ]; then
  for candidate in build/signoff/$top/layout/final.v build/flow/results/ihp-sg13g2/$top/base/6_final.v; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist found (${netlist:-none given})"
for tool in yosys verilator python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -rf "$out/obj" "$out/sim.log" "$out/scan_shift_tb.sv" "$out/chains.txt"
echo "scan shift: netlist $netlist, output in $out"

# CELL MODELS
# Cells come from the kit's typical Liberty. The clock gate (a state table) and the lockup latch are
# modelled in scan_cells.v, and the SRAMs are black boxes whose outputs read 0.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=$(ls $kit/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib | tr '\n' ' ')
[ -f "$stdcell_lib" ] || fail "$stdcell_lib not found"
yosys -q -l "$out/models.log" -p "
  read_liberty -ignore_miss_func $stdcell_lib
  delete sg13g2_dllrq_1
  write_verilog -noattr $out/cells.v
  design -reset
  read_liberty -lib $sram_libs
  write_verilog -noattr -blackboxes $out/srams.v" || fail "cell models could not be written, see $out/models.log"

# CHAINS AND TESTBENCH
yosys -q -l "$out/netlist.log" -p "
  read_verilog -lib $out/cells.v $out/srams.v
  read_verilog -sv -lib scripts/scan_cells.v
  read_verilog $netlist
  hierarchy -top $top
  write_json $out/netlist.json" || fail "netlist could not be read, see $out/netlist.log"

python3 scripts/scan_chains.py --netlist "$out/netlist.json" --top $top --out "$out" \
  --clocks clk_core clk_cfg clk_tdc --high scan_en scan_mode rst_core_n rst_cfg_n rst_tdc_n \
  --spread "${SCAN_SPREAD:-1}" | tee "$out/structure.log"
structure=${PIPESTATUS[0]}
[ -f "$out/scan_shift_tb.sv" ] || fail "no testbench written"

# SIMULATION
start=$(date +%s)
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 -CFLAGS -O1 --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY \
  --Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" "$out/srams.v" scripts/scan_cells.v "$netlist" "$out/scan_shift_tb.sv" \
  >"$out/verilator.log" 2>&1 || fail "Verilator build failed, see $out/verilator.log"
echo "scan shift: built in $(($(date +%s) - start)) s"

start=$(date +%s)
timeout 600 "$out/obj/scan_shift" >"$out/sim.log" 2>&1
simulation=$?
cat "$out/sim.log"
echo "scan shift: simulated in $(($(date +%s) - start)) s"

chains=$(grep -c '^chain [0-9]*:' "$out/structure.log")
passed=$(grep -c '^chain [0-9]*: PASS' "$out/sim.log")
if [ $structure -ne 0 ] || [ $simulation -ne 0 ] || [ "$passed" -ne "$chains" ] || ! grep -q '^scan shift: PASS' "$out/sim.log"; then
  fail "structure status $structure, simulation status $simulation, $passed of $chains chains passed"
fi
echo "scan shift: PASS, $passed chains"
