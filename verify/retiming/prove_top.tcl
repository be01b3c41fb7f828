# ============================================================================
# prove_top.tcl
# Old against new top over the same ports and cuts
# ============================================================================

lassign $argv reference_dir candidate_dir depth extra

source proof.tcl

# ----------------------------------------------------------------------------
# Design copies
# ----------------------------------------------------------------------------

foreach {name dir} [list gold $reference_dir gate $candidate_dir] {
    yosys design -reset
    yosys tcl cut_top.tcl $dir $name {*}$extra
    yosys design -stash $name
}
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

check_ports gold gate

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

prove_equal $depth
