# ==========================================================================
# megrim_dbf_common.sdc : constraints shared by the func and shift modes
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Scan shift holds the test pins at 1 and the functional mode at 0. The
# flow leaves scan_en free in the functional mode, so that shift paths are
# timed and repaired there too.
foreach port $held_ports {
    set_case_analysis $held_value [get_ports $port]
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {beam_valid beam_data[*]}]

# ==========================================================================
# Ports of clk
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

set channel_ports [get_ports {ch_valid ch_data[*] win_strobe}]
set_input_delay {*}$core_side -max $channel_input $channel_ports
set_input_delay {*}$core_side -min 0.0            $channel_ports

set beam_ports [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$core_side -max $beam_output $beam_ports
set_output_delay {*}$core_side -min 0.0          $beam_ports

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_side -max [expr {$other_share * $clk_period}] $core_scan_in
set_input_delay  {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max [expr {$other_share * $clk_period}] $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out

# ==========================================================================
# Ports of pclk
# ==========================================================================

set apb_side [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_side -max $apb_input $apb_inputs
set_input_delay {*}$apb_side -min 0.0        $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -max $apb_output $apb_outputs
set_output_delay {*}$apb_side -min 0.0         $apb_outputs

set_input_delay  {*}$apb_side -max [expr {$other_share * $pclk_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side -max [expr {$other_share * $pclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[8]}]

# ==========================================================================
# Test pins
# ==========================================================================

set test_ports [get_ports {test_mode scan_en}]
set_input_delay {*}$core_side -max [expr {$other_share * $clk_period}] $test_ports
set_input_delay {*}$core_side -min 0.0 $test_ports

set free_test_ports {}
foreach port {test_mode scan_en} {
    if {$port ni $held_ports} {
        lappend free_test_ports $port
    }
}
if {[llength $free_test_ports]} {
    # A free test pin is budgeted against clk and also reaches the APB
    # registers, so its paths into pclk are bounded like a crossing.
    set_max_delay -ignore_clock_latency 8.0 -from [get_ports $free_test_ports] -to [get_clocks pclk]
    set_false_path -hold -from [get_ports $free_test_ports] -to [get_clocks pclk]
}

# ==========================================================================
# Crossings between clk and pclk
# ==========================================================================

# The bridge holds address, data, strobes and direction while its request
# is high, and the core reads them only after its synchronizer has seen the
# request, so each path is bounded by one short delay and has no hold.
set apb_held    [get_cells {u_apb.held_address* u_apb.held_wdata* u_apb.held_strobe* u_apb.held_write*}]
set apb_request [get_cells {u_apb.request* u_apb.reset_taken*}]
set_max_delay -ignore_clock_latency 8.0 -from [concat $apb_held $apb_request] -to [get_clocks clk]
set_false_path -hold -from [concat $apb_held $apb_request] -to [get_clocks clk]

# The core holds read data and error while its acknowledge is high, and its
# acknowledge and reset state reach the bridge through synchronizers.
set core_held  [get_cells {u_regs.result_data* u_regs.result_error*}]
set core_flags [get_cells {u_regs.acknowledge* u_regs.core_in_reset*}]
set_max_delay -ignore_clock_latency 8.0 -from [concat $core_held $core_flags] -to [get_clocks pclk]
set_false_path -hold -from [concat $core_held $core_flags] -to [get_clocks pclk]

# Both resets are asserted asynchronously and released through their own
# synchronizers, so their pins are bounded like the crossings.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
