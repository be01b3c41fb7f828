#!/usr/bin/env bash
# ============================================================================
# run.sh
# Equivalence proofs of the surviving reset mutants
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/verify/equivalence
out=$root/build/equivalence
mutants=$out/mutants

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------

# mutate NAME FILE FROM TO makes a copy of rtl/ with one line changed
mutate() {
    local name=$1 file=$2 from=$3 to=$4
    rm -rf "$mutants/$name"
    mkdir -p "$mutants/$name"
    cp "$root"/rtl/*.v "$root"/rtl/*.vh "$mutants/$name/"
    sed -i "s/$from/$to/" "$mutants/$name/$file"
    local changed
    changed=$(diff "$root/rtl/$file" "$mutants/$name/$file" | grep -c '^>' || true)
    if [ "$changed" != 1 ]; then
        echo "run.sh: mutant $name changed $changed lines of $file" >&2
        exit 1
    fi
}

mkdir -p "$mutants"
mutate window_row2_reset ffe_tile_window.v "row2 <= 6'd0;" "row2 <= (j == 19) ? 6'd1 : 6'd0;"
mutate sum_reset_bit6 ffe_tile_adder.v "running_sum <= 18'd0;" "running_sum <= (j == 22) ? 18'd64 : 18'd0;"
mutate foot_reset_held ffe_cluster_foot.v "rst_n <= tile_rst_n;" "rst_n <= 1'b1;"
mutate foot_error_valid_inverted ffe_cluster_foot.v "repeat_err_valid <= err_valid;" "repeat_err_valid <= ~err_valid;"
mutate core_regs_reset_held ffe_core_regs.v "rst_n <= reset_stage_n;" "rst_n <= 1'b1;"

# Foot 0 alone gets the held reset, through a renamed copy of the module
mutate foot_0_reset_held ffe_top.v "ffe_cluster_foot u_foot_0 (" "ffe_cluster_foot_held u_foot_0 ("
sed -e "s/^module ffe_cluster_foot (/module ffe_cluster_foot_held (/" -e "s/rst_n <= tile_rst_n;/rst_n <= 1'b1;/" \
    "$root/rtl/ffe_cluster_foot.v" > "$mutants/foot_0_reset_held/ffe_cluster_foot_held.v"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(tile_free tile_foot tile_killed foot_free foot_cursor foot_killed foot_pair foot_pair_bounded
           foot_pair_killed top_guarantee top_foot_0_held top_core_regs_held)
fi

summary=$out/summary.txt
for case in "${cases[@]}"; do
    config=${case%%_*}
    task=${case#*_}
    (cd "$here" && sby -f -d "$out/$case" "$config.sby" "$task") > "$out/$case.log" 2>&1 || true
    status=$(cut -d' ' -f1 "$out/$case/status" 2>/dev/null || echo ERROR)
    seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' "$out/$case.log" | grep -o '([0-9]*)' | tr -d '()' || true)
    printf '%-20s %-8s %6s s\n' "$case" "$status" "${seconds:-?}" | tee -a "$summary"
done
