# ============================================================================
# abstract.tcl
# Abstract of the top and a check of its layers
# ============================================================================

set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(BUILD_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/ffe_top.lef

# ----------------------------------------------------------------------------
# Layer check
# ----------------------------------------------------------------------------

# Signals route up to M7 and power is on M8 and M9, so every signal pin
# must lie on M7 or below, the supply pins on M8 and M9, and the
# obstructions must cover M1 to M7.
set signal_layers {}
set power_layers  {}
set obstructions  {}
set section       none
set layer         ""
set channel [open $views/ffe_top.lef]
while {[gets $channel line] >= 0} {
    switch -regexp -matchvar match -- $line {
        {^\s*PIN\s}                      { set section signal_layers }
        {^\s*USE\s+(POWER|GROUND)\s*;}   { set section power_layers }
        {^\s*OBS\s*$}                    { set section obstructions }
        {^\s*END\s+\S}                   { set section none }
        {^\s*LAYER\s+(\S+)\s*;}          { set layer [lindex $match 1] }
        {^\s*RECT\s}                     { if {$section ne "none"} { dict incr $section $layer } }
    }
}
close $channel

set summary [format "%-14s %s\n%-14s %s\n%-14s %s\n" \
    "signal pins"  [lsort -stride 2 $signal_layers] \
    "power pins"   [lsort -stride 2 $power_layers] \
    "obstructions" [lsort [dict keys $obstructions]]]
puts "ffe_top.lef, rectangles by layer\n$summary"

set reports [file dirname $views]/reports
file mkdir $reports
set channel [open $reports/ffe_top_abstract.rpt w]
puts -nonewline $channel $summary
close $channel

set faults {}
dict for {layer count} $signal_layers {
    if {![regexp {^M[1-7]$} $layer]} {
        lappend faults "signal pin on $layer"
    }
}
if {[lsort [dict keys $power_layers]] ne {M8 M9}} {
    lappend faults "power pins on [lsort [dict keys $power_layers]], not M8 and M9"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
        lappend faults "no obstruction on $layer"
    }
}
if {[llength $faults]} {
    error "ffe_top.lef: [join $faults {, }]"
}
