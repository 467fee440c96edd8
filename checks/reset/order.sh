#!/usr/bin/env bash
# Reset order at the ring nodes' handshakes on final layouts, e.g.
# checks/reset/order.sh --part NETLIST PARASITICS --top NETLIST PARASITICS PART_VIEWS [--out OUT] [--bound NS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/checks/reset_order
# The toggle's change must trail the level by the two capture flops' setup and hold window and
# this much more, the specification's 0.05 ns hold uncertainty at each of the two clock pins.
bound=0.1
part=()
top=()

fail() {
  echo "FAIL check-reset-order: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --part) [ $# -ge 3 ] || fail "--part takes a netlist and a parasitics folder"; part=("$2" "$3"); shift 3 ;;
    --top) [ $# -ge 4 ] || fail "--top takes a netlist, a parasitics folder and the partition's views"; top=("$2" "$3" "$4"); shift 4 ;;
    --out) [ $# -ge 2 ] || fail "--out takes a folder"; out=$2; shift 2 ;;
    --bound) [ $# -ge 2 ] || fail "--bound takes a time in ns"; bound=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ ${#part[@]} -gt 0 ] || [ ${#top[@]} -gt 0 ] || fail "no level given"
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
command -v sta > /dev/null || fail "no sta"
rm -rf "$out"
mkdir -p "$out"

cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
declare -A cell_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A macro_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)
status=0
judged=""

# One sta session a level and corner, which must print both orders and end
session() {
  local level=$1 netlist=$2 parasitics=$3 views=$4 corner=$5
  local name="reset-order $level $corner"
  local spef=$parasitics/${cell_corner[$corner]}.spef
  local libs=("$cells/sg13g2_stdcell_${cell_corner[$corner]}.lib")
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    libs+=("$memories/${macro}_${macro_corner[$corner]}.lib")
  done
  [ -z "$views" ] || libs+=("$views/cdec_part_$corner.lib")
  local file
  for file in "$netlist" "$spef" "${libs[@]}"; do
    if [ ! -s "$file" ]; then
      echo "FAIL $name: no file $file"
      status=1
      return
    fi
  done
  grep -q "^module $level\b" "$netlist" || { echo "FAIL $name: $netlist holds no $level"; status=1; return; }

  local log=$out/${level}_$corner.log
  LEVEL=$level CORNER=$corner BOUND=$bound OUT=$out NETLIST=$netlist SPEF=$spef LIBS="${libs[*]}" \
    sta -no_init -no_splash -exit "$here/order.tcl" > "$log" 2>&1
  local code=$?
  local lines
  lines=$(grep -E "^(PASS|FAIL|info) reset-order " "$log")
  [ -z "$lines" ] || echo "$lines"
  local verdicts
  verdicts=$(grep -cE "^(PASS|FAIL) reset-order $level (ring|core) $corner:" <<< "$lines")
  if grep -q "^FAIL" <<< "$lines"; then
    status=1
  elif [ $code -ne 0 ] || [ "$verdicts" -ne 2 ] || ! grep -q "^reset-order end$" "$log"; then
    echo "FAIL $name: sta gave $code with $verdicts of 2 verdicts, see $log"
    status=1
  fi
  judged="$judged $level/$corner"
}

for corner in slow fast; do
  [ ${#part[@]} -eq 0 ] || session cdec_part "${part[0]}" "${part[1]}" "" $corner
  [ ${#top[@]} -eq 0 ] || session cdec_top "${top[0]}" "${top[1]}" "${top[2]}" $corner
done

[ $status -eq 0 ] || fail "see the lines above and the reports in $out"
echo "PASS check-reset-order:$judged, reports in $out"
