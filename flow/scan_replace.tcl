# ==========================================================================
# scan_replace.tcl : scan flip-flops in place of plain ones
# ==========================================================================

# The kit's scan_replace crashes once the power grid exists, and the stock
# DFT plan adds its own ports, so the swap is done here before the grid.
# The chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue

    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_d[fl]} [[$inst getMaster] getName]]} {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "Scan flip-flops: $swapped swapped"
if {[llength $plain]} {
    error "registers without a scan twin: [join $plain {, }]"
}

# The timer drops the replaced registers from the crossing exceptions and
# keeps them with an empty start list, so the constraints are read afresh.
sta::clear_sta
read_sdc $::env(BLOCK_SDC)
