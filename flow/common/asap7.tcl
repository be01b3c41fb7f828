# ============================================================================
# asap7.tcl
# Kit views and stage helpers for OpenROAD
# ============================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_lef_dir  $kit_dir/lef

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# LVT and SLVT cells, and the RVT sequential library for the clock gate
proc kit_libraries {corner} {
  global kit_lib_dir
  set letter [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${letter}_nldm_2*.lib*]]
    }
  }
  lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_SEQ_RVT_${letter}_nldm_2*.lib]
  return $files
}

proc read_kit_libraries {corner} {
  foreach file [kit_libraries $corner] {
    read_liberty $file
  }
}

proc read_kit_lefs {} {
  global kit_lef_dir
  read_lef $kit_lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Repair picks only LVT and SLVT logic and leaves registers and clock gates
# at their size, because the slice registers are fixed in place.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}
}

proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# The technology LEF gives the cut layers no resistance. setRC.tcl's
# set_layer_rc -via (set_kit_rc) gives them the platform's values, and
# extraction takes them from there, so every extraction first checks them.
proc check_cut_resistance {} {
    global kit_dir
    set text [read [open $kit_dir/setRC.tcl]]
    set cuts [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance ([0-9.Ee+-]+)} $text]
    if {[llength $cuts] < 24} { error "setRC.tcl: [expr {[llength $cuts] / 3}] via resistances, expected 8 or more" }
    foreach {line cut kohm} $cuts {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} { error "setRC.tcl names $cut, which the technology does not have" }
        set ohm [$layer getResistance]
        if {abs($ohm - 1000.0 * $kohm) > 0.01} {
            error [format "%s holds %.2f ohm where setRC.tcl gives %.2f" $cut $ohm [expr {1000.0 * $kohm}]]
        }
        lappend values [format {%s %.1f} $cut $ohm]
    }
    puts "cut layers: [join $values {, }] ohm"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timer only warns when a name matches nothing, so the warnings are
# collected here and turned into an error.
proc read_checked_sdc {path} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list source $path]} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$path: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*(?:not found|no valid|ignored|unknown).*$} $output]
  if {[llength $misses]} {
    error "$path: [llength $misses] constraint(s) match nothing:\n[join $misses \n]"
  }
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc stage_path {name} {
  return $::env(BUILD_DIR)/$name.odb
}

proc load_stage {name {corner slow}} {
  read_kit_libraries $corner
  read_db [stage_path $name]
  read_checked_sdc $::env(SDC_FILE)
  set_kit_rc
  set_kit_dont_use
}

proc save_stage {name} {
  write_db [stage_path $name]
}

proc write_report {name text} {
  file mkdir $::env(BUILD_DIR)/reports
  set channel [open $::env(BUILD_DIR)/reports/$name w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Two corners
# ----------------------------------------------------------------------------

# From the clock tree on, stages repair setup at the slow corner and hold at
# the fast one, so both are loaded. Sign-off times one corner per session.
proc read_kit_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [kit_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc load_stage_corners {name} {
  read_kit_corners
  read_db [stage_path $name]
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC_FILE)
  set_kit_rc
  set_kit_dont_use
}

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 and
# M6, whose resistance is far lower.
proc set_clock_rc {} {
  set_wire_rc -clock -layer M5
}

# Clock buffers are SLVT, for a shorter insertion than LVT gives
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root    BUFx16f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst setup and hold slack at each corner, in ps
proc corner_slacks {} {
  set text ""
  foreach corner {slow fast} {
    append text [format "%-6s setup %8.1f ps  hold %8.1f ps\n" $corner \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
  return $text
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps first, largest down, then plain fillers, in both flavors in use
proc place_fill {} {
  set cells {}
  foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $cells
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# ECO rerouting
# ----------------------------------------------------------------------------

# Each net's pins with their cells, places and masters, so that the nets
# which a repair touched can be found afterwards
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Nets whose pins were resized, moved or reconnected between two net_pins
# snapshots lose their wires, so that the router routes them again. Returns
# how many nets changed.
proc unroute_changed_nets {before after} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}

# Nets of the unchanged cells that stand beside a new, resized or moved
# cell lose their wires too: a neighbour placed against an old cell can take
# the access point of a pin whose route is kept, and the router then stops
# with DRT-1231 on a net that the repair never touched. Cells within
# `reach` microns in x on the same or the next row count as neighbours.
# Returns how many nets lost their wires.
proc unroute_neighbour_nets {before after {reach 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($reach * $dbu)}]
  # A cell's place and master in each snapshot
  foreach snapshot {before after} {
    set cells_$snapshot [dict create]
    dict for {net terms} [set $snapshot] {
      foreach term $terms {
        dict set cells_$snapshot [lindex [split [lindex $term 0] /] 0] [lrange $term 1 end]
      }
    }
  }
  set changed {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend changed $name
    }
  }
  # Standard cells by row
  set rows [dict create]
  set row_height 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {$row_height == 0} { set row_height [$master getHeight] }
    dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours [dict create]
  foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set lo [expr {[$box xMin] - $gap}]
    set hi [expr {[$box xMax] + $gap}]
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $rows $r]} continue
      foreach cell [dict get $rows $r] {
        lassign $cell xlo xhi other
        if {$xhi >= $lo && $xlo <= $hi} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  set nets [dict create]
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "cells changed: [llength $changed], neighbours: [dict size $neighbours], their routed nets unrouted: [dict size $nets]"
  return [dict size $nets]
}
