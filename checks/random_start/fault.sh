#!/usr/bin/env bash
# check-random-start must fail on a copy of the design whose clock gates stay shut in reset, on the RTL and on
# the netlists synthesized from it, and on a run cut by its time limit, e.g.
# checks/random_start/fault.sh [--seeds 1-200] [--netlist-seeds 1-40] [--jobs 8] [OUT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
expect=$root/checks/physical/expect.sh
patch_file=$root/tests/faults/clock_gate_shut_in_reset.patch

options=()
out=$root/build/checks/random_start_fault
while [ $# -gt 0 ]; do
  case $1 in
    --seeds|--netlist-seeds|--jobs) options+=("$1" "$2"); shift 2 ;;
    -*) echo "FAIL random-start-fault: unknown option $1"; exit 1 ;;
    *) out=$(realpath -ms "$1"); shift ;;
  esac
done

fail() {
  echo "FAIL random-start-fault: $*"
  exit 1
}

# planted copy
rm -rf "$out"
mkdir -p "$out/design"
cp -r "$root/rtl" "$out/design/rtl"
patch -s -p1 -d "$out/design" < "$patch_file" > "$out/patch.log" 2>&1 || fail "$patch_file does not apply"
cmp -s "$root/rtl/cdec_clock_gate.sv" "$out/design/rtl/cdec_clock_gate.sv" && fail "the patch changed nothing"

# both levels synthesized from the copy, with the flow's script and settings
files="$out/design/rtl/cdec_pkg.sv $(ls "$out"/design/rtl/*.sv | grep -v '/cdec_pkg\.sv$' | tr '\n' ' ')"
macros="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
for block in cdec_part cdec_top; do
  blackboxes=""
  [ $block = cdec_top ] && blackboxes=cdec_part
  mkdir -p "$out/synth/$block"
  SYNTH_TOP=$block SYNTH_OUT=$out/synth/$block SYNTH_PERIOD_PS=7143 SYNTH_MACROS=$macros \
    SYNTH_BLACKBOXES=$blackboxes SYNTH_FILES=$files \
    yosys -c "$root/flow/synth/synth.tcl" > "$out/synth/$block/yosys.log" 2>&1 \
    || fail "synthesis of $block from the planted copy failed, see $out/synth/$block/yosys.log"
done

# Both benches must catch the planted gate.
"$expect" random-start-planted fail "runs fail: rtl:[a-z_]+:[0-9]+.* netlist:[a-z_]+:[0-9a-z]+" -- \
  "$here/run.sh" "${options[@]}" --rtl "$out/design/rtl" \
  --netlists "$out/synth/cdec_top/cdec_top.v" "$out/synth/cdec_part/cdec_part.v" "$out/planted" || exit 1

# A run that its time limit cuts is an error, never a pass.
"$expect" random-start-time-out fail "without a verdict: rtl:bist_busy:ones \(time-out after 0.05 s\)" -- \
  "$here/run.sh" --seeds 1 --tests bist_busy --limit 0.05 --jobs 4 "$out/time_out" || exit 1
