#!/usr/bin/env bash
# ==========================================================================
# xprop_sim.sh : four-state Icarus simulation of control outputs
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# DESIGN_JSON names the revision's sources (build/flight/design.json for
# the flight revision, made by make flight-src)
design=${DESIGN_JSON:-design.json}
out=${XPROP_OUT:-build/xprop}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

# Elaborated RTL in plain Verilog, since Icarus reads only part of the
# SystemVerilog that the RTL uses. Processes stay processes, so X
# propagates as in the RTL.
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --top megrim_dbf $files
  hierarchy -top megrim_dbf
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/megrim_dbf_elaborated.v"

# Build
iverilog -g2012 -gno-specify -o "$out/xprop.vvp" -s megrim_dbf_xprop_tb \
    -DFUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/megrim_dbf_elaborated.v" tests/xprop/megrim_dbf_xprop_tb.sv > "$out/build.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/build.log"; exit 1; }

# Run; the verdict line decides
vvp -n "$out/xprop.vvp" "$@" | tee "$out/run.log"
grep -q "^XPROP PASS" "$out/run.log"
