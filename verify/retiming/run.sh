#!/usr/bin/env bash
# ============================================================================
# run.sh
# Equivalence proofs of the retimed search paths
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/verify/retiming
out=$root/build/retiming

usage() {
    echo "usage: run.sh top|search|flags REFERENCE [CANDIDATE]" >&2
    echo "       REFERENCE and CANDIDATE are revisions; no CANDIDATE is the working tree" >&2
    exit 2
}

# rtl_copy REVISION FOLDER takes rtl/ of one revision, or of the working tree
rtl_copy() {
    local revision=$1 folder=$2
    rm -rf "$folder"
    mkdir -p "$folder"
    if [ -z "$revision" ]; then
        cp "$root"/rtl/*.v "$root"/rtl/*.vh "$folder/"
        return
    fi
    local file
    for file in $(git -C "$root" ls-tree --name-only "$revision" rtl/); do
        git -C "$root" show "$revision:$file" > "$folder/$(basename "$file")"
    done
}

[ $# -ge 2 ] || usage
case=$1
reference=$2
candidate=${3:-}
work=$out/$case

rtl_copy "$reference" "$work/reference"
rtl_copy "$candidate" "$work/candidate"

kept=""
case $case in
    top)
        script=prove_top.tcl
        depth=4
        ;;
    flags)
        script=prove_top.tcl
        depth=4
        kept=ffe_cluster_foot.v
        ;;
    search)
        script=prove_search.tcl
        depth=4
        ;;
    *)
        usage
        ;;
esac

# The reference's core-side registers get the depth limit wires
if [ "$case" = top ]; then
    file=$work/reference/ffe_core_regs.v
    last=$(grep -n '^endmodule' "$file" | tail -1 | cut -d: -f1)
    sed -i "$((last - 1))r $here/depth_limits.vh" "$file"
    grep -q 'wire \[3:1\] depth_is_max' "$file" || { echo "run.sh: depth limit wires not added" >&2; exit 1; }
fi

# The reference gets wires named as the candidate's decode registers
if [ "$case" = flags ]; then
    file=$work/reference/ffe_core_regs.v
    sed -i -e "s/^\( *\)assign pairing = pair_count != 7'd0;/&\n\1(* keep *) wire pairing_flag = pairing;/" \
        -e "s/^\( *\)assign mute\[k\] *= mute_count != 9'd0;/&\n\1(* keep *) wire mute_flag = mute[k];/" "$file"
    [ "$(grep -c 'wire pairing_flag\|wire mute_flag' "$file")" = 2 ] || { echo "run.sh: flag wires not added" >&2; exit 1; }
fi

# The scripts write their lists and status beside the log
rm -f "$work"/*.txt "$work/yosys.log"
cp "$here"/*.tcl "$here"/search_delayed.v "$work/"
status=0
(cd "$work" && yosys -p "tcl $script reference candidate $depth $kept") > "$work/yosys.log" 2>&1 || status=$?

grep -E '^ports:|^ERROR|PROOF FAIL' "$work/yosys.log" || true
grep -E 'Of those cells' "$work/status.txt" 2>/dev/null | sed 's/^ *//' || true
if [ $status -ne 0 ] || ! grep -q 'Equivalence successfully proven!' "$work/yosys.log"; then
    echo "PROOF FAIL $case (yosys exit $status), see $work/yosys.log"
    exit 1
fi
echo "PROOF PASS $case"
