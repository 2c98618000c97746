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

set held_ports {test_mode scan_en}
set held_value 1

set sdc_dir [file dirname [info script]]
if {[info exists ::env(PROJECT_DIR)]} {
    set sdc_dir $::env(PROJECT_DIR)/constraints
}
source $sdc_dir/megrim_dbf_common.sdc
