#!/usr/bin/env bash
# The bench from random start states on the RTL and on the synthesized netlists, e.g.
# checks/random_start/run.sh [--seeds 1-200] [--netlists TOP PART] [--netlist-seeds 1-40] [--rtl DIR] [OUT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# options
seed_list=1-200
netlist_seed_list=1-40
tests="bist_busy workload"
jobs=8
limit=300
rtl_dir=$root/rtl
top_netlist=""
part_netlist=""
out=$root/build/checks/random_start
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seed_list=$2; shift 2 ;;
    --netlist-seeds) netlist_seed_list=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --rtl) rtl_dir=$(realpath -ms "$2"); shift 2 ;;
    --netlists) top_netlist=$(realpath -ms "$2"); part_netlist=$(realpath -ms "$3"); shift 3 ;;
    -*) echo "FAIL random-start: unknown option $1"; exit 1 ;;
    *) out=$(realpath -ms "$1"); shift ;;
  esac
done

fail() {
  echo "FAIL random-start: $*"
  exit 1
}

# Every list also runs start 2, at which the top's gate-level simulation once failed, and the all-ones start.
expand_starts() {
  local item list=(2)
  for item in ${1//,/ }; do
    case $item in
      ones) ;;
      *-*) list+=($(seq "${item%-*}" "${item#*-}")) ;;
      *) list+=("$item") ;;
    esac
  done
  echo ones $(printf '%s\n' "${list[@]}" | sort -nu)
}
read -r -a rtl_starts <<< "$(expand_starts "$seed_list")"
read -r -a netlist_starts <<< "$(expand_starts "$netlist_seed_list")"
for start in "${rtl_starts[@]}" "${netlist_starts[@]}"; do
  [[ $start == ones || ( $start =~ ^[0-9]+$ && $start -gt 0 ) ]] || fail "bad start '$start'"
