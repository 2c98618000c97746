# ==========================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO stage
# ==========================================================================

# Extraction orders each net's wire in the database, and the router then
# misreads the ordered wire at off-grid SRAM pins and ports: it joins the
# pin to the next point on its track by a non-orthogonal segment and stops
# (DRT-1010, run p12, section 6). So the extraction runs in a session of
# its own, which writes only the SPEF; flow/eco.tcl reads it into the
# unchanged database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef

# A copy for each corner, its capacitance scaled (layer_rc.tcl)
spef_corners $::env(RESULTS_DIR)/5_4_eco_extracted.spef
