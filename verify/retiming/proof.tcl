# ============================================================================
# proof.tcl
# Port lists and the induction shared by both proofs
# ============================================================================

# Port names of MODULE, written to ports_MODULE.txt and read back
proc port_names {module} {
    yosys tee -q -o ports_$module.txt select -list $module/i:* $module/o:* %u
    set handle [open ports_$module.txt]
    set names {}
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend names [string range $line [string length $module/] end]
    }
    close $handle
    return [lsort $names]
}

# The ports must agree, or equiv_make would leave one side's unmatched
proc check_ports {gold gate} {
    set gold_ports [port_names $gold]
    set gate_ports [port_names $gate]
    if {$gold_ports ne $gate_ports} {
        puts "PROOF FAIL: ports differ"
        exit 1
    }
    puts "ports: [llength $gold_ports] on each side"
}

# Equivalence of the loaded modules gold and gate, to DEPTH cycles
proc prove_equal {depth} {
    yosys equiv_make gold gate equiv
    yosys hierarchy -top equiv
    yosys equiv_simple -seq $depth
    yosys equiv_induct -seq $depth
    yosys tee -o status.txt equiv_status
    yosys equiv_status -assert
}
