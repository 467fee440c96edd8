#!/usr/bin/env bash
# Build the testbench with Verilator and run it, e.g. tests/bench/run.sh workload bist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
defines=${DEFINES:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

all_runs=(workload bist bist_busy backpressure col_error coef_refuse reset_core reset_ring
          reset_both reset_handshake ring_regs short_rows)
runs=()
extra=()
for arg in "$@"; do
  case $arg in
    +*) extra+=("$arg") ;;
    *) runs+=("$arg") ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${all_runs[@]}")
fi

# sources: package first, then the RTL, the kit's SRAM models and our clock gate
rtl_dir=${RTL_DIR:-$root/rtl}
rtl=("$rtl_dir/cdec_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/cdec_pkg.sv" ] || rtl+=("$file")
done
models=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$root/tb/cells/sg13g2_slgcp_1.v")

# Sign-off's bench may not look inside the design, so the clock gate check is bound in here only
checks=("$root/tests/bench/clock_gates.sv")

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL $defines \
  --x-initial unique --x-assign unique --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -I"$root/tb" --top-module cdec_tb --Mdir "$build/obj" -o cdec_tb \
  "${rtl[@]}" "${models[@]}" "$root/tb/cdec_tb.sv" "${checks[@]}" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# runs, from the repository root as sign-off runs them
failed=0
total=0
cd "$root"
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  "$build/obj/cdec_tb" +verilator+seed+1 "+test=$run" "${extra[@]}" +period_ns="${CLK_PERIOD:-7.1428}" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1 || true)
  if grep -q "BENCH FAIL" "$log" || [ "$verdict" != "BENCH PASS" ]; then
    failed=1
    printf '%-16s FAIL %7.2f s  %s\n' "$run" "$seconds" "$(grep -m1 -e ERROR -e 'BENCH FAIL' "$log" || echo "$verdict")"
  else
    printf '%-16s pass %7.2f s\n' "$run" "$seconds"
  fi
  grep '^FIGURE ' "$log" || true
done
printf '%-16s      %7.2f s\n' total "$total"
exit $failed
