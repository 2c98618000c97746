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

# test_mode is held at 1. scan_en is an input of the shift clock with its
# port budget (common file, test pins), so that its tree to every scan
# flip-flop and clock gate is timed: its switch into shift before the first
# shift edge, and back to capture before the capture edge.
set held_ports {test_mode}
set held_value 1

set sdc_dir [file dirname [info script]]
if {[info exists ::env(PROJECT_DIR)]} {
    set sdc_dir $::env(PROJECT_DIR)/constraints
}
source $sdc_dir/megrim_dbf_common.sdc

# The common file bounds a free test pin's paths into pclk like a crossing
# (8 ns, no hold), which holds where the clocks are asynchronous. In scan
# shift the tester drives clk and pclk at one period and phase, so that
# bound is taken off again here: scan_en's budget against clk then times
# its paths into the APB domain's scan flip-flops at the shift period, with
# their hold check.
unset_path_exceptions -from [get_ports scan_en] -to [get_clocks pclk]
