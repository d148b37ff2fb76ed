#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "reset sim: $1" >&2
    exit 2
}

fault=""
hold=""
if [ "${1:-}" = "--fault" ]; then
    fault=${2:-}
    [ -n "$fault" ] || fail "--fault needs a patch file"
    shift 2
elif [ "${1:-}" = "--hold" ]; then
    hold=${2:-}
    [ -n "$hold" ] || fail "--hold needs a flop instance name"
    shift 2
fi
[ $# -eq 0 ] || fail "unknown argument $1 (use --fault PATCH or --hold FLOP, and NETLIST=FILE for a netlist)"

netlist=${NETLIST:-}
run=rtl
[ -z "$netlist" ] || run=netlist
[ -z "$fault" ] || run=fault
[ -z "$hold" ] || run=hold
[ -z "$hold" ] || [ -n "$netlist" ] || fail "--hold applies to a netlist given as NETLIST"
work=${RESET_SIM_BUILD:-build/reset_sim}/$run
bench=tests/reset_x_tb.sv
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros="models/fakeram7_256x32.v models/fakeram_256x64.v models/fakeregfile_128x64.v"

# INPUTS
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
# DESIGN_FILE names the design description whose RTL is simulated (design.json, or the
# ECO copy's design.eco.json).
design_file=${DESIGN_FILE:-design.json}
[ -r "$design_file" ] || fail "$design_file is missing"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design_file") ||
    fail "cannot read the file list of $design_file"
for file in $bench $macros "$sequential" ${fault:+"$fault"} ${netlist:+"$netlist"}; do
    [ -r "$file" ] || fail "$file is missing"
done
if [ -z "$netlist" ]; then
    for file in $rtl; do
        [ -r "$file" ] || fail "$file is missing"
    done
fi
rm -rf "$work"
mkdir -p "$work"

# FAULTY COPY
# The patch is applied to a copy of rtl/ in the build folder, and never to rtl/ itself.
if [ -n "$fault" ]; then
    [ -z "$netlist" ] || fail "--fault applies to the RTL, not to a netlist"
    cp -r rtl "$work/rtl"
    patch --batch --fuzz=0 -p1 -d "$work" < "$fault" > "$work/patch.log" 2>&1 ||
        { cat "$work/patch.log" >&2; fail "$fault does not apply"; }
    echo "reset sim: $(head -1 "$fault")"
    rtl=$(for file in $rtl; do echo "$work/$file"; done)
fi

# HOLDING COPY
# The named flop of a copy of the netlist loses its reset and holds its power-up value.
if [ -n "$hold" ]; then
    python3 scripts/reset_flops.py hold "$netlist" "$hold" "$work/netlist.v" || fail "cannot make the holding copy"
    echo "reset sim: $hold holds its power-up value"
    netlist=$work/netlist.v
fi

# DESIGN FILES
# The RTL instantiates only the RVT clock gate. A netlist also uses LVT and SLVT cells, which
# the kit models only as RVT, so those are the RVT models under their own names. Flops and
# latches then get 20 ps from clock to output, because with zero delay a flop behind a clock
# gate would already see the new output of a flop on the ungated clock.
if [ -z "$netlist" ]; then
    design="$rtl $sequential"
else
    for file in "$cells"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$cells"/empty.v; do
        [ -r "$file" ] || fail "$file is missing"
    done
    for flavour in R L SL; do
        cat "$cells"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$sequential" "$cells"/empty.v |
            sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.02 (QN, int_fwire_IQN);/' \
                -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.02 (Q, int_fwire_IQ);/' \
                -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$work/cells_$flavour.v"
    done
    [ "$(grep -c 'buf #0.02' "$work/cells_R.v")" -eq 23 ] ||
        fail "the kit's flop and latch outputs are not where this script expects them"
    design="$netlist $work/cells_R.v $work/cells_L.v $work/cells_SL.v"
fi

# FLOP CHECKER
# A netlist run also samples every flop output at the first clk edge after release.
tops="-s reset_x_tb"
if [ -n "$netlist" ]; then
    python3 scripts/reset_flops.py checker "$netlist" "$work/flops.sv" || fail "cannot write the flop checker"
    design="$design $work/flops.sv"
    tops="$tops -s reset_x_flops"
fi

# BUILD
# Icarus does not support concurrent assertions, so only the immediate ones are kept. The
# Verilator testbench checks the others.
iverilog -g2012 -gsupported-assertions -o "$work/reset_x.vvp" $tops \
    $bench $design $macros > "$work/compile.log" 2>&1 ||
    { tail -20 "$work/compile.log" >&2; fail "compile failed"; }

# RUN
vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1 ||
    { tail -20 "$work/sim.log" >&2; fail "simulation failed"; }
grep -E '^(read of|CREDIT|lane [01] window|window MASK|[a-z0-9_]+ +[01xz]( |$)|RESET X)' "$work/sim.log" || true
grep -q "^RESET X \(PASS\|FAIL\)" "$work/sim.log" || fail "simulation ended without a result"
grep -q "^RESET X PASS" "$work/sim.log" && exit 0
[ -n "$netlist" ] || exit 1

# RESET PROOF
# Four-state simulation leaves a flop unknown when synthesis has folded its synchronous reset
# into logic such as Q & ~Q. Every flop still unknown at release is proven with sat, on its
# own D cone with the reset asserted, to load one constant whatever its own and every other
# input. Flops that are not proven stay unknown in the second run.
command -v yosys >/dev/null || fail "yosys is not on PATH"
libraries=""
for flavour in RVT LVT SLVT; do
    for group in SIMPLE AO OA INVBUF SEQ; do
        library=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$library" ] || fail "no TT Liberty file for $group $flavour"
        libraries="$libraries $library"
    done
done
unknown=$(python3 scripts/reset_flops.py proof "$netlist" "$work/sim.log" "$work/proof.ys" "$libraries" "$work/cones.v") ||
    fail "cannot write the proof script"
echo "reset sim: $unknown flops unknown at the first clk edge after release"
yosys -q -l "$work/proof.log" -s "$work/proof.ys" > /dev/null 2> "$work/proof.err" ||
    { tail -5 "$work/proof.err" >&2; fail "the proof did not run"; }
python3 scripts/reset_flops.py force "$netlist" "$work/sim.log" "$work/proof.log" "$work/force.sv" > "$work/proof.txt" ||
    fail "cannot read the proof"
resolved=$(grep -c '^proven ' "$work/proof.txt" || true)
echo "reset sim: $resolved flops resolved by proof"
grep '^proven ' "$work/proof.txt" | sed 's/^/reset sim: /'
echo "reset sim: $(grep -c '^no reset ' "$work/proof.txt" || true) flops reached by no reset net stay unknown"
if grep -q '^not proven ' "$work/proof.txt"; then
    grep '^not proven ' "$work/proof.txt" | sed 's/^/reset sim: /' >&2
    exit 1
fi
[ "$resolved" -gt 0 ] || { echo "reset sim: no flop is resolved by proof" >&2; exit 1; }

# SECOND RUN
# Each proven flop is forced to its constant for the first reset cycle of its clock, as the
# hardware loads it, and released.
iverilog -g2012 -gsupported-assertions -o "$work/forced.vvp" -s reset_x_tb -s reset_x_force \
    $bench $design "$work/force.sv" $macros > "$work/forced_compile.log" 2>&1 ||
    { tail -20 "$work/forced_compile.log" >&2; fail "compile of the second run failed"; }
vvp -n "$work/forced.vvp" > "$work/forced.log" 2>&1 ||
    { tail -20 "$work/forced.log" >&2; fail "second run failed"; }
echo "reset sim: second run with the proven flops forced through the first reset cycle"
grep -E '^(read of|CREDIT|lane [01] window|window MASK|[a-z0-9_]+ +[01xz]( |$)|RESET X)' "$work/forced.log" || true
grep -q "^RESET X \(PASS\|FAIL\)" "$work/forced.log" || fail "second run ended without a result"
grep -q "^RESET X PASS" "$work/forced.log"
