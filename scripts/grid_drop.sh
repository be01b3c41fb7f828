#!/usr/bin/env bash
# ==============================================================================
# grid_drop.sh
# Static drop of the top's grid before routing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-}"
[ -n "$database" ] || { echo "usage: scripts/grid_drop.sh DATABASE" >&2; exit 2; }
out_dir="${GRID_DROP_DIR:-build/grid_drop}"
report="$out_dir/$(basename "$database" .odb).rpt"
mkdir -p "$out_dir"
rm -f "$report"

fail() {
    echo "GRID DROP FAIL: $*"
    exit 1
}

command -v openroad >/dev/null || fail "openroad not found"
[ -s "$database" ] || fail "$database is missing or empty"
views="${TILE_VIEWS:-build/ffe_tile/views}"
for view in "$views/ffe_tile.lef" "$views/ffe_tile_slow.lib" "$views/ffe_tile_fast.lib"; do
    [ -s "$view" ] || fail "$view is missing or empty"
done

CHECK_ODB="$database" REPORT="$report" SDC_FILE=flow/ffe_top/ffe_top.sdc \
    TILE_LEF="$views/ffe_tile.lef" TILE_LIB="$views/ffe_tile_slow.lib" TILE_LIB_FAST="$views/ffe_tile_fast.lib" \
    timeout 1800 openroad -exit -no_init -threads 1 scripts/grid_drop.tcl > "$out_dir/$(basename "$database" .odb).log" 2>&1
status=$?

[ -f "$report" ] && cat "$report"
if [ "$status" -eq 0 ] && [ -f "$report" ] && [ "$(tail -n 1 "$report")" = "GRID DROP PASS" ]; then
    exit 0
fi
fail "openroad exit $status, see $out_dir/$(basename "$database" .odb).log"
