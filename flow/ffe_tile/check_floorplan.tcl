# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, scan and slice check of the tile
# ============================================================================

source flow/ffe_tile/settings.tcl

if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
} else {
  set database $::env(BUILD_DIR)/3_2_place_timed.odb
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-5s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

puts "database $database"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set property [odb::dbDoubleProperty_find $block start_area_um2]
if {$property eq "NULL"} {
  result utilization 0 "the floorplan stage left no start area"
} else {
  set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {[$property getValue] / $core_area}]
  result utilization [expr {abs($utilization - $start_utilization) <= 0.01}] \
    [format "%.2f %% at the start, %.0f %% wanted" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}

set aspect [expr {[$die dx] / double([$die dy])}]
result aspect [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "die %.3f x %.3f um, %.3f to 1" [microns [$die dx]] [microns [$die dy]] $aspect]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set slice_pitch [expr {[$core dx] / double($slice_count)}]
set misplaced {}
set counts {south 0 north 0 west 0}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]

  set side west
  set wanted_layer $short_edge_layer
  if {[regexp "^(${south_pins}|${north_pins})\\\[(\[0-9\]+)\\\]\$" $name -> bus bit]} {
    set side [expr {$bus eq $south_pins ? "south" : "north"}]
    set wanted_layer $long_edge_layer
  }

  switch $side {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
  }
  if {!$on_edge || $layer ne $wanted_layer} {
    lappend misplaced "$name off the $side edge or not on $wanted_layer"
    continue
  }
  if {$side ne "west"} {
    set symbol [expr {$bit / $symbol_bits}]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set left   [expr {[$core xMin] + $symbol * $slice_pitch}]
    if {$center < $left || $center > $left + $slice_pitch} {
      lappend misplaced "$name outside slice $symbol"
      continue
    }
  }
  dict incr counts $side
}
set expected [expr {$slice_count * $symbol_bits}]
result pin_sides [expr {![llength $misplaced] && [dict get $counts south] == $expected && [dict get $counts north] == $expected}] \
  "south [dict get $counts south], north [dict get $counts north], west [dict get $counts west][expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [lrange $misplaced 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

set top_level [routing_level $max_routing_layer]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
result routing_layers [expr {$max_routing_layer eq "M6" && [routing_level $min_routing_layer] >= 1 && ![llength $high]}] \
  "$min_routing_layer to $max_routing_layer[expr {[llength $high] ? ", above it: [lsort -unique $high]" : ""}]"

set supply_pins {}
set supply_ok 1
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    set supply_ok 0
    lappend supply_pins "$name none"
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $power_pin_layer]} {
    set supply_ok 0
  }
  lappend supply_pins "$name [llength [$bterm getBPins]] on $layers"
}
result power_pins $supply_ok [join $supply_pins ", "]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Follows a pin back through buffers and inverters to a port
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master -> kind]} {
      return {}
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

set plain {}
set scan_flops 0
set gates 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $master]} {
    lappend plain [$inst getName]
    continue
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    continue
  }
  set traced [source_port [$inst findITerm SE]]
  if {[lindex $traced 0] ne "scan_en" || [lindex $traced 1] % 2} {
    lappend loose [$inst getName]
  }
}
result scan_flops [expr {![llength $plain] && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain registers[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
result scan_enable [expr {![llength $loose]}] \
  "SE of $scan_flops flops and $gates clock gates from scan_en, [llength $loose] not[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# Scan pins
set chain_count 4
set scan_pins {scan_en}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set found_pins [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_(in|out)\[}]
set wrong_pins {}
foreach name $scan_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend wrong_pins "$name missing"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne $short_edge_layer} {
    lappend wrong_pins "$name off the west edge or not on $short_edge_layer"
  }
}
result scan_pins [expr {![llength $wrong_pins] && [llength $found_pins] == 2 * $chain_count}] \
  "[llength $found_pins] chain pins and scan_en on the west edge[expr {[llength $wrong_pins] ? ", [lrange $wrong_pins 0 4]" : ""}]"

# Follows a net back through buffers and inverters to the port or output pin
# that drives it
proc chain_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc scan_flop_output {traced} {
  lassign $traced kind driver
  if {$kind ne "pin" || [[$driver getMTerm] getName] ne "QN"} {
    return NULL
  }
  set inst [$driver getInst]
  return [expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : "NULL"}]
}

