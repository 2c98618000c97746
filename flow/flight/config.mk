# ==========================================================================
# config.mk : ORFS settings of the flight revision
# ==========================================================================

# The base's settings and floorplan, with the flight's sources. The
# flight's source copy is made by 'make flight-src' (eco/ patches). Each
# channel's part of the monitor joins its lane's fence
# (flow/flight/floorplan.tcl, doc/floorplan.rst, section 10).
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ==========================================================================
# Flight revision
# ==========================================================================

FLIGHT_SRC := $(PROJECT_DIR)/build/flight/src

export VERILOG_FILES = $(addprefix $(FLIGHT_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLIGHT_SRC)/design.json'))['files']))"))

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/flight/synth_keep.tcl

# ==========================================================================
# Flight floorplan
# ==========================================================================

# The base's floorplan, then the monitor's channels in the lane fences
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/flight/floorplan.tcl

# The floorplan's partial blockages over the delay-line channels hold
# global placement only, and are removed after it
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/flight/global_place.tcl

# About 4% more cell area in the same outline (doc/floorplan.rst, section 10)
export UTILIZATION_BAND = 0.50 0.57

# ==========================================================================
# Flight routing
# ==========================================================================

# The base's hook, then less reserve at the delay-line array's east end
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/flight/pre_global_route.tcl

# A setup repair that adds no buffer, then the base's antenna repair
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/flight/post_global_route.tcl
