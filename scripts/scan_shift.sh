#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift simulation through every chain of a level
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

level="${1:-}"
shift || true
# Icarus is four-state and fast enough for one tile, but far too slow for the
# sixteen tiles of the top.
case "$level" in
    tile) default_netlists=(build/ffe_tile/6_final.v)
          default_simulator=icarus ;;
    top)  default_netlists=(build/ffe_top/6_final.v build/ffe_tile/6_final.v)
          default_simulator=verilator ;;
    *)    echo "usage: $0 tile|top [NETLIST...]" >&2; exit 2 ;;
esac
netlists=("$@")
[ ${#netlists[@]} -gt 0 ] || netlists=("${default_netlists[@]}")

out_dir="${SCAN_SHIFT_OUT:-build/scan_shift}"
simulator="${SCAN_SHIFT_SIMULATOR:-$default_simulator}"
seed="${SCAN_SHIFT_SEED:-1}"
work="$out_dir/$level"
report="$out_dir/$level.rpt"

mkdir -p "$out_dir"
rm -rf "$work" "$report"
mkdir -p "$work"

fail() {
    echo "SCAN SHIFT FAIL: $*" | tee "$report"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

case "$simulator" in
    verilator) tools=(python3 yosys verilator) ;;
    icarus)    tools=(python3 yosys iverilog vvp) ;;
    *)         fail "unknown simulator $simulator" ;;
esac
for tool in "${tools[@]}"; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "netlist $netlist not found"
done

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Functions are read from the typical Liberty of every threshold flavor that
# the netlists use. read_liberty leaves out the clock gates, which the trace
# step models from their Liberty entries.
liberty_dir="${FLOW_HOME:-}/platforms/asap7/lib/NLDM"
[ -d "$liberty_dir" ] || fail "ASAP7 Liberty directory $liberty_dir not found"

flavors=$(grep -ohE '_ASAP7_75t_(L|SL|R)\b' "${netlists[@]}" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavors" ] || fail "no ASAP7 cells in ${netlists[*]}"

models=()
sequential=()
for flavor in $flavors; do
    case "$flavor" in
        L)  threshold=LVT ;;
        SL) threshold=SLVT ;;
        R)  threshold=RVT ;;
    esac
    libraries=()
    for group in AO INVBUF OA SIMPLE SEQ; do
        matches=("$liberty_dir"/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*)
        [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] \
            || fail "expected one $group $threshold TT Liberty, found: ${matches[*]}"
        libraries+=("${matches[0]}")
    done
    sequential+=("${libraries[4]}")

    yosys -q -l "$work/cells_$threshold.log" \
        -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells_$threshold.v" \
        >/dev/null || fail "yosys could not read the $threshold Liberty, see $work/cells_$threshold.log"
    models+=("$work/cells_$threshold.v")
done
models+=(tb/fakeregfile_64x64.v)

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

python3 scripts/scan_chains.py trace --level "$level" --out "$work" \
    --models "${models[@]}" --liberty "${sequential[@]}" --netlists "${netlists[@]}" \
    > "$work/trace.log"
trace_status=$?
cat "$work/trace.log"

if [ $trace_status -ne 0 ]; then
    python3 scripts/scan_chains.py report --trace "$work/trace.json" --report "$report"
    exit 1
fi

chains=$(sed -n 's/^chains //p' "$work/trace.log")
longest=$(sed -n 's/^longest //p' "$work/trace.log")
[ -n "$chains" ] && [ -n "$longest" ] || fail "trace gave no chain count, see $work/trace.log"

# The pattern is longer than the longest chain, and every chain shifts until
# the whole pattern has left it.
pattern=$((longest + 64))
cycles=$((longest + pattern))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

sources=(tb/scan_shift_tb.v "${netlists[@]}" "${models[@]}" "$work/extra_cells.v")
plusargs=(+table="$work/chains.hex" +chains="$chains" +cycles="$cycles" +pattern="$pattern" +seed="$seed")

start=$SECONDS
if [ "$simulator" = verilator ]; then
    timeout 3600 verilator --binary --timing --hierarchical -j 4 --threads 1 \
        --x-initial unique --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style \
        -I"$work" --top-module scan_shift_tb -Mdir "$work/obj" \
        tb/scan_shift.vlt "${sources[@]}" > "$work/build.log" 2>&1 \
        || fail "verilator build failed, see $work/build.log"
    echo "build $((SECONDS - start)) s"

    # Verilator has no X, so every flop starts from a random value instead
    # and a stage that never loads shows up as a mismatch.
    start=$SECONDS
    timeout 1800 "$work/obj/Vscan_shift_tb" "${plusargs[@]}" \
        +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/sim.log" 2>&1
    version=$(verilator --version | awk '{print $1, $2}')
else
    timeout 3600 iverilog -g2005 -o "$work/sim.vvp" -I "$work" -s scan_shift_tb \
        "${sources[@]}" > "$work/build.log" 2>&1 \
        || fail "iverilog build failed, see $work/build.log"
    echo "build $((SECONDS - start)) s"

    start=$SECONDS
    timeout 1800 vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
    version=$(iverilog -V 2>&1 | head -n 1 | awk '{print "icarus", $4}')
fi
echo "simulation $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

python3 scripts/scan_chains.py report --trace "$work/trace.json" --sim "$work/sim.log" \
    --simulator "$version" --report "$report"
