# ==========================================================================
# megrim_dbf.toml : sign-off configuration of the base revision
# ==========================================================================

include = "signoff/megrim_dbf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/base/results/ihp-sg13g2/megrim_dbf/base/1_2_yosys.v"
odb   = "build/flow/base/results/ihp-sg13g2/megrim_dbf/base/6_final.odb"
gds   = "build/flow/base/results/ihp-sg13g2/megrim_dbf/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/megrim_dbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/megrim_dbf_shift.sdc"]
