#!/usr/bin/env bash
# Testbench runs

set -u
cd "$(dirname "$0")/.."

build_dir=build/tb
period_ns=1.111
jobs=$(nproc)
main_runs=(workload throughput dwrr age admission discard ahb reset random single twin_loop route_lock)
twin_runs=(crossing release_skew_1 release_skew_2 release_skew_15 assert_skew single_vc twin_loop twin_lock)

# Read the options ahead of the run names
fault=""
expect=""
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --jobs) jobs=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --design) design=$2; build_dir=build/tb_$(basename "$design" .json); shift 2 ;;
    *) break ;;
  esac
done

# Design files in the order of the design description, then the macro model
[ -f "$design" ] || { echo "FAIL design description $design is missing"; exit 1; }
read -r -a rtl_files <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
[ "${#rtl_files[@]}" -gt 0 ] || { echo "FAIL design description $design lists no files"; exit 1; }
echo "design $design: ${#rtl_files[@]} RTL files"
rtl_files+=(macros/fakeregfile_128x64.sv tb/cells/icg_model.sv)

# Build a fault case from an edited copy of one design file in its own folder.
# Its header names the file, the runs and the check that must stop them.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || { echo "FAIL fault case $fault is missing"; exit 1; }
  fault_file=$(sed -n 's/^# file: *//p' "$fault")
  expect=$(sed -n 's/^# expect: *//p' "$fault")
  if [ -z "$fault_file" ] || [ -z "$expect" ] || [ ! -f "$fault_file" ]; then
    echo "FAIL fault case $fault names no design file or no expected check"
    exit 1
  fi
  build_dir=$build_dir/fault_$(basename "$fault" .sed)
  mkdir -p "$build_dir/rtl"
  edited="$build_dir/rtl/$(basename "$fault_file")"
  sed -f "$fault" "$fault_file" > "$edited"
  if cmp -s "$fault_file" "$edited"; then
    echo "FAIL fault case $fault changes nothing in $fault_file"
    exit 1
  fi
  echo "fault case $fault: $fault_file edited, expecting $expect"
  diff "$fault_file" "$edited" | sed 's/^/    /'
  for index in "${!rtl_files[@]}"; do
    [ "${rtl_files[$index]}" = "$fault_file" ] && rtl_files[$index]=$edited
  done
  if [ $# -eq 0 ]; then
    read -r -a fault_runs <<< "$(sed -n 's/^# run: *//p' "$fault")"
    set -- "${fault_runs[@]}"
  fi
fi

# Select runs (main:NAME or twin:NAME), all of them by default
selected=()
if [ $# -eq 0 ]; then
  for run in "${main_runs[@]}"; do selected+=("main:$run"); done
  for run in "${twin_runs[@]}"; do selected+=("twin:$run"); done
else
  selected=("$@")
fi

mkdir -p "$build_dir/logs"
passed=0
failed=0

# Build one bench top; a failed build fails every run of that bench
build_bench() {
  local name=$1 top=$2 list=$3
  echo "build $name ($top)"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "$top" -Mdir "$build_dir/$name" -o "$top" \
      "${rtl_files[@]}" -f "$list" > "$build_dir/logs/build_$name.log" 2>&1; then
    echo "build $name failed, see $build_dir/logs/build_$name.log"
    tail -n 20 "$build_dir/logs/build_$name.log"
    return 1
  fi
  return 0
}

need_main=0
need_twin=0
for entry in "${selected[@]}"; do
  case "$entry" in
    main:*) need_main=1 ;;
    twin:*) need_twin=1 ;;
  esac
done

main_ok=0
twin_ok=0
if [ $need_main -eq 1 ]; then build_bench main fabric_router_tb tb/bench.f && main_ok=1; fi
if [ $need_twin -eq 1 ]; then build_bench twin twin_tb tb/twin.f && twin_ok=1; fi

total_start=$(date +%s.%N)
for entry in "${selected[@]}"; do
  bench=${entry%%:*}
  run=${entry#*:}
  log="$build_dir/logs/${bench}_${run}.log"
  if [ "$bench" = main ]; then ok=$main_ok; binary="$build_dir/main/fabric_router_tb"; else ok=$twin_ok; binary="$build_dir/twin/twin_tb"; fi
  if [ $ok -ne 1 ]; then
    echo "FAIL $entry (no build)"
    failed=$((failed + 1))
    continue
  fi

  # Run from the project root with the sign-off period last
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$binary" "+test=$run" ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's closing report and the figures come after the verdict
  last=$(grep -v '^- \|^FIGURE \|^ *$' "$log" | tail -n 1)

  # A fault run, or one given --expect, passes only when the expected check is the first to stop it
  if [ -n "$expect" ]; then
    first=$(grep -m 1 "^ERROR\|BENCH FAIL\|%Error" "$log")
    if [ $status -ne 0 ] && [[ "$first" == *"$expect"* ]]; then
      printf "PASS %-24s %6.2f s, stopped by %s\n" "$entry" "$seconds" "$expect"
      passed=$((passed + 1))
    else
      printf "FAIL %-24s %6.2f s (exit %d), not stopped by %s\n" "$entry" "$seconds" "$status" "$expect"
      failed=$((failed + 1))
    fi
    echo "    ${first:-no failure line}"
    continue
  fi

  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
    printf "PASS %-24s %6.2f s\n" "$entry" "$seconds"
    passed=$((passed + 1))
  else
    printf "FAIL %-24s %6.2f s (exit %d)\n" "$entry" "$seconds" "$status"
    grep -m 5 "^ERROR\|BENCH FAIL\|%Error" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
