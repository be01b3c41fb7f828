# ============================================================================
# clock_tree.tcl
# Flat clock insertion, split and skew for one corner
# ============================================================================

source scripts/flat_design.tcl

set corner  $::env(FLAT_CORNER)
set mode    $::env(SIGNOFF_MODE)
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Clock slew limits
# ----------------------------------------------------------------------------

# Every clock-path slew limit of the SDC, whatever the form of its
# set_max_transition, is set through this command, so it is recorded here.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::flat_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_slew_limits [list [sta::get_name $clock] $slew]
  }
  ::sta::flat_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

lassign [load_flat_design $corner $out_dir] unloaded_bare unloaded_partial
sta::worst_slack_cmd max

set tiles [flat_tiles]
set failures {}
proc fail {text} {
  lappend ::failures $text
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

# A pin that passes the clock on is part of the tree. A pin with a timing
# check or a clock-to-output arc and nothing onward is a sink.
proc clock_network {clock} {
  set sink_roles {setup hold recovery removal "Reg Clk to Q" "Latch En to Q"}
  set queue [$clock sources]
  set seen  [dict create]
  set tree  {}
  set sinks {}
  set ends  {}

  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin    [lindex $queue $index]
    set vertex [lindex [$pin vertices] 0]
    set onward 0
    set active ""
    set edges  [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      set next [$edge to_pin]
      if {$role in {wire combinational} && [sta::is_clock $next]} {
        incr onward
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      } elseif {$role in $sink_roles && $active eq ""} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish

    if {$onward} {
      lappend tree $pin
    } elseif {$active ne ""} {
      lappend sinks [list $pin $active]
    } else {
      lappend ends $pin
    }
  }
  return [list $tree $sinks $ends]
}

# Early, late and midway arrival of one edge of the clock at a pin, in ps.
# The midway figure is the latency that sign-off reports.
proc clock_arrival {pin edge clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set found ""
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key name scene source_edge
      if {$name eq $clock_name && $source_edge eq $edge} {
        set found [sta::time_sta_ui $time]
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend times $found
  }
  lassign $times early late
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

# Latencies count from the clock port, so the port's own arrival is taken off
set latency  [dict create]
set networks [dict create]
set reached  [dict create]

foreach clock_name {clk ctrl_clk} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    fail "$clock_name: no such clock in the constraints"
    continue
  }
  set source [lindex [$clock sources] 0]
  set origin [clock_arrival $source rise $clock_name]
  if {![llength $origin]} {
    fail "$clock_name: no arrival at its port"
    continue
  }
  lassign $origin origin_early origin_late origin_mid

  lassign [clock_network $clock] tree sinks ends
  dict set networks $clock_name [list $tree $sinks $ends]

  set rows {}
  set missing {}
  foreach sink $sinks {
    lassign $sink pin edge
    dict set reached $pin 1
    set times [clock_arrival $pin $edge $clock_name]
    if {![llength $times]} {
      lappend missing [get_full_name $pin]
      continue
    }
    lassign $times early late mid
    set name [get_full_name $pin]
    set instance [$pin instance]
    if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $tiles} {
      set group tile
    } elseif {[[$instance liberty_cell] name] eq "fakeregfile_64x64"} {
      set group sram
    } else {
      set group top
    }
    lappend rows [list $name $group [expr {$late - $origin_late}] [expr {$mid - $origin_mid}]]
  }
  if {[llength $missing]} {
    fail "$clock_name: no arrival at [llength $missing] sinks, such as [lindex $missing 0]"
  }
  if {![llength $rows]} {
    fail "$clock_name: reaches no sink"
    continue
  }
  dict set latency $clock_name [dict create origin $origin_mid rows $rows]
}

