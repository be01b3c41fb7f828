# ============================================================================
# prove_search.tcl
# New search controller against the old one behind a tap register
# ============================================================================

lassign $argv reference_dir candidate_dir depth

source proof.tcl

# ----------------------------------------------------------------------------
# Reference behind the register stage
# ----------------------------------------------------------------------------

yosys read_verilog -I$reference_dir $reference_dir/ffe_search.v
yosys read_verilog -I$reference_dir search_delayed.v
yosys hierarchy -check -top search_delayed
yosys proc
yosys flatten
yosys opt_clean

# The controller's state takes its own names again, so that the induction
# matches it with the candidate's. Names that the wrapper holds stay.
yosys tee -q -o wires_gold.txt select -list search_delayed/w:u_search.*
set handle [open wires_gold.txt]
set wires [split [string trim [read $handle]] "\n"]
close $handle
yosys tee -q -o names_gold.txt select -list search_delayed/w:*
set handle [open names_gold.txt]
set taken [split [string trim [read $handle]] "\n"]
close $handle

yosys cd search_delayed
set renamed 0
foreach path $wires {
    set wire [string range $path [string length search_delayed/] end]
    set local [string range $wire [string length u_search.] end]
    if {[lsearch -exact $taken search_delayed/$local] < 0} {
        yosys rename $wire $local
        incr renamed
    }
}
yosys cd ..
puts "renamed: $renamed wires of the reference controller"
yosys rename search_delayed gold
yosys design -stash gold

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------

yosys design -reset
yosys read_verilog -I$candidate_dir $candidate_dir/ffe_search.v
yosys hierarchy -check -top ffe_search
yosys proc
yosys opt_clean
yosys rename ffe_search gate
yosys design -stash gate

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
check_ports gold gate
prove_equal $depth
