#!/bin/bash
# usage: scripts/four_state.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/checks/four_state
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

# build
echo "four_state: building upa_four_state_tb from $rtl with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o $out/sim.vvp -s upa_four_state_tb \
    $rtl/upa_pkg.sv $(ls $rtl/*.sv | grep -v '/upa_pkg.sv$') \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    tests/four_state_tb.sv > $out/build.log 2>&1; then
  grep -v 'sorry:' $out/build.log | tail -n 20
  echo "four_state: FAIL, build error (see $out/build.log)"
  exit 1
fi

# run
echo "four_state: checking ahb_hreadyout, ahb_hresp and irq on every clk and hclk edge after reset,"
echo "four_state: and ahb_hrdata at the end of every read data phase, for 4800 samples"
status=0
vvp -n $out/sim.vvp > $out/run.log 2>&1 || status=$?
grep -E 'FOUR_STATE|FATAL' $out/run.log || true

if [ $status -ne 0 ] || grep -q 'FOUR_STATE FAIL' $out/run.log || ! grep -q '^FOUR_STATE PASS' $out/run.log; then
  echo "four_state: FAIL (vvp exit $status, log $out/run.log)"
  exit 1
fi
echo "four_state: PASS, no unknown control output or read data"
