# ============================================================================
# scan.tcl
# Top flip-flops swapped for scan flip-flops
# ============================================================================

source flow/ffe_top/load.tcl
source flow/common/scan.tcl

read_db [stage_path 2_4_pdn]

set block [ord::get_db_block]

# The reset synchronizers stay plain flip-flops, so that no chain passes
# through or ends on a synchronizer stage.
set synchronizer_pattern *reset_sync*

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flip-flop is rebuilt in place under its own name and group, with SE
# on scan_en and SI on its own QN until the chains are stitched after
# placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue
    set name [$inst getName]
    if {[string match $synchronizer_pattern $name]} {
        lappend kept $name
        continue
    }
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
    }
    set group [$inst getGroup]
    set nets  [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    if {$group ne "NULL"} { $group addInst $scan }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

global_connect

puts "scan flip-flops: $swapped, synchronizer flip-flops kept: [llength $kept]"
foreach name $kept {
    puts "  kept $name"
}

save_stage 2_5_scan
