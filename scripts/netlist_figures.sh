#!/usr/bin/env bash
# Throughput and latency on the routed netlist, read from the sign-off's gate simulation of
# the final netlist: netlist_figures.sh SIGNOFF_OUT [eco]
# With eco (the CREDIT_INIT 20 ECO, whose bench runs the workload at switch-core credit
# return delays 0 to 4), the figures at a delay of 4 cycles must be there as well: 2.00
# headers a cycle and at most 12 cycles of latency, on one flow and in the unpinned phase.
set -euo pipefail

out=${1:?usage: netlist_figures.sh SIGNOFF_OUT [eco]}
eco=${2:-}
[ -z "$eco" ] || [ "$eco" = eco ] || { echo "FAIL unknown argument $eco"; exit 1; }
folder=$out/gatesim/final
status=0

# FIGURES BY RUN
check() {
    local figure=$1 run=$2 test=$3
    local logs
    logs=$(ls "$folder"/run.test="$run".*.log 2>/dev/null) || true
    if [ -z "$logs" ]; then
        echo "FAIL no run test=$run of the routed netlist in $folder"
        status=1
        return
    fi
    for log in $logs; do
        local value mix name
        name=$(basename "$log" .log)
        value=$(sed -n "s/^FIGURE $figure \\([0-9.]*\\)\$/\\1/p" "$log")
        mix=$(sed -n 's/^workload: \([0-9]* of [0-9]*\) descriptors through segment entries of 3, 6 and 12 ways$/\1/p' "$log")
        if [ -z "$value" ]; then
            echo "FAIL $name: no FIGURE $figure"
            status=1
        elif awk -v v="$value" "BEGIN { exit !(v $test) }"; then
            echo "PASS $name: $figure $value${mix:+, $mix descriptors through 3, 6 and 12 ways}"
        else
            echo "FAIL $name: $figure $value, goal $test"
            status=1
        fi
    done
}

check headers_per_cycle workload ">= 2.0"
check latency_cycles "latency,interleave" "<= 13"
if [ -n "$eco" ]; then
    check headers_per_cycle_d4 workload ">= 2.0"
    check latency_cycles_d4 workload "<= 12"
    check headers_per_cycle_d4_unpinned workload ">= 2.0"
    check latency_cycles_d4_unpinned workload "<= 12"
fi
exit $status
