#!/usr/bin/env bash
# Builds the testbench with Verilator and runs every plusargs entry of the design file.
# REV=final takes design.final.json, whose defines select the final revision.
# BENCH_ECO=1 takes design.eco.json or design.eco.final.json instead, whose sources lie
# in the copy that make eco-src patches.
set -euo pipefail
cd "$(dirname "$0")/.."

rev=${REV:-base}
eco=${BENCH_ECO:-0}
case "$eco" in
    0) stem=design;     out=${BENCH_BUILD:-build/bench};     copy= ;;
    1) stem=design.eco; out=${BENCH_BUILD:-build/bench_eco}; copy=build/eco/src/ ;;
    *) echo "BENCH_ECO is 0 or 1, not $eco"; exit 1 ;;
esac
case "$rev" in
    base)  design=$stem.json ;;
    final) design=$stem.final.json; out=${out}_final ;;
    *)     echo "REV is base or final, not $rev"; exit 1 ;;
esac
mkdir -p "$out"

# ECO COPY
# The copy is brought up to date first, so that the bench never runs on a stale patch.
# The ECO design file must equal the released one but for its paths into the copy and
# for tests that a run names after its released ones.
if [ -n "$copy" ]; then
    make --no-print-directory eco-src || { echo "make eco-src failed"; exit 1; }
    python3 - "${design/.eco/}" "$design" "$copy" <<'PY' || exit 1
import json, sys
released_file, eco_file, prefix = sys.argv[1:]
expected = json.load(open(released_file))
expected['files'] = [prefix + f for f in expected['files']]
expected['bench']['files'] = [prefix + f for f in expected['bench']['files']]
expected['model'] = prefix + expected['model']
eco = json.load(open(eco_file))
def extends(released, run):
    words, more = released.split(), run.split()
    return len(words) == len(more) and all(
        word == other or (word.startswith('+test=') and other.startswith(word + ','))
        for word, other in zip(words, more))
runs = eco.get('bench', {}).get('plusargs') or []
if len(runs) == len(expected['bench']['plusargs']) and all(map(extends, expected['bench']['plusargs'], runs)):
    expected['bench']['plusargs'] = runs
keys = sorted(k for k in set(eco) | set(expected) if eco.get(k) != expected.get(k))
if keys:
    raise SystemExit(f"{eco_file} differs from {released_file} in more than its paths into {prefix}: {', '.join(keys)}")
PY
fi

# FILE LISTS
read_json() {
    python3 -c "import json,sys; d=json.load(open('$design')); print($1)"
}
rtl=$(read_json "' '.join(d['files'])")
bench=$(read_json "' '.join(d['bench']['files'])")
top=$(read_json "d['bench']['top']")
mapfile -t runs < <(read_json "'\n'.join(d['bench']['plusargs'])")
models=$(ls ${copy}models/*.v)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$stdcell" ] || { echo "missing $stdcell"; exit 1; }

# The design's defines and the bench's, as a list of NAME or NAME=VALUE, or a table.
defines=$(read_json "' '.join('-D' + x for t in (d, d['bench']) for x in
    ([f'{k}={v}' for k, v in t['defines'].items()] if isinstance(t.get('defines'), dict) else (t.get('defines') or [])))")

# The final design file differs from design.json in its defines alone.
if [ "$rev" = final ]; then
    python3 - <<'PY' || exit 1
import json
base = json.load(open('design.json'))
final = json.load(open('design.final.json'))
for d in (base, final):
    d.pop('defines', None)
    d['bench'].pop('defines', None)
if base != final:
    raise SystemExit('design.final.json differs from design.json in more than its defines')
PY
fi

# BUILD
echo "revision $rev, defines: ${defines:-none}${copy:+, sources in ${copy%/}}"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$out/obj" -o sim $defines \
    $rtl $models "$stdcell" $bench > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "bench build failed"; exit 1; }

# RUNS
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    start=$SECONDS
    timeout 120 "$out/obj/sim" $plusargs +period_ns=1 > "$log" 2>&1 || true
    last=$(grep -v -e '^ *$' -e '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s): $last"
        failed=$((failed + 1))
    fi
    grep "^FIGURE" "$log" || true
done
[ "$failed" -eq 0 ]