# Every register must be a sink of some clock, gates aside
dict for {clock_name network} $networks {
  foreach pin [lindex $network 0] {
    dict set reached $pin 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins reached by no clock, such as [lrange $unclocked 0 4]"
}

# ----------------------------------------------------------------------------
# Top and tile split
# ----------------------------------------------------------------------------

# The timer has no arrival at a hierarchical pin. The tile's clock pin is
# taken at the first cell on the tile's clock net, so the wire inside the
# tile up to that cell counts on the top's side, and top plus tile is the
# total for every sink.
set tile_rows {}
if {[dict exists $latency clk]} {
  set origin [dict get $latency clk origin]
  set clock_rows [dict get $latency clk rows]

  foreach tile $tiles {
    set net [lindex [get_nets $tile/clk] 0]

    # First cells inside the tile
    set root ""
    foreach pin [get_pins -of_objects $net] {
      if {![$pin is_leaf]} continue
      set times [clock_arrival $pin rise clk]
      if {![llength $times]} continue
      set arrival [expr {[lindex $times 2] - $origin}]
      if {$root eq "" || $arrival < $root} {
        set root $arrival
      }
    }

    # Driving cell in the top
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_driver] || !([$pin is_leaf] || [$pin is_top_level_port])} continue
      set times [clock_arrival $pin rise clk]
      if {[llength $times]} {
        set driver [expr {[lindex $times 2] - $origin}]
      }
    }
    $pins finish

    if {$root eq "" || $driver eq ""} {
      fail "$tile: no clk arrival at its clock pin"
      continue
    }

    # Latest sink inside the tile
    set worst ""
    set count 0
    foreach row $clock_rows {
      lassign $row name group late mid
      if {![string match $tile/* $name]} continue
      incr count
      if {$worst eq "" || $mid > [lindex $worst 1]} {
        set worst [list $name $mid]
      }
    }
    if {!$count} {
      fail "$tile: no clk sink inside"
      continue
    }
    lassign $worst worst_name worst_mid
    lappend tile_rows [list $tile $driver $root [expr {$worst_mid - $root}] $count $worst_name]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set top_limit       $::env(CLOCK_TOP_LIMIT_PS)
set tile_limit      $::env(CLOCK_TILE_LIMIT_PS)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set skew_limit      $::env(CLOCK_SKEW_LIMIT_PS)

# Split limits
set figures [dict create top "" top_at "" tile "" tile_at "" clk_insertion "" \
  ctrl_insertion "" skew "" ctrl_offset "" ctrl_farthest "" slew "" sinks 0]

foreach row $tile_rows {
  lassign $row tile driver root internal
  if {[dict get $figures top] eq "" || $root > [dict get $figures top]} {
    dict set figures top $root
    dict set figures top_at $tile
  }
  if {[dict get $figures tile] eq "" || $internal > [dict get $figures tile]} {
    dict set figures tile $internal
    dict set figures tile_at $tile
  }
  if {$root > $top_limit} {
    fail [format "%s: top insertion %.1f ps over %s ps" $tile $root $top_limit]
  }
  if {$internal > $tile_limit} {
    fail [format "%s: tile insertion %.1f ps over %s ps" $tile $internal $tile_limit]
  }
}

# Insertion and groups
set group_lines {}
foreach clock_name {clk ctrl_clk} {
  if {![dict exists $latency $clock_name]} continue
  set rows [dict get $latency $clock_name rows]

  set late_sorted [lsort -real -index 2 $rows]
  lassign [lindex $late_sorted end] worst_name worst_group worst_late
  dict set figures [expr {$clock_name eq "clk" ? "clk_insertion" : "ctrl_insertion"}] $worst_late
  if {$worst_late > $insertion_limit} {
    set over [llength [lmap row $rows { expr {[lindex $row 2] > $insertion_limit ? 1 : [continue]} }]]
    fail [format "%s: insertion %.1f ps at %s over %s ps, %d sinks over" \
      $clock_name $worst_late $worst_name $insertion_limit $over]
  }

  foreach group {top sram tile} {
    set values [lmap row $rows { expr {[lindex $row 1] eq $group ? [lindex $row 3] : [continue]} }]
    if {![llength $values]} continue
    lappend group_lines [format "%-9s %-5s %7d %9.1f %9.1f %9.1f" $clock_name $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

# Skew and control clock balance
if {[dict exists $latency clk]} {
  set rows [dict get $latency clk rows]
  set mids [lsort -real -index 3 $rows]
  lassign [lindex $mids 0] early_name
  lassign [lindex $mids end] late_name
  set skew [expr {[lindex $mids end 3] - [lindex $mids 0 3]}]
  dict set figures skew $skew
  dict set figures sinks [llength $rows]
  if {$skew > $skew_limit} {
    fail [format "clk: skew %.1f ps over %s ps, from %s to %s" $skew $skew_limit $early_name $late_name]
  }

  set clock_mean [mean [lmap row $rows { lindex $row 3 }]]
  if {[dict exists $latency ctrl_clk]} {
    set control [lmap row [dict get $latency ctrl_clk rows] { lindex $row 3 }]
    dict set figures ctrl_offset [expr {[mean $control] - $clock_mean}]
    dict set figures ctrl_farthest [tcl::mathfunc::max {*}[lmap value $control { expr {abs($value - $clock_mean)} }]]
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Every pin of both trees, sinks included, is read at both edges
set slew_lines {}
set worst_slew ""
dict for {clock_name network} $networks {
  lassign $network tree sinks
  set limit ""
  foreach entry $::clock_slew_limits {
    lassign $entry limited value
    if {$limited eq $clock_name && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  set over 0
  set clock_worst ""
  foreach pin [concat $tree [lmap sink $sinks { lindex $sink 0 }]] {
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]
    if {$clock_worst eq "" || $slew > [lindex $clock_worst 0]} {
      set clock_worst [list $slew [get_full_name $pin]]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  lassign $clock_worst slew pin_name
  set slew [sta::time_sta_ui $slew]
  if {$worst_slew eq "" || $slew > $worst_slew} {
    set worst_slew $slew
  }
  if {$limit eq ""} {
    lappend slew_lines [format "%-9s worst %.1f ps at %s; the constraints set no clock-path limit (set_max_transition -clock_path), so none is judged" \
      $clock_name $slew $pin_name]
  } else {
    set limit_ps [sta::time_sta_ui $limit]
    lappend slew_lines [format "%-9s worst %.1f ps at %s, limit %.1f ps, %d pins over" \
      $clock_name $slew $pin_name $limit_ps $over]
    if {$over} {
      fail [format "%s: %d clock pins over the %.1f ps slew limit, worst %.1f ps at %s" \
        $clock_name $over $limit_ps $slew $pin_name]
    }
  }
  set unchecked [lmap pin [lindex $network 2] { expr {[$pin is_load] ? [get_full_name $pin] : [continue]} }]
  if {[llength $unchecked]} {
    lappend slew_lines "$clock_name reaches [llength $unchecked] loads with no timing check, such as [lindex $unchecked 0]"
  }
}
dict set figures slew $worst_slew

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set head [format "%-6s %-8s %7s %8s %-10s %8s %-10s %9s %9s %7s %8s %8s %7s" \
  mode corner sinks top at tile at clk_ins ctrl_ins skew ctrl_off ctrl_far slew]
set row [format "%-6s %-8s %7d %8s %-10s %8s %-10s %9s %9s %7s %8s %8s %7s" \
  $mode $corner [dict get $figures sinks] \
  [figure [dict get $figures top]] [dict get $figures top_at] \
  [figure [dict get $figures tile]] [dict get $figures tile_at] \
  [figure [dict get $figures clk_insertion]] [figure [dict get $figures ctrl_insertion]] \
  [figure [dict get $figures skew]] [figure [dict get $figures ctrl_offset]] \
  [figure [dict get $figures ctrl_farthest]] [figure [dict get $figures slew]]]

set lines {}
lappend lines "Clock tree, $mode mode, $corner corner"
lappend lines ""
lappend lines "Netlists    $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
lappend lines "Parasitics  $::env(TOP_SPEF), $::env(TILE_SPEF) (-path for each tile)"
lappend lines "Unannotated drivers, none of them loaded: $unloaded_bare, partly: $unloaded_partial"
lappend lines ""
lappend lines "HEAD $head"
lappend lines "ROW  $row"
lappend lines ""
lappend lines "Midway latency from the port by group, ps"
lappend lines [format "%-9s %-5s %7s %9s %9s %9s" clock group sinks min mean max]
lappend lines {*}$group_lines
lappend lines ""
lappend lines "Split at each tile, midway, ps"
lappend lines [format "%-10s %8s %8s %8s %7s  %s" tile driver top tile sinks "latest sink"]
foreach tile_row $tile_rows {
  lassign $tile_row tile driver root internal count worst_name
  lappend lines [format "%-10s %8.1f %8.1f %8.1f %7d  %s" $tile $driver $root $internal $count $worst_name]
}
lappend lines ""
lappend lines "Clock slew"
lappend lines {*}$slew_lines
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "SESSION COMPLETE"

set channel [open $out_dir/${mode}_${corner}.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
