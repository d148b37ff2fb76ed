#!/usr/bin/env bash
# Runs the ECO bench on copies that must fail, and fails unless each fails as it must:
# the copy built with CREDIT_INIT 18 or 16 misses two headers a cycle at credit return
# delay 4, copies whose resets leave the credits wrong are caught by the reset runs, a
# bench whose unpinned phase reuses its entries too soon says so, a copy that keeps
# a wrong routing entry beside a queue row is caught by its pin count, and a copy with
# the rst_n timing of release 1.0 raises an AXI4-Lite ready in the core reset.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${ECO_FAULT_BUILD:-build/eco/faults}
rev=${REV:-base}
failed=0

# CASES
# name, depth, fault patch or -, bench entry, lines that must be in the log, and a line
# that must not be there or -
cases=(
    "depth18|18|-|+test=workload|BENCH FAIL.*unpinned headers into one queue at credit return delay 4 takes 1\.800 headers a cycle|BENCH FAIL.*single flow at credit return delay"
    "depth16|16|-|+test=workload|BENCH FAIL.*single flow at credit return delay 4 takes 1\.778 headers a cycle;BENCH FAIL.*unpinned headers into one queue at credit return delay 4 takes 1\.600 headers a cycle|-"
    "hop_credit_reset_16|20|eco/faults/hop_credit_reset_16.patch|+test=rst_credit|BENCH FAIL.*core reset in mid-traffic with queues 0 and 16 short of credit: 01c0 reads 00000010 just after the reset|-"
    "dequeue_credit_reset_16|20|eco/faults/dequeue_credit_reset_16.patch|+test=rst_credit|BENCH FAIL.*core reset in mid-traffic with queues 0 and 16 short of credit: header [0-9]* presented in cycle|-"
    "hop_credit_axi_reset|20|eco/faults/hop_credit_axi_reset.patch|+test=rst_credit|BENCH FAIL.*AXI4-Lite reset in mid-traffic with queue 16 short of credit: 01c0 reads 00000014 just after the reset|-"
    "unpinned_two_entries|20|eco/faults/unpinned_two_entries.patch|+test=workload|BENCH FAIL.*bench: [0-9]* headers of the unpinned phase may have found their entry pinned|-"
    "row_entry_write_inverted|20|eco/faults/row_entry_write_inverted.patch|+test=hold|BENCH FAIL.*PINNED, pin counts of two entries in every row, lane 0 alone, drained|-"
    "axi_reset_unmended|20|eco/faults/axi_reset_unmended.patch|+test=rst_core_axi|BENCH FAIL.*rst_core_axi, .*: axi_[a-z]*ready.* high in aclk cycle [0-9]* after rst_n fell (aclk rising at the [a-z]* clk edge after it), which ends in clk cycle [0-9]*, a cycle of the core reset|-"
)

for entry in "${cases[@]}"; do
    IFS='|' read -r name depth fault plusargs musts must_not <<< "$entry"
    out=$build/$name
    mkdir -p "$out"
    log=$out/$rev/$(echo "$plusargs" | tr -d '+' | tr ' ' ',').log
    rm -f "$log"
    fault_path=
    [ "$fault" = - ] || fault_path=$fault

    # Depth 16 without a fault is release 1.0, so it leaves eco/axi_reset.patch out.
    release=0
    [ "$depth" = 16 ] && [ "$fault" = - ] && release=1
    status=0
    ECO_DEPTH_BUILD=$out ECO_FAULT=$fault_path ECO_CREDIT_ONLY=$release REV=$rev scripts/eco_bench_depth.sh "$depth" "$plusargs" \
        > "$out/bench.log" 2>&1 || status=$?
    ok=1
    if [ "$status" -eq 0 ]; then
        echo "$name: the bench passed"
        ok=0
    fi
    if [ ! -f "$log" ]; then
        echo "$name: no run log $log"
        tail -5 "$out/bench.log"
        ok=0
    else
        IFS=';' read -ra patterns <<< "$musts"
        for pattern in "${patterns[@]}"; do
            grep -q -- "$pattern" "$log" || { echo "$name: no line matches '$pattern'"; ok=0; }
        done
        if [ "$must_not" != - ] && grep -q -- "$must_not" "$log"; then
            echo "$name: a line matches '$must_not'"
            ok=0
        fi
    fi

    # Depth 16 must be the RTL of release 1.0 byte for byte.
    if [ "$release" = 1 ] && ! diff -r rtl "$out/$rev/src/rtl" > /dev/null; then
        echo "$name: the copy's RTL differs from rtl/"
        ok=0
    fi

    if [ "$ok" -eq 1 ]; then
        echo "$name: fails as it must"
        grep -e "BENCH FAIL" -e "^FIGURE headers_per_cycle_d4" "$log" | head -6
    else
        failed=$((failed + 1))
    fi
done
[ "$failed" -eq 0 ]
