# ============================================================================
# flat_design.tcl
# Both levels linked flat in sta, with parasitics
# ============================================================================

# The kit helpers are written for OpenROAD, whose message command sta lacks
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source flow/common/asap7.tcl

set flat_corners {slow typical fast}
set flat_modes   {func shift}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The falling arc of every ICG carries the condition ENA + !ENA * SE. With
# scan_en held high in shift mode the timer then passes no rising edge through
# the gate, and every register behind it goes unclocked. The condition is
# taken out of a copy of each sequential library, as sign-off does.
proc read_flat_libraries {corner out_dir} {
  global kit_lib_dir
  file mkdir $out_dir/liberty

  foreach file [kit_libraries $corner] {
    if {![string match *_SEQ_* [file tail $file]]} {
      read_liberty $file
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "$file: no clock gate condition to take out"
    }
    set copy $out_dir/liberty/[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
  }

  # Typical view only, read at every corner and derated by the SDC
  read_liberty $kit_lib_dir/fakeregfile_64x64.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

proc flat_tiles {} {
  return [lsort [lmap cell [get_cells -filter "ref_name == ffe_tile" *] { get_full_name $cell }]]
}

proc read_flat_netlists {} {
  foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "$name: no readable file"
    }
  }

  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design ffe_top

  set tiles [flat_tiles]
  if {[llength $tiles] != 16} {
    error "expected 16 ffe_tile instances, found [llength $tiles]"
  }
  foreach tile $tiles {
    if {![llength [get_cells -quiet $tile/*]]} {
      error "$tile: ffe_tile was linked without its netlist"
    }
  }

  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# A net without wire has no parasitics, so drivers with no load are left out.
# Every other driver must be annotated in full.
proc check_flat_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "parasitic annotation report not understood:\n[string range $text 0 400]"
  }

  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      error "annotation report names an unknown driver: $name"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $iterator finish
    if {$loads} {
      lappend missing $name
    }
    if {[llength $missing] == 10} break
  }

  if {[llength $missing]} {
    error "loaded nets lack parasitics, such as: $missing"
  }
  return [list $bare $partial]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets are referred to the mean register arrival once the tree is
# built. The SDC reads the mode from SIGNOFF_MODE.
proc read_flat_constraints {} {
  if {$::env(SIGNOFF_MODE) ni $::flat_modes} {
    error "SIGNOFF_MODE must be one of $::flat_modes"
  }
  set ::clock_tree_built 1
  read_sdc flow/ffe_top/ffe_top.sdc
  set_propagated_clock [all_clocks]
}

proc load_flat_design {corner out_dir} {
  if {$corner ni $::flat_corners} {
    error "corner must be one of $::flat_corners"
  }
  read_flat_libraries $corner $out_dir
  read_flat_netlists
  set annotation [check_flat_annotation]
  read_flat_constraints
  return $annotation
}
