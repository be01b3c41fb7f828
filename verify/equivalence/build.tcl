# ============================================================================
# build.tcl
# One flattened design copy on a single clock
# ============================================================================

lassign $argv top rtl_dir name
set boxes [lrange $argv 3 end]

proc read_names {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set names {}
    foreach line $lines {
        lappend names [lindex [split $line /] 1]
    }
    return $names
}

# ----------------------------------------------------------------------------
# Read and flatten
# ----------------------------------------------------------------------------

set options {}
foreach box $boxes {
    lappend options --blackboxed-module $box
}

yosys read_verilog -sv -lib boxes.v
yosys read_slang --top $top {*}$options -I$rtl_dir {*}[lsort [glob $rtl_dir/*.v]]
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys setundef -zero
yosys opt_clean
yosys dffunmap

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each gate becomes an enable on the flops it clocks, so that the model has
# one clock. This is exact because every gate enable is decoded from flops of
# that clock. SE is dropped, so scan_en must be held low by the harness.
set list_file gates_$name.txt
yosys select -write $list_file t:ICGx1_ASAP7_75t_R
foreach gate [read_names $list_file] {
    yosys select -write $list_file w:* c:$gate %ci:+\[ENA\] %i
    set enable [lindex [read_names $list_file] 0]
    yosys select -write $list_file w:* c:$gate %ci:+\[CLK\] %i
    set clock [lindex [read_names $list_file] 0]

    yosys select -write $list_file c:$gate %co:+\[GCLK\] %co:+\[CLK\] t:\$dff %i
    foreach flop [read_names $list_file] {
        yosys chtype -set \$dffe c:$flop
        yosys setparam -set EN_POLARITY 1 c:$flop
        yosys connect -port $flop EN $enable
        yosys connect -port $flop CLK $clock
    }
}
yosys delete t:ICGx1_ASAP7_75t_R
yosys opt_clean

yosys hierarchy -top $top
yosys rename $top $name