done
read -r -a tests <<< "$tests"
[ ${#tests[@]} -gt 0 ] || fail "no test given"
[[ $jobs =~ ^[1-8]$ ]] || fail "--jobs must be 1 to 8"
[[ $limit =~ ^[0-9]*\.?[0-9]+$ ]] || fail "bad time limit '$limit'"
command -v verilator > /dev/null || fail "no verilator"

# sources, as the bench script takes them
rtl=("$rtl_dir/cdec_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/cdec_pkg.sv" ] || rtl+=("$file")
done
models=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${rtl[@]}" "${models[@]}" "$root/tb/cells/sg13g2_slgcp_1.v" "$root/tb/cdec_tb.sv"; do
  [ -s "$file" ] || fail "missing source $file"
done

benches=(rtl)
mkdir -p "$out"
rm -rf "$out/rtl" "$out/netlist" "$out/results.tsv" "$out/summary.txt"
mkdir -p "$out/rtl"
sources_rtl=("${rtl[@]}" "${models[@]}" "$root/tb/cells/sg13g2_slgcp_1.v")

# The netlists run on cell models made from the Liberty functions. Their asynchronous clear acts only on its
# edge, with no evaluation at time zero, so a flop that no clock edge or clear edge reaches keeps its start.
if [ -n "$top_netlist" ]; then
  benches+=(netlist)
  mkdir -p "$out/netlist"
  [ -s "$top_netlist" ] || fail "no netlist $top_netlist"
  [ -s "$part_netlist" ] || fail "no netlist $part_netlist"
  grep -q "^module cdec_top" "$top_netlist" || fail "$top_netlist holds no cdec_top"
  grep -q "^module cdec_part" "$part_netlist" || fail "$part_netlist holds no cdec_part"
  read -r -a cells < <("$root/checks/cells.sh" "$out/netlist/cells")
  for file in "${cells[@]}"; do
    [ -s "$file" ] || fail "no cell models, see $out/netlist/cells/yosys.log"
  done
  [ ${#cells[@]} -eq 2 ] || fail "no cell models, see $out/netlist/cells/yosys.log"
  python3 "$root/checks/netlist_names.py" "$top_netlist" "$out/netlist/cdec_top.v" > /dev/null \
    || fail "cannot copy $top_netlist"
  python3 "$root/checks/netlist_names.py" "$part_netlist" "$out/netlist/cdec_part.v" > /dev/null \
    || fail "cannot copy $part_netlist"
  sources_netlist=("$rtl_dir/cdec_pkg.sv" "$out/netlist/cdec_top.v" "$out/netlist/cdec_part.v" "${cells[@]}"
                   "${models[@]}")
fi

# builds, side by side, sharing the thread budget
build_jobs=$((jobs / ${#benches[@]}))
[ "$build_jobs" -ge 1 ] || build_jobs=1
started=$(date +%s)
for bench in "${benches[@]}"; do
  sources_name=sources_$bench[@]
  timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --x-initial unique --x-assign unique --build-jobs "$build_jobs" --verilate-jobs 1 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$root/tb" --top-module cdec_tb --Mdir "$out/$bench/obj" -o cdec_tb \
    "${!sources_name}" "$root/tb/cdec_tb.sv" > "$out/$bench/build.log" 2>&1 &
  echo $! > "$out/$bench/build.pid"
done
broken=""
for bench in "${benches[@]}"; do
  if ! wait "$(cat "$out/$bench/build.pid")" || [ ! -x "$out/$bench/obj/cdec_tb" ]; then
    tail -20 "$out/$bench/build.log"
    broken+=" $bench"
  fi
done
[ -z "$broken" ] || fail "the bench does not build:$broken, see $out/BENCH/build.log"
echo "built ${benches[*]} in $(( $(date +%s) - started )) s"

# One run of the bench, classified as pass, fail (the bench's own verdict) or error (time-out, crash,
# missing log lines). A run without a verdict is an error, never a pass.
run_one() {
  local bench=$1 test=$2 start=$3
  local log=$out/$bench/$test.$start.log
  local begin verdict detail code seconds random
  random=(+verilator+rand+reset+2 "+verilator+seed+$start")
  [ "$start" = ones ] && random=(+verilator+rand+reset+1)
  begin=$(date +%s.%N)
  timeout "$limit" "$out/$bench/obj/cdec_tb" +verilator+seed+1 "+test=$test" +period_ns="${CLK_PERIOD:-7.1428}" "${random[@]}" \
    > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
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
  else
    verdict=pass
    detail=$(sed -n 's/^summary: .*, \([0-9]*\) results and \([0-9]*\) case beats compared.*/\1 results, \2 case beats/p' "$log")
  fi
  printf '%s\t%s\t%s\t%s\t%.2f\t%s\n' "$bench" "$test" "$start" "$verdict" "$seconds" "$detail" \
    > "$out/$bench/$test.$start.result"
}
export -f run_one
export out limit

# runs, longest first (netlists, then the last test), from the repository root where the bench finds its cases
cd "$root"
for (( index = ${#tests[@]} - 1; index >= 0; index-- )); do
  test=${tests[index]}
  for (( bench_index = ${#benches[@]} - 1; bench_index >= 0; bench_index-- )); do
    bench=${benches[bench_index]}
    starts_name=${bench}_starts[@]
    for start in "${!starts_name}"; do
      echo "$bench $test $start"
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one

# results, failures and errors in full
results=$out/results.tsv
printf 'bench\ttest\tstart\tverdict\tseconds\tdetail\n' > "$results"
declare -A count_pass count_fail count_error count_runs cpu
failed="" errors=""
for bench in "${benches[@]}"; do
  starts_name=${bench}_starts[@]
  for test in "${tests[@]}"; do
    for start in "${!starts_name}"; do
      result=$out/$bench/$test.$start.result
      if [ -s "$result" ]; then
        IFS=$'\t' read -r _ _ _ verdict seconds detail < "$result"
        cat "$result" >> "$results"
      else
        verdict=error seconds=0 detail="no result"
      fi
      count_runs[$bench]=$(( ${count_runs[$bench]:-0} + 1 ))
      cpu[$bench]=$(echo "${cpu[$bench]:-0} + $seconds" | bc)
      case $verdict in
        pass) count_pass[$bench]=$(( ${count_pass[$bench]:-0} + 1 )) ;;
        fail)
          count_fail[$bench]=$(( ${count_fail[$bench]:-0} + 1 ))
          failed+=" $bench:$test:$start"
          printf '%-7s %-10s start %-4s fail   %s\n' "$bench" "$test" "$start" "$detail" ;;
        *)
          count_error[$bench]=$(( ${count_error[$bench]:-0} + 1 ))
          errors+=" $bench:$test:$start ($detail)"
          printf '%-7s %-10s start %-4s error  %s\n' "$bench" "$test" "$start" "$detail" ;;
      esac
    done
  done
done

# summary
summary=$out/summary.txt
{
  echo "tests ${tests[*]}, $jobs jobs, $(( $(date +%s) - started )) s"
  echo "rtl     starts ${rtl_starts[0]} and ${rtl_starts[1]} to ${rtl_starts[-1]} (${#rtl_starts[@]}), $rtl_dir"
  if [ -n "$top_netlist" ]; then
    echo "netlist starts ${netlist_starts[0]} and ${netlist_starts[1]} to ${netlist_starts[-1]} (${#netlist_starts[@]}), $top_netlist, $part_netlist"
  else
    echo "netlist not run, no netlists given"
  fi
  for bench in "${benches[@]}"; do
    printf '%-7s %3d of %d runs pass, %d fail, %d errors, %.0f s of runs\n' "$bench" "${count_pass[$bench]:-0}" \
      "${count_runs[$bench]}" "${count_fail[$bench]:-0}" "${count_error[$bench]:-0}" "${cpu[$bench]}"
  done
} | tee "$summary"

# verdict
total=0
for bench in "${benches[@]}"; do
  total=$(( total + count_runs[$bench] ))
done
verdict="PASS random-start: ${tests[*]} pass from every start, $total runs on ${benches[*]}"
if [ -n "$errors" ]; then
  verdict="FAIL random-start: runs without a verdict:$errors, see $results"
elif [ -n "$failed" ]; then
  verdict="FAIL random-start: $(( ${count_fail[rtl]:-0} + ${count_fail[netlist]:-0} )) of $total runs fail:$failed"
fi
echo "$verdict" | tee -a "$summary"
[[ $verdict == PASS* ]]
