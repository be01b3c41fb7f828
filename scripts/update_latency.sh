#!/usr/bin/env bash
# ==============================================================================
# update_latency.sh
# Decision-to-update latency in simulation, limit 9 cycles
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
out_dir="${2:-build/update_latency}"
mkdir -p "$out_dir"

command -v iverilog >/dev/null || { echo "UPDATE LATENCY FAIL: iverilog not found"; exit 1; }

iverilog -g2012 -o "$out_dir/sim" -I "$rtl_dir" -s update_latency_tb \
    tb/update_latency_tb.v "$rtl_dir"/*.v tb/fakeregfile_64x64.v tb/ICGx1_ASAP7_75t_R.v \
    2>&1 | tee "$out_dir/compile.log"

timeout 600 vvp -n "$out_dir/sim" +limit=9 | tee "$out_dir/sim.log"

if grep -q '^UPDATE LATENCY PASS' "$out_dir/sim.log" && ! grep -q 'UPDATE LATENCY FAIL' "$out_dir/sim.log"; then
    exit 0
fi
echo "UPDATE LATENCY FAIL: see $out_dir/sim.log"
exit 1
