#!/usr/bin/env bash
# Four-state run of the top's RTL in Icarus, e.g. checks/xprop/run.sh [RTL_DIR] [OUT]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/checks/xprop}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "check-xprop: FAIL, $*"
  exit 1
}

[ -s "$rtl/cdec_top.sv" ] || fail "no cdec_top.sv in $rtl"
sources=("$rtl/cdec_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/cdec_pkg.sv" ] || sources+=("$file")
done
models=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$root/tb/cells/sg13g2_slgcp_1.v")

# Icarus warns on every constant select in an always_comb; those lines are left out of the log
mkdir -p "$out"
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -Pxprop_tb.CLK_PERIOD="${CLK_PERIOD:-7.1428}" -o "$out/xprop.vvp" "${sources[@]}" "${models[@]}" \
  "$root/checks/xprop/xprop_tb.sv" 2>&1 | grep -v "constant selects in always_\* processes" > "$out/build.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { cat "$out/build.log"; fail "the RTL does not compile in Icarus"; }

timeout 1200 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1
grep -v '^VCD' "$out/xprop.log" | tail -25
[ "$(grep -c '^XPROP PASS' "$out/xprop.log")" -eq 1 ] && ! grep -q 'XPROP FAIL' "$out/xprop.log" \
  || fail "see $out/xprop.log"
echo "check-xprop: PASS, $(grep '^XPROP PASS' "$out/xprop.log" | cut -d' ' -f3-)"
