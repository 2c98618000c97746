# ==========================================================================
# megrim_dbf.toml : sign-off configuration of the base revision
# ==========================================================================

include = ["signoff/megrim_dbf.limits.toml", "signoff/megrim_dbf.sources.toml"]
design  = "design.json"
patience = 4

# Flow work folder, as the Makefile's BASE (signoff run ... -D base=FOLDER)
[vars]
base = "build/flow/base"

[files]
synth = "$base/results/ihp-sg13g2/megrim_dbf/base/1_2_yosys.v"
odb   = "$base/results/ihp-sg13g2/megrim_dbf/base/6_final.odb"
gds   = "$base/results/ihp-sg13g2/megrim_dbf/base/6_final.gds"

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

# Scan is stitched by the flow into the ports that the RTL declares
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# APB inputs that the interface ignores
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the interface ignores apb_pprot and address bits 1:0 (doc/interface.rst, sections 1 and 4)"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.acknowledge", "u_regs.core_in_reset", "u_apb.reset_taken"]
reason = "four-phase request and acknowledge, the core-in-reset state and the bridge's record of the core's reset, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_address", "u_apb.held_wdata", "u_apb.held_strobe", "u_apb.held_write"]
reason = "held in pclk while the request is high; the core reads them only after its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.result_data", "u_regs.result_error"]
reason = "held in clk while the acknowledge is high; the bridge reads them only after its acknowledge synchronizer shows the acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizers of each domain; no register that drives a trajectory macro has an asynchronous reset, so an assertion changes those pins only at clk edges and a trajectory write in progress completes at its own address"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode routes the reset pins straight to the flip-flops in scan shift"

# The kit's extra DRC rules found 0 markers on run p11's GDS (runs/p11_signoff_whole.txt),
# and took over two hours of that run's 2.6 (six decks on one core each, the main deck 20
# minutes). A release of a block over 10,000 cells leaves them out ('signoff help decks'),
# and so do the whole runs from p12 on; the main deck runs in full.
[decks]
extra_rules = false

# Clock-gate bench. Its probe sits inside the kit's gate cell, which the
# design's own bench may not reach, so it serves coverage and mutants only.
[[extra_bench]]
top      = "megrim_dbf_gate_tb"
files    = ["tb/dbf_apb_master.sv", "tb/dbf_gate_probe.sv", "tb/megrim_dbf_gate_tb.sv"]
plusargs = ["+test=clock_gate"]

# Activity for power: the traffic of the workload run
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