proc describe {traced} {
  lassign $traced kind driver
  switch $kind {
    port    { return "port $driver" }
    pin     { return "[[$driver getInst] getName]/[[$driver getMTerm] getName]" }
    default { return "nothing" }
  }
}

# Links from each SI back to a chain pin or the previous flop
set heads  {}
set next   {}
set broken {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set traced [chain_driver [[$inst findITerm SI] getNet]]
  set previous [scan_flop_output $traced]
  if {[lindex $traced 0] eq "port" && [regexp {^scan_in\[([0-9]+)\]$} [lindex $traced 1] -> chain]} {
    dict lappend heads $chain $inst
  } elseif {$previous ne "NULL"} {
    dict lappend next $previous $inst
  } else {
    lappend broken "[$inst getName] SI from [describe $traced]"
  }
}
dict for {previous followers} $next {
  if {[llength $followers] > 1} {
    lappend broken "[$previous getName] feeds [llength $followers] SI pins"
  }
}

# Each chain from its scan_in pin to its scan_out pin
set lengths {}
set on_chain 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set starts [expr {[dict exists $heads $chain] ? [dict get $heads $chain] : {}}]
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  set tail NULL
  if {$out_pin ne "NULL"} {
    set tail [scan_flop_output [chain_driver [$out_pin getNet]]]
  }
  if {[llength $starts] != 1 || $tail eq "NULL"} {
    lappend broken "chain $chain has [llength $starts] first flops and [expr {$tail eq "NULL" ? "no" : "a"}] last flop"
    lappend lengths 0
    continue
  }
  set stage [lindex $starts 0]
  set length 1
  while {[dict exists $next $stage] && $length <= $scan_flops} {
    set stage [lindex [dict get $next $stage] 0]
    incr length
  }
  if {$stage ne $tail} {
    lappend broken "chain $chain stops at [$stage getName], not at the flop driving scan_out\[$chain\]"
  }
  lappend lengths $length
  incr on_chain $length
}
dict for {chain starts} $heads {
  if {$chain >= $chain_count} {
    lappend broken "scan_in\[$chain\] is not a chain of the tile"
  }
}

# The specification sets no balance, so the spread is printed only
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {![llength $broken] && [dict size $heads] == $chain_count}] \
  "[llength $lengths] chains of $lengths flops, spread $spread[expr {[llength $broken] ? ", [llength $broken] faults: [lrange $broken 0 4]" : ""}]"
result scan_coverage [expr {![llength $broken] && $on_chain == $scan_flops && $scan_flops > 0}] \
  "$on_chain of $scan_flops scan flops on the chains"

# ----------------------------------------------------------------------------
# Cells inside the core
# ----------------------------------------------------------------------------

set outside {}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
result inside_core [expr {![llength $outside] && ![llength $unplaced]}] \
  "[llength [$block getInsts]] cells, [llength $outside] outside the core, [llength $unplaced] unplaced"

# ----------------------------------------------------------------------------
# Registers per slice
# ----------------------------------------------------------------------------

for {set j 0} {$j < $slice_count} {incr j} {
  dict set found $j {window 0 sum 0 astray 0}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $window_pattern $name -> j]} {
    set kind window
  } elseif {[regexp $sum_pattern $name -> j]} {
    set kind sum
  } else {
    continue
  }
  set box   [$inst getBBox]
  set left  [expr {[$core xMin] + $j * $slice_pitch}]
  if {[$box xMin] < $left || [$box xMax] > $left + $slice_pitch || ![$inst isPlaced]} {
    dict set found $j astray [expr {[dict get $found $j astray] + 1}]
  }
  dict set found $j $kind [expr {[dict get $found $j $kind] + 1}]
}

set slices_ok 1
puts [format "      %-5s %7s %5s %7s" slice window sum astray]
for {set j 0} {$j < $slice_count} {incr j} {
  set row [dict get $found $j]
  puts [format "      %-5d %7d %5d %7d" $j [dict get $row window] [dict get $row sum] [dict get $row astray]]
  if {[dict get $row window] != $window_per_slice || [dict get $row sum] != $sum_per_slice || [dict get $row astray]} {
    set slices_ok 0
  }
}
result slices $slices_ok "$window_per_slice window and $sum_per_slice running-sum registers in each of $slice_count slices"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
