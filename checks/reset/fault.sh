#!/usr/bin/env bash
# check-reset must fail on release 1.2's netlists, and on four faults planted in them, e.g.
# checks/reset/fault.sh [OUT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -ms "${1:-$root/build/checks/reset_fault}")
failures=0

fail() {
  echo "FAIL check-reset-fault: $*"
  exit 1
}

# Release 1.2's RTL: the released RTL with release 1.1's patch alone
rm -rf "$out"
mkdir -p "$out/design"
cp -r "$root/rtl" "$out/design/rtl"
patch -s -p1 -d "$out/design" < "$root/eco/late_error.patch" > "$out/patch.log" 2>&1 \
  || fail "eco/late_error.patch does not apply"

# Both levels synthesized as make eco-synth does it
files="$out/design/rtl/cdec_pkg.sv $(ls "$out"/design/rtl/*.sv | grep -v '/cdec_pkg\.sv$' | tr '\n' ' ')"
macros="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
declare -A jobs
for block in cdec_part cdec_top; do
  blackboxes=""
  [ $block = cdec_top ] && blackboxes=cdec_part
  mkdir -p "$out/synth/$block"
  SYNTH_TOP=$block SYNTH_OUT=$out/synth/$block SYNTH_PERIOD_PS=7143 SYNTH_MACROS=$macros \
    SYNTH_BLACKBOXES=$blackboxes SYNTH_FILES=$files \
    yosys -c "$root/flow/synth/synth.tcl" > "$out/synth/$block/yosys.log" 2>&1 &
  jobs[$block]=$!
done
for block in cdec_part cdec_top; do
  wait "${jobs[$block]}" || fail "synthesis of $block failed, see $out/synth/$block/yosys.log"
done
part=$out/synth/cdec_part/cdec_part.v
top=$out/synth/cdec_top/cdec_top.v

# A run must fail, and each report must hold the lines that show why
expect() {
  local name=$1 folder=$2
  shift 2
  "$here/run.sh" "$part_input" "$top_input" "$folder" > "$folder.log" 2>&1
  local code=$?
  sed 's/^/  /' "$folder.log"
  [ $code -ne 0 ] || { echo "FAIL fault $name: check-reset passed"; failures=$((failures + 1)); return; }
  while [ $# -gt 0 ]; do
    local report=$1 pattern=$2
    shift 2
    local line
    line=$(grep -Em1 -- "$pattern" "$folder/$report")
    if [ -n "$line" ]; then
      echo "PASS fault $name: $report has '$(sed 's/^ *//' <<< "$line" | cut -c1-160)'"
    else
      echo "FAIL fault $name: no line in $folder/$report matches '$pattern'"
      failures=$((failures + 1))
    fi
  done
}

part_input=$part
top_input=$top
expect release-1.2 "$out/release_1_2" \
  memories.txt "^FAIL reset-memories cdec_part" \
  memories.txt "A_ADDR\[7:0\] +functional: u_part_regs\.coef_addr\[0\.\.7\] \(cleared by rst_n" \
  domains_cdec_part.txt "^FAIL reset-domains cdec_part" \
  domains_cdec_part.txt "u_ring_node\.u_handshake\.req_toggle[^:]* \(ring_clk\): cleared by rst_n" \
  domains_cdec_part.txt "u_ring_node\.u_handshake\.core_req[^:]* \(clk\): cleared by ring_rst_n" \
  domains_cdec_part.txt "u_ring_node\.waiting[^:]* \(ring_clk\): from .*u_core_reset_ring\.stable" \
  domains_cdec_top.txt "^FAIL reset-domains cdec_top" \
  domains_cdec_top.txt "u_ring_node\.u_handshake\.req_toggle[^:]* \(ring_clk\): cleared by rst_n" \
  domains_cdec_top.txt "u_ring_node\.waiting[^:]* \(ring_clk\): from .*u_core_reset_ring_sync\.stable"

# Planted: BIST_EN from a port, a register clocked by a reset, one cleared by a register of the other clock,
# and a partition reset from the wrong port
mkdir -p "$out/planted"
part_input=$out/planted/cdec_part.v
top_input=$out/planted/cdec_top.v
sed -e '/u_coef_mem0\.u_macro  (/,/);/ s/\.A_BIST_EN(bist_en)/.A_BIST_EN(test_mode)/' \
  -e '/u_ring_node\.waiting\$_DFF[A-Z0-9_]*  (/,/);/ s/\.CLK(ring_clk)/.CLK(rst_n)/' \
  -e '/u_ring_node\.status_error\$_DFF[A-Z0-9_]*  (/,/);/ s/\.RESET_B(ring_reset_n)/.RESET_B(\\coef_din[0] )/' \
  "$part" > "$part_input"
sed '/cdec_part u_part0 (/,/);/ s/\.rst_n(rst_n)/.rst_n(ring_rst_n)/' "$top" > "$top_input"
[ "$(diff "$part" "$part_input" | grep -c '^>')" -eq 3 ] || fail "the partition's three plants did not all land"
[ "$(diff "$top" "$top_input" | grep -c '^>')" -eq 1 ] || fail "the top's plant did not land"
expect planted "$out/planted_run" \
  memories.txt "u_coef_mem0\.u_macro A_BIST_EN: A_BIST_EN is driven by test_mode" \
  domains_cdec_part.txt "^ERROR u_ring_node\.waiting has no single clock domain" \
  domains_cdec_part.txt "u_ring_node\.status_error \(ring_clk\): cleared through u_part_regs\.coef_din\[0\] of clk" \
  domains_cdec_top.txt "^ERROR u_part0/rst_n comes from ring_rst_n"

[ $failures -eq 0 ] || fail "$failures expected failures not seen"
echo "PASS check-reset-fault: both checks fail on release 1.2's netlists and on the planted faults"
