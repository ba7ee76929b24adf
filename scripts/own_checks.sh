#!/usr/bin/env bash
# Own checks on the final design

final=${1:-build/sce/final}
failed=()

# Run one check and keep going
check() {
    local name=$1
    shift
    echo "own-checks: $name"
    if ! "$@"; then
        failed+=("$name")
    fi
}

check floorplan python3 scripts/check_floorplan.py "$final/sce.def"
check route_overflow python3 scripts/check_route_overflow.py build/sce/flow/STATUS
check scan_en_timed python3 scripts/check_scan_en_timed.py constraints/sce_shift.sdc
check slvt python3 scripts/measure_slvt.py "$final/sce.def"
check loads python3 scripts/measure_loads.py "$final/sce.def"
check stage_slack make --no-print-directory measure-stage-slack MEASURE_DEF="$final/sce.def" MEASURE_SPEF="$final/sce.spef"
check clocks make --no-print-directory measure-clocks MEASURE_DEF="$final/sce.def" MEASURE_SPEF="$final/sce.spef"
check scan_shift make --no-print-directory scan-shift MEASURE_NETLIST="$final/sce.v"
check reset_xcheck make --no-print-directory reset-xcheck MEASURE_NETLIST="$final/sce.v"
check latency make --no-print-directory latency-netlist MEASURE_NETLIST="$final/sce.v"
check views make --no-print-directory views-check

# Report the misses
if [ ${#failed[@]} -ne 0 ]; then
    echo "own-checks: failed: ${failed[*]}"
    exit 1
fi
echo "own-checks: passed"
