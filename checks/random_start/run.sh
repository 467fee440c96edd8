#!/usr/bin/env bash
# RTL bench from random start states, e.g. checks/random_start/run.sh [--seeds 1-40] [--tests "bist_busy workload"] [OUT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# options
seed_list=1-40
tests="bist_busy workload"
jobs=8
limit=300
benches="edge plain"
judged=edge
out=$root/build/checks/random_start
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seed_list=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --plain) benches=plain; judged=plain; shift ;;
    -*) echo "FAIL random-start: unknown option $1"; exit 1 ;;
    *) out=$(realpath -ms "$1"); shift ;;
  esac
done

fail() {
  echo "FAIL random-start: $*"
  exit 1
}

# Seed 2 is always in the list, since it is the start at which the top's gate-level simulation fails.
seeds=(2)
for item in ${seed_list//,/ }; do
  case $item in
    *-*) seeds+=($(seq "${item%-*}" "${item#*-}")) ;;
    *) seeds+=("$item") ;;
  esac
done
for seed in "${seeds[@]}"; do
  [[ $seed =~ ^[0-9]+$ && $seed -gt 0 ]] || fail "bad seed '$seed'"
done
read -r -a seeds < <(printf '%s\n' "${seeds[@]}" | sort -nu | tr '\n' ' ')
read -r -a tests <<< "$tests"
[ ${#tests[@]} -gt 0 ] || fail "no test given"
[[ $jobs =~ ^[1-8]$ ]] || fail "--jobs must be 1 to 8"
[[ $limit =~ ^[0-9]*\.?[0-9]+$ ]] || fail "bad time limit '$limit'"
command -v verilator > /dev/null || fail "no verilator"

# sources as the bench script takes them
rtl=("$root/rtl/cdec_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/cdec_pkg.sv" ] || rtl+=("$file")
done
models=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$root/tb/cells/sg13g2_slgcp_1.v")
for file in "${rtl[@]}" "${models[@]}" "$root/tb/cdec_tb.sv" "$here/reset_sync_edge.sv"; do
  [ -s "$file" ] || fail "missing source $file"
done

# builds, side by side, sharing the thread budget
read -r -a bench_list <<< "$benches"
build_jobs=$((jobs / ${#bench_list[@]}))
[ "$build_jobs" -ge 1 ] || build_jobs=1
mkdir -p "$out"
started=$(date +%s)
for bench in "${bench_list[@]}"; do
  edge_source=()
  [ "$bench" = edge ] && edge_source=("$here/reset_sync_edge.sv")
  mkdir -p "$out/$bench"
  rm -rf "$out/$bench/obj" "$out/$bench"/*.log "$out/$bench"/*.result
  timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --x-initial unique --x-assign unique --build-jobs "$build_jobs" --verilate-jobs 1 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$root/tb" --top-module cdec_tb --Mdir "$out/$bench/obj" -o cdec_tb \
    "${rtl[@]}" "${models[@]}" "$root/tb/cdec_tb.sv" "${edge_source[@]}" > "$out/$bench/build.log" 2>&1 &
  echo $! > "$out/$bench/build.pid"
done
broken=""
for bench in "${bench_list[@]}"; do
  if ! wait "$(cat "$out/$bench/build.pid")" || [ ! -x "$out/$bench/obj/cdec_tb" ]; then
    tail -20 "$out/$bench/build.log"
    broken+=" $bench"
  fi
done
[ -z "$broken" ] || fail "the bench does not build:$broken, see $out/BENCH/build.log"
echo "built ${bench_list[*]} in $(( $(date +%s) - started )) s"

# One run of the bench, classified as pass, fail (the bench's own verdict) or error (time-out, crash,
# missing log lines). A run without a verdict is an error, never a pass.
run_one() {
  local bench=$1 test=$2 seed=$3
  local log=$out/$bench/$test.seed$seed.log
  local start verdict detail code seconds
  start=$(date +%s.%N)
  timeout "$limit" "$out/$bench/obj/cdec_tb" +verilator+seed+1 "+test=$test" +period_ns=7.1428 \
    +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=error
  if [ $code -eq 124 ]; then
    detail="time-out after $limit s"
  elif grep -q "BENCH FAIL" "$log"; then
    verdict=fail
    detail=$(grep -m1 -e '^ERROR' -e 'BENCH FAIL' "$log")
  elif ! grep -q '^BENCH PASS' "$log"; then
    detail="no BENCH line, exit $code"
  elif ! grep -q '^summary: .* results and .* compared' "$log"; then
    detail="no summary line"
  elif [ $code -ne 0 ]; then
    detail="exit $code after BENCH PASS"
  elif [ "$bench" = edge ] && ! grep -q '^reset edge: ' "$log"; then
    detail="the reset edge was never applied"
  else
    verdict=pass
    detail=$(sed -n 's/^summary: .*, \([0-9]*\) results and \([0-9]*\) case beats compared.*/\1 results, \2 case beats/p' "$log")
    [ "$bench" = edge ] && detail+=", $(grep -c '^reset edge: ' "$log") reset edges"
  fi
  printf '%s\t%s\t%s\t%s\t%.2f\t%s\n' "$bench" "$test" "$seed" "$verdict" "$seconds" "$detail" \
    > "$out/$bench/$test.seed$seed.result"
}
export -f run_one
export out limit

# runs
for test in "${tests[@]}"; do
  for seed in "${seeds[@]}"; do
    for bench in "${bench_list[@]}"; do
      echo "$bench $test $seed"
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one

# one line per start
results=$out/results.tsv
printf 'bench\ttest\tseed\tverdict\tseconds\tdetail\n' > "$results"
declare -A count_pass count_fail count_error failed_starts
error_starts=""
for test in "${tests[@]}"; do
  for seed in "${seeds[@]}"; do
    line=$(printf '%-10s start %3d' "$test" "$seed")
    note=""
    for bench in "${bench_list[@]}"; do
      result=$out/$bench/$test.seed$seed.result
      if [ -s "$result" ]; then
        IFS=$'\t' read -r _ _ _ verdict seconds detail < "$result"
        cat "$result" >> "$results"
      else
        verdict=error seconds=0 detail="no result"
      fi
      case $verdict in
        pass) count_pass[$bench]=$(( ${count_pass[$bench]:-0} + 1 )) ;;
        fail)
          count_fail[$bench]=$(( ${count_fail[$bench]:-0} + 1 ))
          failed_starts[$bench]+=" $test:$seed"
          note+="  $bench: $detail" ;;
        *)
          count_error[$bench]=$(( ${count_error[$bench]:-0} + 1 ))
          error_starts+=" $bench:$test:$seed ($detail)"
          note+="  $bench: $detail" ;;
      esac
      line+=$(printf '  %-5s %-5s %6.2f s' "$bench" "$verdict" "$seconds")
    done
    echo "$line$note"
  done
done

# summary
starts=$(( ${#tests[@]} * ${#seeds[@]} ))
summary=$out/summary.txt
{
  echo "tests ${tests[*]}, seeds ${seeds[*]}, $jobs jobs, $(( $(date +%s) - started )) s"
  for bench in "${bench_list[@]}"; do
    printf '%-5s %3d of %d starts pass, %d fail, %d errors%s\n' "$bench" "${count_pass[$bench]:-0}" "$starts" \
      "${count_fail[$bench]:-0}" "${count_error[$bench]:-0}" "${failed_starts[$bench]:+, failing:${failed_starts[$bench]}}"
  done
  if [ "$judged" = edge ] && [ -n "${failed_starts[plain]:-}" ]; then
    echo "The plain bench's failures are not judged: Verilator clears an asynchronous reset only on its edge."
  fi
} | tee "$summary"

# verdict
verdict="PASS random-start: ${tests[*]} pass from all ${#seeds[@]} starts on the $judged bench"
if [ -n "$error_starts" ]; then
  verdict="FAIL random-start: runs without a verdict:$error_starts, see $results"
elif [ -n "${failed_starts[$judged]:-}" ]; then
  verdict="FAIL random-start: ${count_fail[$judged]} of $starts starts fail on the $judged bench:${failed_starts[$judged]}"
fi
echo "$verdict" | tee -a "$summary"
[[ $verdict == PASS* ]]
