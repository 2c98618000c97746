# ==========================================================================
# sram_pins.tcl : capture registers and enable buffers at SRAM pins
# ==========================================================================

# Global placement pulls each SRAM's capture registers towards the lanes
# that read them, up to 350 um along the macro edge, so the SRAM outputs
# drove up to 103 fF against their 64 fF limit (run p12). The registers
# are set in front of their pins here, and legalization keeps them there.
# The memory enables, driven by drive-1 gates, reached 0.73 ns against
# their 0.595 ns limit, so each gets a buffer at its pin.

set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer [$db findMaster sg13g2_buf_4]

proc in_front {box x y width height} {
    if {$y - [$box yMin] < [$box yMax] - $y} {
        return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]]
    }
    return [list [expr {$x - $width / 2}] [$box yMax]]
}

set moved    0
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y

        # Capture registers
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {![$load isInputSignal] || [[$register getMaster] isBlock]} continue
                if {[$register findITerm CLK] eq "NULL"} continue
                set master [$register getMaster]
                $register setLocation {*}[in_front $box $x $y [$master getWidth] [$master getHeight]]
                incr moved
            }
            continue
        }

        # Memory enables
        if {![string match *_MEN [[$iterm getMTerm] getName]]} continue
        set name  [$inst getName]_[[$iterm getMTerm] getName]
        set stage [odb::dbInst_create $block $buffer sram_enable_buffer_$buffered]
        set out   [odb::dbNet_create $block sram_enable_net_$buffered]
        $iterm disconnect
        [$stage findITerm A] connect $net
        [$stage findITerm X] connect $out
        $iterm connect $out
        $stage setLocation {*}[in_front $box $x $y [$buffer getWidth] [$buffer getHeight]]
        $stage setPlacementStatus PLACED
        incr buffered
    }
}
puts "SRAM capture registers set at their pins: $moved"
puts "SRAM enable buffers: $buffered"
