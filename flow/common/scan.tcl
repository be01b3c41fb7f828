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

# ----------------------------------------------------------------------------
# Stitching by location
# ----------------------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops are cut into horizontal bands of equal count, one band a chain,
# the lowest band on chain 0. Each chain runs east along the lower half of
# its band and back west along the upper half, so that it starts and ends
# near the west edge, where the scan pins are.
proc band_order {flops chains} {
  set sorted [lsort -integer -index 2 [lmap inst $flops {
    concat [list $inst] [inst_center $inst]
  }]]
  set total [llength $sorted]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $sorted $first $last]
    set half  [expr {[llength $band] / 2}]
    set east  [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend order [lmap entry [concat $east $west] {lindex $entry 0}]
  }
  return $order
}

# The net that a port's chain starts from: the output of the port buffer
# where there is one, else the port's own net.
proc chain_start_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A tie cell left without loads is removed with its net
proc remove_unloaded_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1; continue }
      $iterm disconnect
      odb::dbNet_destroy $net
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# The chain's last QN drives the scan_out port through a buffer beside the
# pin. Where a port buffer already stands between the pin and a tie cell,
# its input is moved to the chain.
proc chain_end {bterm last_net} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $last_net
        return
      }
    }
    $bterm disconnect
  }
  set name   [$bterm getName]
  set clean  [string map {[ _ ] {}} $name]
  set output [odb::dbNet_create $block ${clean}_port]
  $bterm connect $output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${clean}_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $output
}

# Stitch every scan flop (SI now on a tie) into chains between the ports
# NAME_in[k] and NAME_out[k]. Returns the chain lengths.
proc stitch_by_bands {chains in_name out_name} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set lengths {}
  set chain 0
  foreach order [band_order $flops $chains] {
    set previous [chain_start_net [$block findBTerm "$in_name\[$chain\]"]]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName]_qn"]
      }
      set previous [$qn getNet]
    }
    chain_end [$block findBTerm "$out_name\[$chain\]"] $previous
    lappend lengths [llength $order]
    incr chain
  }
  remove_unloaded_ties
  return $lengths
}
