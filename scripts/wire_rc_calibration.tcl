# ============================================================================
# wire_rc_calibration.tcl
# Routed against estimated data-path delay of the top, per wire RC setting
# ============================================================================
#
# Loads a routed top (STAGE, default 6_final) with its extraction
# (STAGE.spef), takes the worst setup path to each of up to 400 endpoints
# per path group whose startpoint is in one of the top's units, and times
# the same paths again on placement estimates, once per signal wire setting
# in WIRE_RC ("resistance capacitance" pairs in kohm/um and fF/um; "kit"
# for the kit's average). It prints, per setting, the routed data delay
# (launch clock pin to data pin) less the estimated one: mean, median, 10th,
# 25th, 75th and 90th percentile. It fails when it finds no path.
#
# Run from the repository root, with the top's environment:
#   BUILD_DIR=build/ffe_top SDC_FILE=flow/ffe_top/ffe_top.sdc \
#   TILE_LEF=... TILE_LIB=... TILE_LIB_FAST=... \
#   WIRE_RC="kit {0.055 0.190}" openroad -exit -no_init scripts/wire_rc_calibration.tcl

source flow/ffe_top/load.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set settings [expr {[info exists ::env(WIRE_RC)] ? $::env(WIRE_RC) : "kit"}]
load_top_stage_corners $stage
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$stage.spef
}

proc data_delays {endpoints} {
    set delays {}
    foreach endpoint $endpoints {
        set points [get_property [find_timing_paths -to $endpoint -path_delay max -corner slow] points]
        lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    return $delays
}

set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    if {![regexp {^u_(search|core_regs|axi_regs|slicer|foot_[0-3]|fifo_[123])/} [get_full_name [get_property $path startpoint]]]} continue
    lappend endpoints [get_property $path endpoint]
}
if {![llength $endpoints]} { error "no setup path starts in the top's units" }
puts "paths: [llength $endpoints] (stage $stage)"
set routed [data_delays $endpoints]

foreach setting $settings {
    set_kit_rc
    if {$setting ne "kit"} {
        if {[llength $setting] != 2} { error "WIRE_RC: '$setting' is neither kit nor a resistance and capacitance" }
        set_wire_rc -signal -resistance [lindex $setting 0] -capacitance [lindex $setting 1]
    }
    estimate_parasitics -placement
    set differences [lmap r $routed e [data_delays $endpoints] { expr {$r - $e} }]
    set sorted [lsort -real $differences]
    set count [llength $sorted]
    puts [format "%-14s routed less estimated data delay: mean %6.1f ps, median %6.1f, p10 %6.1f, p25 %6.1f, p75 %6.1f, p90 %6.1f" \
        $setting [expr {[tcl::mathop::+ {*}$differences] / $count}] [lindex $sorted [expr {$count / 2}]] \
        [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 4}]] \
        [lindex $sorted [expr {3 * $count / 4}]] [lindex $sorted [expr {9 * $count / 10}]]]
}
