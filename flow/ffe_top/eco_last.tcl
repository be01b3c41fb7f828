# ============================================================================
# eco_last.tcl
# Last setup repair on the routed ECO result, keeping its wires
# ============================================================================

source flow/ffe_top/load.tcl
source flow/ffe_top/footprint.tcl

# The stage takes the ECO stage's routed result (5_3_eco) and its
# extraction into 5_4_last. Its first step changes no wire: only
# threshold-flavour swaps, whose cells keep their outline and pin shapes.
# Its second step delays the clock of registers that still capture a setup
# miss, where their own paths and their hold leave room, and routes the few
# nets that this changes.
set source_stage 5_3_eco
set target_stage 5_4_last
load_top_stage_corners $source_stage
set_top_routing_layers
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$source_stage.spef
}
set_propagated_clock [all_clocks]
puts "routed, extracted\n[corner_slacks]"

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Threshold-flavour swaps
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
# The sequence holds the swap alone, and every other move is switched off
# as well, so that no cell changes its outline and no net its pins.
repair_timing -setup -sequence "vt_swap" -setup_margin 1 -repair_tns 100 -max_passes 100 \
    -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down
# A swap to a twin of another outline, should the kit have one, is undone
set swapped 0
set undone 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { error "the flavour swap added $name" }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new} continue
    if {[footprint $old] ne [footprint $new]} {
        if {![$inst swapMaster $old]} { error "$name could not take [$old getName] back" }
        incr undone
        continue
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "the flavour swap removed cells" }
puts "swaps to another outline undone: $undone"
puts "cells swapped to a faster flavour: $swapped"
puts "flavour swaps\n[corner_slacks]"

# ----------------------------------------------------------------------------
# Capture clocks
# ----------------------------------------------------------------------------

# Registers that still capture a setup miss at SS, and whose own launched
# paths and captured hold leave room, take a later clock: COUNT delay
# buffers (per_slow ps each at SS, per_fast at FF) in series ahead of their
# clock pins, one chain per clock net and count, aimed at target ps of slack.
# A register whose miss needs more than max_count buffers, or whose paths
# from it would keep less than from_margin ps at SS, or whose hold would
# keep less than hold_margin ps at FF, is left as it is. Tiles and FIFO
# macros are left too. Returns the new buffers.
# On build ffe_top's route before its ECO stage, the offsets' registers
# (u_core_regs/offset) missed setup by 6 to 76 ps while the paths they
# launch had 278 to 511 ps to spare at SS and their captured hold 8.8 to
# 54.7 ps at FF; the ECO stage's repair left 8 of their misses at -10.2 ps.
proc delay_capture_clocks {target per_slow per_fast max_count from_margin hold_margin} {
    set block [ord::get_db_block]
    set groups [dict create]
    set skipped 0
    set ports 0
    set seen [dict create]
    # The misses are read from the end-point report: a path end held in Tcl
    # is freed by the next search
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -slack_max $target -group_path_count 100000 \
        -endpoint_path_count 1 -format end
    set report [sta::redirect_string_end]
    set misses {}
    foreach line [split $report "\n"] {
        if {[string trim $line] eq "" ||
            [regexp {^\s*(max_delay/setup group |Required\s+Actual|Endpoint\s+Delay|-+\s*$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line \
                  found pin required arrival slack]} {
            error "setup report line not read: $line"
        }
        if {$slack >= $target} continue
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} {
            if {[llength [get_ports -quiet $pin]]} { incr ports; continue }
            error "end point $pin of the setup report not found"
        }
        lappend misses [list $slack [get_cells -of_objects $pins]]
    }
    puts "setup end points under $target ps at SS: [llength $misses]"
    foreach miss $misses {
        lassign $miss slack cell
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} { error "capture register $name not in the database" }
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} { incr skipped; continue }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { incr skipped; continue }
        set count [expr {max(1, int(ceil(($target - $slack) / $per_slow)))}]
        # Each slack is read before the next search frees its path end
        set from [find_timing_paths -from [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] \
                      -path_delay max -corner slow]
        if {![llength $from]} { incr skipped; continue }
        set from_slack [get_property [lindex $from 0] slack]
        set hold [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] \
                      -path_delay min -corner fast]
        if {![llength $hold]} { incr skipped; continue }
        set hold_slack [get_property [lindex $hold 0] slack]
        set line [format "  %-45s %7.1f ps, %.1f ps from it at SS, hold %.1f ps at FF" \
                      $name $slack $from_slack $hold_slack]
        if {$count > $max_count || $from_slack - $count * $per_slow < $from_margin ||
            $hold_slack - $count * $per_fast < $hold_margin} {
            puts "$line: left ($count buffers would be needed)"
            incr skipped
            continue
        }
        dict lappend groups [list [[$clock_pin getNet] getName] $count] [list $inst $cell]
        puts "$line: $count buffers"
    }
    set added {}
    set index 0
    dict for {key pairs} $groups {
        lassign $key net_name count
        set location [lmap value [centre [lmap pair $pairs { [lindex $pair 0] getLocation }]] {
            expr {double($value) / [dbu]} }]
        set loads [get_pins -of_objects [lmap pair $pairs { lindex $pair 1 }] -filter "lib_pin_name == CLK"]
        if {[llength $loads] != [llength $pairs]} {
            error "clock pins found: [llength $loads] of [llength $pairs] registers on $net_name"
        }
        # The tool makes each buffer's name unique with a suffix, so the new
        # buffer is found as the driver of the pin it was put ahead of
        set load [[lindex $pairs 0 0] findITerm CLK]
        for {set step 0} {$step < $count} {incr step} {
            set name capture_delay_${index}_$step
            insert_buffer -buffer_cell $::delay_buffer -load_pins $loads -location $location \
                -buffer_name $name -net_name ${name}_net
            set drivers [lmap iterm [[$load getNet] getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
            if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $::delay_buffer} {
                error "no delay buffer found ahead of [iterm_name $load]"
            }
            set buffer [lindex $drivers 0]
            lappend added $buffer
            set load [$buffer findITerm A]
            set loads [get_pins [iterm_name $load]]
        }
        incr index
    }
    puts "capture clocks: [dict size $seen] cells and $ports ports under the target, [llength [join [dict values $groups]]] registers delayed on $index clock nets by [llength $added] buffers, $skipped cells left"
    return $added
}

# The clock tree's procedures (delay buffer, centre, dbu), read for them alone
source flow/ffe_top/clock_tree.tcl

remove_fillers
set before [net_pins]
global_route -start_incremental
# Delays per buffer as the ECO stage counts them (flow/ffe_top/eco.tcl)
set added [delay_capture_clocks 5.0 17.4 7.8 3 40.0 10.0]
if {[llength $added]} {
    # New and changed nets take the ECO stage's calibrated wire
    set_wire_rc -signal -resistance 0.055 -capacitance 0.190
    set after [net_pins]
    set changed {}
    dict for {name terms} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} { lappend changed $name }
    }
    foreach name $changed { est::estimate_parasitic_net [get_nets $name] }
    puts "capture clocks delayed, [llength $changed] nets estimated\n[corner_slacks]"
    # Only the new buffers move, to legal sites beside their place
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect
    set after [net_pins]
    puts "nets rerouted: [unroute_changed_nets $before $after]"
    puts "nets beside the new buffers rerouted: [unroute_neighbour_nets $before $after]"
    global_route -end_incremental
    detailed_route -output_drc $::env(BUILD_DIR)/reports/last_drc.rpt -verbose 1 -droute_end_iter 12
} else {
    global_route -end_incremental
}

place_fill
puts "before extraction\n[corner_slacks]"
save_stage $target_stage
