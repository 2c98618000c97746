# ==========================================================================
# config.mk : ORFS settings of the flight revision
# ==========================================================================

# The base's settings and floorplan, with the flight's sources. The
# flight's source copy is made by 'make flight-src' (eco/ patches). The
# monitor is placed by its connections, without a fence of its own
# (doc/floorplan.rst, section 10).
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ==========================================================================
# Flight revision
# ==========================================================================

FLIGHT_SRC := $(PROJECT_DIR)/build/flight/src

export VERILOG_FILES = $(addprefix $(FLIGHT_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLIGHT_SRC)/design.json'))['files']))"))

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/flight/synth_keep.tcl

# About 4% more cell area in the same outline (doc/floorplan.rst, section 10)
export UTILIZATION_BAND = 0.50 0.57
