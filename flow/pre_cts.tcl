# ==========================================================================
# pre_cts.tcl : SRAM clock pins held off the tree builder
# ==========================================================================

# The tree builder gives the SRAMs and the clock gates a macro tree of their
# own and balances it only coarsely against the register trees. The SRAM
# clock pins are therefore disconnected here, and post_cts.tcl hangs each
# one on the leaf that clocks its capture registers. The BIST clocks are
# tied off and stay as they are.
set ::sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength [get_property $pin clocks]] == 0} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}

puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"

# The project's own trunk, and the nets left to the tree builder
source $::env(PROJECT_DIR)/flow/clock_trunk.tcl
