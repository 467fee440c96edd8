#!/usr/bin/env bash
# Asynchronous clears in the synthesized netlists, e.g. checks/reset/run.sh PART_NETLIST TOP_NETLIST [OUT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
part_netlist=${1:?partition netlist}
top_netlist=${2:?top netlist}
out=${3:-$root/build/checks/reset}

fail() {
  echo "FAIL check-reset: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
command -v yosys > /dev/null || fail "no yosys"
grep -q "^module cdec_part" "$part_netlist" 2> /dev/null || fail "$part_netlist holds no cdec_part"
grep -q "^module cdec_top" "$top_netlist" 2> /dev/null || fail "$top_netlist holds no cdec_top"
libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
for library in "${libraries[@]}"; do
  [ -s "$library" ] || fail "no Liberty $library"
done
rm -rf "$out"
mkdir -p "$out"

# Netlists as JSON, the partition a black box at the top
read_libraries=$(printf 'read_liberty -lib %s; ' "${libraries[@]}")
yosys -q -p "$read_libraries read_verilog $part_netlist; hierarchy -top cdec_part; write_json $out/cdec_part.json" \
  > "$out/yosys_part.log" 2>&1 || fail "yosys cannot read $part_netlist, see $out/yosys_part.log"
yosys -q -p "$read_libraries read_verilog $part_netlist $top_netlist; blackbox cdec_part; hierarchy -top cdec_top;
  write_json $out/cdec_top.json" > "$out/yosys_top.log" 2>&1 || fail "yosys cannot read $top_netlist, see $out/yosys_top.log"

# Coefficient memories, then every register of each level by domain
status=0
python3 "$here/resets.py" memories --json "$out/cdec_part.json" --top cdec_part --liberty "${libraries[@]}" \
  --report "$out/memories.txt" || status=1
for level in cdec_part cdec_top; do
  python3 "$here/resets.py" domains --json "$out/$level.json" --top $level --liberty "${libraries[@]}" \
    --report "$out/domains_$level.txt" || status=1
done

[ $status -eq 0 ] || fail "see $out/memories.txt, $out/domains_cdec_part.txt and $out/domains_cdec_top.txt"
echo "PASS check-reset: coefficient memories and reset domains of both levels, reports in $out"
