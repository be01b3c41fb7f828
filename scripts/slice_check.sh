#!/usr/bin/env bash
# ==============================================================================
# slice_check.sh
# Slice register placement check of one tile database
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-build/ffe_tile/6_final.odb}"
out_dir="${SLICE_CHECK_DIR:-build/slice_check}"
name="$(basename "$database" .odb)"
report="$out_dir/$name.rpt"
log="$out_dir/$name.log"
mkdir -p "$out_dir"
rm -f "$report" "$log"

fail() {
    for problem in "$@"; do
        echo "FAIL  $problem"
    done
    echo "SLICE CHECK FAIL"
    exit 1
}

command -v openroad >/dev/null || fail "openroad not found"
[ -f "$database" ] && [ -r "$database" ] || fail "no readable database $database"

CHECK_ODB="$database" REPORT="$report" \
    timeout 600 openroad -exit -no_init -threads 2 scripts/slice_check.tcl > "$log" 2>&1
status=$?

[ -f "$report" ] || fail "openroad exit $status and no report, see $log"
cat "$report"

# ------------------------------------------------------------------------------
# Report sections
# ------------------------------------------------------------------------------

# The Tcl verdict counts only with every section present and one table row
# for each slice, so a session that stopped halfway cannot pass.
problems=()
for section in Database Slices "Out of slice" Results Verdict; do
    grep -qx "$section" "$report" || problems+=("report has no $section section")
done

slice_count=$(awk '$1 == "set" && $2 == "slice_count" { print $3 }' flow/ffe_tile/settings.tcl)
rows=$(grep -cE '^  [0-9]+ +[0-9]+\.[0-9]+ ' "$report")
[ "$rows" = "$slice_count" ] || problems+=("report has $rows slice rows, not ${slice_count:-a count from settings.tcl}")

verdict=$(tail -n 1 "$report")
failed=0
case "$verdict" in
    "SLICE CHECK PASS")  [ "$status" -eq 0 ] || problems+=("openroad exit $status after a pass, see $log") ;;
    "SLICE CHECK FAIL"*) failed=1 ;;
    *)                   problems+=("openroad exit $status without a verdict, see $log") ;;
esac

[ ${#problems[@]} -eq 0 ] || fail "${problems[@]}"
exit $failed
