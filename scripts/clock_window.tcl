# ============================================================================
# clock_window.tcl
# Pin offset window allowed by the clk and ctrl_clk crossings
# ============================================================================

# Run by openroad from the repository root with BUILD_DIR, SDC_FILE,
# TILE_LIB and TILE_LIB_FAST set, on a routed top stage (WINDOW_STAGE,
# default 6_final) and its SPEF. Exits 1 when the constrained window does
# not fit.

source flow/ffe_top/load.tcl

set stage 6_final
if {[info exists ::env(WINDOW_STAGE)]} {
    set stage $::env(WINDOW_STAGE)
}

# Extracted parasitics, or with WINDOW_ESTIMATE=1 the global route's
# estimate of a stage before the detailed route
set estimate [expr {[info exists ::env(WINDOW_ESTIMATE)] && $::env(WINDOW_ESTIMATE) eq "1"}]
load_top_stage_corners $stage
set_propagated_clock [all_clocks]
if {$estimate} {
    estimate_parasitics -global_routing
    puts "parasitics: global-route estimate of $stage"
} else {
    set spef $::env(BUILD_DIR)/$stage.spef
    if {![file exists $spef]} {
        error "no parasitics: $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    puts "parasitics: $spef"
}

# Window in the constraints
foreach name {pin_lead pin_lag} {
    if {![info exists ::$name]} {
        error "$::env(SDC_FILE) sets no $name"
    }
}
puts [format "constrained: ctrl_clk up to %.1f ps before and %.1f ps after clk" $::pin_lead $::pin_lag]

# Worst crossing slack per direction, check and corner
proc crossing_slack {from to check corner} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no $check path from $from to $to at $corner"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * [sta::unit_scale time] * 1e12}]
    return [list $slack [get_full_name [get_property $path endpoint]]]
}

# A late ctrl_clk edge spends setup from ctrl_clk and hold from clk, an early
# one the other two. Each slack already carries its side of the window.
set lag_room  {}
set lead_room {}
foreach corner {slow fast} {
    foreach {from to check side} {
        ctrl_clk clk      max lag
        clk      ctrl_clk min lag
        ctrl_clk clk      min lead
        clk      ctrl_clk max lead
    } {
        lassign [crossing_slack $from $to $check $corner] slack endpoint
        set room [expr {$slack + [set ::pin_$side]}]
        lappend ${side}_room $room
        puts [format "%-5s %-8s -> %-8s %-5s slack %7.1f ps  allows %7.1f ps  %s" \
            $corner $from $to [dict get {max setup min hold} $check] $slack $room $endpoint]
    }
}

set lead [tcl::mathfunc::min {*}$lead_room]
set lag  [tcl::mathfunc::min {*}$lag_room]
puts [format "allowed: ctrl_clk up to %.1f ps before and %.1f ps after clk" $lead $lag]
if {$lead < $::pin_lead || $lag < $::pin_lag} {
    puts "CLOCK WINDOW FAIL"
    exit 1
}
puts "CLOCK WINDOW PASS"
