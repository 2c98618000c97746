# ==========================================================================
# megrim_dbf_func.sdc : functional mode constraints
# ==========================================================================

set clk_period  8.695
set pclk_period 20.0

# Port budgets (ns)
set channel_input 3.5
set beam_output   4.3
set apb_input     9.0
set apb_output    9.0
set other_share   0.4

# test_mode is 0 whenever the beamformer runs. Sign-off holds scan_en at 0
# too, and the flow leaves it free so that its hold repair also covers the
# shift paths.
set held_ports {test_mode}
if {[info exists ::env(SIGNOFF_MODE)]} {
    lappend held_ports scan_en
}
set held_value 0

# The flow reads a copy of this file from its results folder, so there the
# shared part is found through the project path.
set sdc_dir [file dirname [info script]]
if {[info exists ::env(PROJECT_DIR)]} {
    set sdc_dir $::env(PROJECT_DIR)/constraints
}
source $sdc_dir/megrim_dbf_common.sdc
