# ==========================================================================
# megrim_dbf_flight.toml : sign-off configuration of the flight revision
# ==========================================================================

include = ["signoff/megrim_dbf.limits.toml", "signoff/megrim_dbf.sources.toml"]
design  = "$flight/design.json"
patience = 4

# Patched copy of the base sources and its design.json named from the
# project's root, both from make flight-src
[vars]
flight = "build/flight"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Clock-gate bench of the base, unchanged, for coverage and mutants only
[[extra_bench]]
top      = "megrim_dbf_gate_tb"
files    = ["$flight/src/tb/dbf_apb_master.sv", "$flight/src/tb/dbf_gate_probe.sv", "$flight/src/tb/megrim_dbf_gate_tb.sv"]
plusargs = ["+test=clock_gate"]

# ==========================================================================
# Layout
# ==========================================================================

# Added with the flight flow: [files] of the flight database, the modes,
# scan, crossings and allowances as in signoff/megrim_dbf.toml, the power
# workload, and a [frozen] table against the base's routed database.
