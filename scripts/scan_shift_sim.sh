#!/usr/bin/env bash
# ==========================================================================
# scan_shift_sim.sh : shift simulation through every scan chain
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/flow/base/results/ihp-sg13g2/megrim_dbf/base/3_place.odb}
report=${2:-build/flow/base/reports/ihp-sg13g2/megrim_dbf/base/scan_chains.rpt}
out=build/scan
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2

# Netlist with the stitched chains
cat > "$out/write_netlist.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_db $odb
write_verilog $out/megrim_dbf_scan.v
TCL
openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# Chain lengths from the stitching report
lengths=$(awk '/^chain/ {printf "+length%s=%s ", $2, $4}' "$report")
[ "$(echo "$lengths" | wc -w)" -eq 9 ] || { echo "scan_shift_sim: expected 9 chains in $report"; exit 1; }

# Run-time copy of the cell models in which each flip-flop's Q has 0.1 ns
# of delay. With zero delays, a clock tree of buffers lets a flip-flop late
# on the tree take its neighbour's new value in the same edge.
awk '/^module sg13g2_s?dfr/ {flop = 1} /^endmodule/ {flop = 0}
     flop && /^[ \t]*buf \(Q, / {sub(/buf \(Q, /, "buf #0.1 (Q, ")} {print}' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
grep -q "buf #0.1 (Q, " "$out/sg13g2_stdcell_q_delay.v" \
    || { echo "scan_shift_sim: no flip-flop output found in the cell models"; exit 1; }

iverilog -g2012 -gno-specify -o "$out/scan.vvp" -s megrim_dbf_scan_tb -DFUNCTIONAL \
    "$out/sg13g2_stdcell_q_delay.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/megrim_dbf_scan.v" tests/scan/megrim_dbf_scan_tb.sv > "$out/build.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/build.log"; exit 1; }

vvp -n "$out/scan.vvp" $lengths | tee "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
