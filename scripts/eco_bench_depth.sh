#!/usr/bin/env bash
# Usage: scripts/eco_bench_depth.sh DEPTH [PLUSARGS ...]
# Runs the bench of the ECO copy with CREDIT_INIT set to DEPTH in the RTL and in the
# reference model alike, every entry of the ECO design file or only the one given.
# The copy takes the credit patch at DEPTH and then eco/axi_reset.patch. DEPTH 20 is
# the patches as they stand, and 16 with ECO_CREDIT_ONLY=1, which leaves the reset
# patch out, gives the RTL of release 1.0.
# ECO_FAULT names a further patch on the copy, and ECO_DEPTH_BUILD the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

depth=${1:?usage: scripts/eco_bench_depth.sh DEPTH [PLUSARGS ...]}
shift
case "$depth" in
    ''|*[!0-9]*) echo "DEPTH is a number of credits, not $depth"; exit 1 ;;
esac
[ "$depth" -ge 1 ] && [ "$depth" -le 31 ] || { echo "DEPTH $depth does not fit the 5-bit dequeue credit"; exit 1; }

rev=${REV:-base}
case "$rev" in
    base)  design=design.eco.json ;;
    final) design=design.eco.final.json ;;
    *)     echo "REV is base or final, not $rev"; exit 1 ;;
esac
out=${ECO_DEPTH_BUILD:-build/eco/depth$depth}/$rev
patch_file=${ECO_PATCH:-eco/credit20.patch}
reset_patch=eco/axi_reset.patch
mkdir -p "$out"

# PATCH AT THIS DEPTH
# Only the two added lines that carry the depth change, and each must be there once.
for line in '+  parameter int CREDIT_INIT = 20' '+  localparam int CREDIT_INIT_SPEC = 20;'; do
    count=$(grep -cxF -- "$line" "$patch_file" || true)
    [ "$count" -eq 1 ] || { echo "$patch_file holds '$line' $count times, not once"; exit 1; }
done
sed -e "s/^+  parameter int CREDIT_INIT = 20\$/+  parameter int CREDIT_INIT = $depth/" \
    -e "s/^+  localparam int CREDIT_INIT_SPEC = 20;\$/+  localparam int CREDIT_INIT_SPEC = $depth;/" \
    "$patch_file" > "$out/credit.patch"
patches=$out/credit.patch
case "${ECO_CREDIT_ONLY:-0}" in
    0) patches="$patches $reset_patch" ;;
    1) ;;
    *) echo "ECO_CREDIT_ONLY is 0 or 1, not $ECO_CREDIT_ONLY"; exit 1 ;;
esac
if [ -n "${ECO_FAULT:-}" ]; then
    [ -f "$ECO_FAULT" ] || { echo "missing $ECO_FAULT"; exit 1; }
    patches="$patches $ECO_FAULT"
fi

# COPY
src=$out/src
make --no-print-directory eco-src ECO_PATCH="$patches" ECO_SRC="$src" > "$out/eco-src.log" 2>&1 \
    || { cat "$out/eco-src.log"; echo "the copy at depth $depth was not made"; exit 1; }
grep -qxF "  parameter int CREDIT_INIT = $depth" "$src/rtl/pbr_decoder.sv" \
    || { echo "$src/rtl/pbr_decoder.sv does not set CREDIT_INIT to $depth"; exit 1; }
grep -qxF "  localparam int CREDIT_INIT_SPEC = $depth;" "$src/tb/pbr_ref_model.sv" \
    || { echo "$src/tb/pbr_ref_model.sv does not set CREDIT_INIT_SPEC to $depth"; exit 1; }

# FILE LISTS
# The ECO design file names the shared copy, build/eco/src, and this one is elsewhere.
read_json() {
    python3 -c "import json,sys; d=json.load(open('$design')); print($1)"
}
retarget() {
    sed "s#build/eco/src/#$src/#g"
}
rtl=$(read_json "' '.join(d['files'])" | retarget)
bench=$(read_json "' '.join(d['bench']['files'])" | retarget)
top=$(read_json "d['bench']['top']")
if [ $# -gt 0 ]; then
    runs=("$*")
else
    mapfile -t runs < <(read_json "'\n'.join(d['bench']['plusargs'])")
fi
models=$(ls "$src"/models/*.v)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$stdcell" ] || { echo "missing $stdcell"; exit 1; }
defines=$(read_json "' '.join('-D' + x for t in (d, d['bench']) for x in
    ([f'{k}={v}' for k, v in t['defines'].items()] if isinstance(t.get('defines'), dict) else (t.get('defines') or [])))")

# BUILD
echo "revision $rev, CREDIT_INIT $depth, patches $patches, defines: ${defines:-none}, sources in $src"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-2}" --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$out/obj" -o sim $defines \
    $rtl $models "$stdcell" $bench > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "bench build failed"; exit 1; }

# RUNS
# Pass rule as in scripts/bench.sh: the last line is BENCH PASS and no line says BENCH FAIL.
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
