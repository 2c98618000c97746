# ==========================================================================
# megrim_dbf_shift.sdc : scan shift mode constraints
# ==========================================================================

set clk_period  40.0
set pclk_period 40.0

# Port budgets (ns): every port at 40% of its clock
set channel_input 16.0
set beam_output   16.0
set apb_input     16.0
set apb_output    16.0
set other_share   0.4

# scan_en is left free here, so that its own tree to every scan flip-flop
# is timed at the shift clock, for shift and capture alike. The functional
# mode holds it at 0.
set held_ports {test_mode}
set held_value 1

set sdc_dir [file dirname [info script]]
if {[info exists ::env(PROJECT_DIR)]} {
    set sdc_dir $::env(PROJECT_DIR)/constraints
}
source $sdc_dir/megrim_dbf_common.sdc

# scan_en into pclk
# The shared file bounds a free test pin's paths into pclk by 8 ns. Its
# input delay counts from clk's mean arrival, about 3.2 ns after the clock
# port, so at the shift clock's budget of 16 ns the bound is that budget
# plus the same 8 ns for the clock's latency and the pin's own tree.
set_max_delay -ignore_clock_latency [expr {$other_share * $clk_period + 8.0}] \
    -from [get_ports scan_en] -to [get_clocks pclk]
