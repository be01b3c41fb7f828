# ============================================================================
# cut_top.tcl
# Top level with every other unit cut out
# ============================================================================

# Reads one RTL copy and leaves ffe_top with the search controller, the
# core-side registers and any further files named flattened into it. Every
# other unit becomes a set of ports named instance.pin, so both copies are
# compared on the same cuts.

lassign $argv rtl_dir name
set kept [concat {ffe_top.v ffe_search.v ffe_core_regs.v} [lrange $argv 2 end]]
set boxed {}
foreach file [lsort [glob $rtl_dir/*.v]] {
    if {[lsearch -exact $kept [file tail $file]] < 0} {
        lappend boxed $file
    }
}

yosys read_verilog -lib -I$rtl_dir {*}$boxed
yosys read_verilog -I$rtl_dir {*}[lmap file $kept {string cat $rtl_dir/ $file}]
yosys hierarchy -check -top ffe_top
yosys proc
yosys flatten
yosys expose -evert t:ffe_*
yosys opt_clean
yosys rename ffe_top $name
