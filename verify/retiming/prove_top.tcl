# ============================================================================
# prove_top.tcl
# Old against new top over the same ports and cuts
# ============================================================================

lassign $argv reference_dir candidate_dir depth

# ----------------------------------------------------------------------------
# Design copies
# ----------------------------------------------------------------------------

foreach {name dir} [list gold $reference_dir gate $candidate_dir] {
    yosys design -reset
    yosys tcl cut_top.tcl $dir $name
    yosys design -stash $name
}
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# The ports must agree, or equiv_make would leave one side's unmatched
proc port_names {path prefix} {
    set handle [open $path]
    set names {}
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend names [string range $line [string length $prefix] end]
    }
    close $handle
    return [lsort $names]
}
set gold_ports [port_names ports_gold.txt gold/]
set gate_ports [port_names ports_gate.txt gate/]
if {$gold_ports ne $gate_ports} {
    puts "PROOF FAIL: ports differ"
    exit 1
}
puts "ports: [llength $gold_ports] on each side"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq $depth
yosys equiv_induct -seq $depth
yosys tee -o status.txt equiv_status
yosys equiv_status -assert
