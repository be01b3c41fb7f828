# ============================================================================
# scan.tcl
# Scan flops for every register of the tile
# ============================================================================

source flow/common/asap7.tcl
source flow/common/scan.tcl
source flow/ffe_tile/settings.tcl

load_stage 2_3_pdn

set swapped [swap_scan_flops scan_en TIELOx1_ASAP7_75t_L L 32]
set joined  [connect_gate_enables scan_en]
global_connect

# ----------------------------------------------------------------------------
# Every register a scan flop
# ----------------------------------------------------------------------------

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    dict incr counts $master
  }
}
set plain [dict filter $counts key {[AD]*}]
if {[dict size $plain]} {
  error "registers without a scan twin: $plain"
}

set text "swapped flops     $swapped\nclock gates joined $joined\n"
dict for {master count} $counts {
  append text [format "%-18s %d\n" $master $count]
}
write_report scan.rpt $text
puts $text

save_stage 2_4_scan
