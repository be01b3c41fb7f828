# ============================================================================
# miter.tcl
# Reference and candidate copies under one harness
# ============================================================================

lassign $argv top reference_dir candidate_dir harness_file harness
set defines [lrange $argv 5 end]

# ----------------------------------------------------------------------------
# Design copies
# ----------------------------------------------------------------------------

foreach {name dir} [list reference_design $reference_dir candidate_design $candidate_dir] {
    yosys tcl build.tcl $top $dir $name
    yosys design -stash $name
}
yosys design -copy-from reference_design -as reference_design reference_design
yosys design -copy-from candidate_design -as candidate_design candidate_design

# ----------------------------------------------------------------------------
# Harness at gate level
# ----------------------------------------------------------------------------

yosys read_verilog -formal -sv {*}$defines $harness_file
yosys hierarchy -top $harness
yosys proc
yosys flatten
yosys opt_clean
yosys techmap
yosys opt -fast -nosdff -nodffe
yosys dffunmap

# ----------------------------------------------------------------------------
# Shared registers
# ----------------------------------------------------------------------------

yosys write_json flat.json
exec python3 share_registers.py flat.json shared.json $harness reference. candidate. >@ stdout
yosys design -reset
yosys read_json shared.json
yosys hierarchy -top $harness
