#!/usr/bin/env bash
# ==============================================================================
# layout_checks.sh
# Slice, Vt mix and utilization checks of one level
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

level="${1:-}"
case "$level" in
    tile|top) ;;
    *) echo "usage: scripts/layout_checks.sh tile|top [DATABASE]" >&2; exit 2 ;;
esac
database="${2:-build/ffe_$level/6_final.odb}"
out_dir="${LAYOUT_CHECK_DIR:-build/layout_checks}"
report="$out_dir/$level.rpt"
mkdir -p "$out_dir"
rm -f "$report"

command -v openroad >/dev/null || { echo "LAYOUT CHECK FAIL: openroad not found"; exit 1; }

LEVEL="$level" CHECK_ODB="$database" REPORT="$report" \
    timeout 600 openroad -exit -no_init -threads 2 scripts/layout_checks.tcl > "$out_dir/$level.log" 2>&1
status=$?

# The verdict counts only when the session ended cleanly and the report's
# last line is a pass.
if [ -f "$report" ]; then
    cat "$report"
fi
if [ "$status" -eq 0 ] && [ -f "$report" ] && [ "$(tail -n 1 "$report")" = "LAYOUT CHECK PASS" ]; then
    exit 0
fi
echo "LAYOUT CHECK FAIL: openroad exit $status, see $out_dir/$level.log"
exit 1
