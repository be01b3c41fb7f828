# ============================================================================
# scan.tcl
# Scan flop swap by odb
# ============================================================================

# ASAP7 scan flops have the plain flop's D, CLK and QN plus SE and SI, so a
# swap keeps every connection, name, group and place. odb refuses swapMaster
# between masters with different pins, so each flop is rebuilt instead.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> size vt]} {
    return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  return NULL
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan enable port $name not found"
  }
  return [$bterm getNet]
}

# SE goes to the enable port. SI is tied low until the chains are stitched,
# with one tie cell for each group of flops.
proc swap_scan_flops {enable_port tie_master tie_pin group_size} {
  set block      [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set tie        [[ord::get_db] findMaster $tie_master]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_twin [$inst getMaster]] ne "NULL"} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  set flops [lsort -index 0 $flops]

  set swapped 0
  set tie_net NULL
  foreach entry $flops {
    lassign $entry name inst

    if {$swapped % $group_size == 0} {
      set tie_index [expr {$swapped / $group_size}]
      set tie_inst  [odb::dbInst_create $block $tie scan_tie_$tie_index]
      set tie_net   [odb::dbNet_create $block scan_tie_$tie_index]
      [$tie_inst findITerm $tie_pin] connect $tie_net
    }

    set twin  [scan_twin [$inst getMaster]]
    set group [$inst getGroup]
    set pins  {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  return $swapped
}

# Clock gates whose test enable synthesis tied low join the enable port. A
# tie cell left without a load is removed.
proc connect_gate_enables {enable_port} {
  set enable_net [port_net $enable_port]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable_net} continue
    if {$net ne "NULL"} {
      $pin disconnect
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
      }
    }
    $pin connect $enable_net
    incr joined
  }
  return $joined
}
