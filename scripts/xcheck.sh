#!/usr/bin/env bash
# Four-state simulation in Icarus: after reset no control output of narwhal_hst may be unknown.
# RTL_DIR selects the sources (default rtl/); xcheck.sh --self-test also runs the known-bad case.
set -u
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"

run() {
  local rtl=$1
  local name=$2
  local sources
  sources=$(python3 -c 'import json,sys; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
  iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$out/$name.vvp" -s xcheck_tb $sources \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $cells tb/xcheck_tb.sv > "$out/$name.build.log" 2>&1 \
    || { echo "xcheck $name: build failed"; tail -5 "$out/$name.build.log"; return 1; }
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep XCHECK "$out/$name.log"
  grep -q "^XCHECK PASS" "$out/$name.log"
}

run "${RTL_DIR:-rtl}" rtl || exit 1

if [ "${1:-}" = "--self-test" ]; then
  # A reset removed from the held write address flag must make the check fail.
  bad=$out/bad_rtl
  rm -rf "$bad"
  cp -r rtl "$bad"
  sed -f tests/cases/xcheck/no_aw_held_reset.sed rtl/nw_cfg_regs.sv > "$bad/nw_cfg_regs.sv"
  if cmp -s rtl/nw_cfg_regs.sv "$bad/nw_cfg_regs.sv"; then
    echo "xcheck self-test: the bad case changed nothing"
    exit 1
  fi
  if run "$bad" bad; then
    echo "xcheck self-test: the bad case passed"
    exit 1
  fi
  echo "xcheck self-test: the bad case failed as it must"
fi
