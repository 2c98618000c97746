# ==========================================================================
# synth.tcl : synthesis of megrim_dbf for the flow
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Booth multipliers and Han-Carlson carry trees. The flow's ABC scripts
# gave 127,000 and 205,000 cells, against 88,000 here.
synth -top $::env(DESIGN_NAME) -flatten -booth -noabc -extra-map +/choices/han-carlson.v
chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# Generic gates, as synth maps them, for all but the synthesis bank and the
# adder tree. That mapping turns the prefix adders into carry chains, which
# took 35 gates and 8.3 ns for 18 bits after placement (run p7), and the
# two units are left for the standard-cell mapper below.
abc megrim_dbf dbf_lane* dbf_deskew* dbf_product*
opt -fast

# Registers, then gates
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc -script "+strash;dch;map,-B,0.9;topo;upsize,-c;dnsize,-c" {*}$lib_args {*}$lib_dont_use_args dbf_synthesis* dbf_sum*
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
