#!/usr/bin/env bash
# check-reset-order must pass on a routed partition and fail on a copy with delay cells in front of both level
# synchronizers, e.g. checks/reset/order_fault.sh PART_ODB [OUT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
odb=${1:?partition database}
out=$(realpath -ms "${2:-$root/build/checks/reset_order_fault}")
# Six cells add about 4 ns at the slow corner and 1.6 ns at the fast one, well beyond the margins of a good
# partition (at most 2.3 and 0.8 ns)
delays=6
failures=0

fail() {
  echo "FAIL check-reset-order-fault: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
command -v openroad > /dev/null || fail "no openroad"
[ -s "$odb" ] || fail "no database $odb"
rm -rf "$out"
mkdir -p "$out/good" "$out/delayed"

# Netlist and parasitics of a database, the capacitance scaled per corner as sign-off's extraction rules are
views() {
  local database=$1 folder=$2
  ODB=$database NETLIST=$folder/cdec_part.v openroad -no_init -exit -threads 2 "$root/checks/physical/write_netlist.tcl" \
    > "$folder/netlist.log" 2>&1 || fail "no netlist from $database, see $folder/netlist.log"
  ODB=$database SPEF=$folder/nominal.spef RCX_RULES=$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules \
    openroad -no_init -exit -threads 2 "$root/flow/lib/extract.tcl" > "$folder/extract.log" 2>&1 \
    || fail "no parasitics from $database, see $folder/extract.log"
  grep -q "^\*C_UNIT 1 PF" "$folder/nominal.spef" || fail "unexpected C_UNIT in $folder/nominal.spef"
  mkdir -p "$folder/parasitics"
  sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' "$folder/nominal.spef" > "$folder/parasitics/slow_1p08V_125C.spef"
  sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' "$folder/nominal.spef" > "$folder/parasitics/fast_1p32V_m40C.spef"
}

# The database as it is, then the copy with the delay cells, routed incrementally
views "$odb" "$out/good"
LIBS=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib ODB=$odb DELAYS=$delays \
  OUT_ODB=$out/delayed/cdec_part.odb openroad -no_init -no_splash -exit "$here/order_fault.tcl" > "$out/delayed/fault.log" 2>&1 \
  || fail "the delay cells could not be put in, see $out/delayed/fault.log"
[ "$(grep -c "^order fault: $delays delay cells in front of" "$out/delayed/fault.log")" -eq 2 ] \
  || fail "not both chains went in, see $out/delayed/fault.log"
views "$out/delayed/cdec_part.odb" "$out/delayed"

"$here/order.sh" --part "$out/good/cdec_part.v" "$out/good/parasitics" --out "$out/good/run" > "$out/good.log" 2>&1
code=$?
sed 's/^/  /' "$out/good.log"
if [ $code -eq 0 ] && grep -q "^PASS check-reset-order" "$out/good.log"; then
  echo "PASS fault good: the database as it is passes"
else
  echo "FAIL fault good: the database as it is gave exit $code"
  failures=$((failures + 1))
fi

"$here/order.sh" --part "$out/delayed/cdec_part.v" "$out/delayed/parasitics" --out "$out/delayed/run" > "$out/delayed.log" 2>&1
code=$?
sed 's/^/  /' "$out/delayed.log"
[ $code -ne 0 ] || { echo "FAIL fault delayed: check-reset-order passed"; failures=$((failures + 1)); }
for order in ring core; do
  for corner in slow fast; do
    margin=$(grep -Em1 "^FAIL reset-order cdec_part $order $corner: " "$out/delayed.log" | grep -Eo "margin -[0-9.]+ ns")
    if [ -n "$margin" ]; then
      echo "PASS fault delayed $order $corner: fails with $margin"
    else
      echo "FAIL fault delayed $order $corner: no failing line with a negative margin"
      failures=$((failures + 1))
    fi
  done
done

[ $failures -eq 0 ] || fail "$failures expected outcomes not seen"
echo "PASS check-reset-order-fault: the routed partition passes, and both orders fail at both corners with $delays delay cells"
