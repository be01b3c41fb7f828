#!/usr/bin/env bash
# ==============================================================================
# reset_check.sh
# Four-state simulation of the outputs after reset
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
out_dir="${2:-build/reset_check}"
mkdir -p "$out_dir"

command -v iverilog >/dev/null || { echo "RESET CHECK FAIL: iverilog not found"; exit 1; }

iverilog -g2012 -o "$out_dir/sim" -I "$rtl_dir" -s reset_check_tb \
    tb/reset_check_tb.v "$rtl_dir"/*.v tb/fakeregfile_64x64.v tb/ICGx1_ASAP7_75t_R.v \
    2>&1 | tee "$out_dir/compile.log"

timeout 600 vvp -n "$out_dir/sim" | tee "$out_dir/sim.log"

# The last verdict line decides; a missing one is a failure
if grep -q '^RESET CHECK PASS' "$out_dir/sim.log" && ! grep -q 'RESET CHECK FAIL' "$out_dir/sim.log"; then
    exit 0
fi
echo "RESET CHECK FAIL: see $out_dir/sim.log"
exit 1
