# ==========================================================================
# check_flow.tcl : constraints, macros and supplies of the placed design
# ==========================================================================

# Usage: openroad -exit -no_init flow/check_flow.tcl, with CHECK_ODB and
# PROJECT_DIR set, and CHECK_SDC for another constraint file.

set failures 0

proc fail {check message} {
    puts "FAIL $check: $message"
    incr ::failures
}

set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_libs/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)

# ==========================================================================
# Constraints as read
# ==========================================================================

# Every object that the SDC names must exist: the timer only warns.
set sdc $::env(PROJECT_DIR)/constraints/megrim_dbf_func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}

utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
foreach line [split $log \n] {
    if {[regexp {WARNING STA-\d+} $line]} {
        fail sdc $line
    }
}

# Crossing start points
foreach pattern {
    u_apb.held_address* u_apb.held_wdata* u_apb.held_strobe* u_apb.held_write* u_apb.request* u_apb.reset_taken*
    u_regs.result_data* u_regs.result_error* u_regs.acknowledge* u_regs.core_in_reset*
} {
    if {![llength [get_cells -quiet $pattern]]} {
        fail sdc "crossing start point $pattern matches no register"
    }
}

# ==========================================================================
# Unconstrained endpoints
# ==========================================================================

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report
foreach line [split $report \n] {
    if {[regexp {^Warning:} $line]} {
        fail constrained $line
    }
}

# ==========================================================================
# Macros and placement
# ==========================================================================

if {[catch {check_placement -verbose} message]} {
    fail placement $message
}

# Macros: fixed, inside the core, on the site and row grid and clear of
# each other. check_placement judges only the standard cells.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        fail placement "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail placement "macro $name is outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        fail placement "macro $name is off the site and row grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set with [$other getBBox]
        if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
            fail placement "macro $name overlaps [$other getName]"
        }
    }
}

# ==========================================================================
# Supplies
# ==========================================================================

foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail supply "$net: $message"
    }
}

# ==========================================================================
# Verdict
# ==========================================================================

if {$failures > 0} {
    puts "check_flow: $failures failures"
    exit 1
}
puts "check_flow: pass"
