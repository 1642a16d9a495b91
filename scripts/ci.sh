#!/bin/sh
# Checks of every landing

config=signoff/fabric_router_2_2.toml
grade_config=signoff/fabric_router_3_1.toml
passed=0
failed=0
failures=""

# Run one step, report it and count it
step() {
    name=$1
    shift
    echo "CI: $name started at $(date -u +%H:%M:%S)"
    if "$@"; then
        echo "CI: $name passed"
        passed=$((passed + 1))
    else
        echo "CI: $name FAILED"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# Tools of the flow
step tools_present make tools-present

# Sign-off of the specification's lock, revision 3's design files, benches, mutants and coverage
step signoff_function signoff run $config -j 8 --only lock,design,bench,mutants,coverage

# The 1 GHz part's lock and design file
step signoff_grade signoff run $grade_config -j 8 --only lock,design

# Every run of both benches on revision 3, the two-router bench included, with the local cell models
step bench_runs make bench

# The runs of the faults that revision 3 mends, which must fail on revision 2
step bench_revision_faults make bench-revision-faults BENCH_JOBS=4

# Edited copies of the RTL that the bench's own assertions must stop
step bench_faults make bench-faults BENCH_FAULT_JOBS=7 BENCH_JOBS=2

# No control output unknown after reset, from an unknown start in four states
step four_state make four-state

# Flow of release 2.2 through global placement, on the L die with its spare cells, with its own checks and their
# deliberate faults
step flow_global_place make r22-ci-place
step flow_check_faults make r22-ci-place-faults
step equivalence make r22-ci-equivalence

# Early sign-off of constraints and taps on the placed design
step placed_def make r22-placed-def
step signoff_early signoff run $config -j 8 --early build/r22/results/3_place.def

# Floorplan, scan and cell-list targets on the placed design
step floorplan make r22-check-floorplan
step floorplan_fault make r22-check-floorplan-fault
step cell_lists make r22-check-cells
step cell_lists_fault make r22-check-cells-fault

# The split of the router's markers on the L, on a report with markers that must count
step route_markers_fault make route-markers-fault

echo "CI: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
