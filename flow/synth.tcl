# ==========================================================================
# synth.tcl : synthesis of megrim_dbf for the flow
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Booth multipliers and Han-Carlson carry trees, mapped by Yosys's own ABC
# script. The flow's ABC scripts gave 127,000 and 205,000 cells, against
# 88,000 here. Ripple adders save only 850 cells and leave carry chains of
# 23 ns in the synthesis bank.
synth -top $::env(DESIGN_NAME) -flatten -booth -extra-map +/choices/han-carlson.v
chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# Registers, then gates
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc -script "+strash;dch;map,-B,0.9;topo;upsize,-c;dnsize,-c" {*}$lib_args {*}$lib_dont_use_args $::env(DESIGN_NAME)
abc -D $::env(ABC_CLOCK_PERIOD_IN_PS) {*}$lib_args {*}$lib_dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
