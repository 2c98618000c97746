# ==========================================================================
# Makefile : Megrim-DBF implementation flow
# ==========================================================================

# A stage runs again when the content of its inputs changes, not their
# dates: each stage leaves a stamp named after a hash of its input files,
# its part of flow/config.mk and the stamp of the stage before it.

SHELL     := /bin/bash
PROJECT   := $(abspath .)
NUM_CORES ?= 8

# Revision: base, or flight (the base with the patches of eco/, laid out
# in the base's floorplan with the monitor's regions)
REVISION ?= base
ifeq ($(REVISION),flight)
BASE               := $(PROJECT)/build/flow/flight
CONFIG             := flow/flight/config.mk
SIGNOFF_CONFIG     := signoff/megrim_dbf_flight.toml
REVISION_NETLIST   := eco/flight_rtl.patch flow/flight/synth_keep.tcl
REVISION_FLOORPLAN := flow/flight/floorplan.tcl flow/flight/global_place.tcl
REVISION_ROUTE     := flow/flight/pre_global_route.tcl flow/flight/post_global_route.tcl
REVISION_ECO       := flow/flight/eco_chains.tcl
# Each stage counts its own section of the flight's settings
REVISION_NETLIST_CONFIG   = $(call config_part_of,Flight revision,flow/flight/config.mk);
REVISION_FLOORPLAN_CONFIG = $(call config_part_of,Flight floorplan,flow/flight/config.mk);
REVISION_ROUTE_CONFIG     = $(call config_part_of,Flight routing,flow/flight/config.mk);
else
BASE               := $(PROJECT)/build/flow/base
CONFIG             := flow/config.mk
SIGNOFF_CONFIG     := signoff/megrim_dbf.toml
REVISION_NETLIST   :=
REVISION_FLOORPLAN :=
REVISION_ROUTE     :=
REVISION_ECO       := flow/flight/eco_chains.tcl
endif

# The base's database that the flight revision keeps the floorplan of
BASE_REFERENCE ?= $(PROJECT)/build/flow/base/results/ihp-sg13g2/megrim_dbf/base/6_final.odb

STAMPS  := $(BASE)/stamps
RESULTS := $(BASE)/results/ihp-sg13g2/megrim_dbf/base
REPORTS := $(BASE)/reports/ihp-sg13g2/megrim_dbf/base
LOGS    := $(BASE)/logs/ihp-sg13g2/megrim_dbf/base
CHECKS  := $(BASE)/checks

# -j1: the flow's goals run in order even when this make runs targets side
# by side (make ci)
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT)/$(CONFIG) WORK_HOME=$(BASE) NUM_CORES=$(NUM_CORES)

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/megrim_dbf_func.sdc constraints/megrim_dbf_common.sdc

# ==========================================================================
# Stage hashes
# ==========================================================================

# Sections of flow/config.mk, by their ruled titles
config_part_of = awk '/^\# =+$$/ {rule = 1; next} rule && /^\# / {name = substr($$0, 3)} {rule = 0} name ~ /^($(1))$$/' $(2)
config_part = $(call config_part_of,$(1),flow/config.mk)

# $(1) stamp before, $(2) files, $(3) config sections, $(4) the revision's
# settings
stage_hash = $(shell { echo $(1); cat $(2); $(call config_part,$(3)); $(4) } | sha256sum | cut -c1-16)

FLOORPLAN_TCL := $(addprefix flow/,macros.tcl macro_place.tcl floorplan.tcl pins.tcl pin_order.tcl \
                 tapcell.tcl pdn.tcl scan_replace.tcl tracks.tcl fastroute.tcl)

PLACE_TCL     := $(addprefix flow/,keepout_release.tcl global_place.tcl sram_pins.tcl scan_stitch.tcl resize.tcl repair_targets.tcl)

CTS_TCL       := $(addprefix flow/,pre_cts.tcl clock_trunk.tcl clock_room.tcl post_cts.tcl trunk_balance.tcl)

ROUTE_TCL     := $(addprefix flow/,pre_global_route.tcl post_global_route.tcl pre_detail_route.tcl)

NETLIST_HASH   := $(call stage_hash,,$(RTL) flow/synth_keep.tcl flow/synth.tcl $(REVISION_NETLIST),Design|Synthesis,$(REVISION_NETLIST_CONFIG))
SYNTH_HASH     := $(call stage_hash,$(NETLIST_HASH),$(SDC),Design)
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH),$(FLOORPLAN_TCL) $(REVISION_FLOORPLAN),Design|Floorplan,$(REVISION_FLOORPLAN_CONFIG))
PLACE_HASH     := $(call stage_hash,$(FLOORPLAN_HASH),$(PLACE_TCL),Design|Placement)
CTS_HASH       := $(call stage_hash,$(PLACE_HASH),$(CTS_TCL),Design|Clock tree)
ROUTE_HASH     := $(call stage_hash,$(CTS_HASH),$(ROUTE_TCL) $(REVISION_ROUTE),Design|Routing and finishing,$(REVISION_ROUTE_CONFIG))
ECO_HASH       := $(call stage_hash,$(ROUTE_HASH),flow/eco_extract.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_electrical.tcl flow/eco_placement.tcl flow/repair_targets.tcl,Design|Routing and finishing)
# The fourth and fifth ECO rounds (flow/flight/eco_chains.tcl, then
# flow/eco.tcl once more) come after the three shared ones, on both
# revisions
CHAINS_HASH    := $(if $(REVISION_ECO),$(call stage_hash,$(ECO_HASH),$(REVISION_ECO),Design|Routing and finishing))
LAST_ECO_STAMP := $(if $(REVISION_ECO),chains.$(CHAINS_HASH),eco.$(ECO_HASH))
LAST_ECO_DB    := $(if $(REVISION_ECO),5_4_eco_5,5_4_eco_3)
# A buffer beside each SRAM input over its slew limit on the fifth
# round's database (flow/eco_macro_pins.tcl, written as 5_4_eco_6), then
# the metal patches of the revision's list (flow/drc_patch.tcl, written
# as 5_4_eco_7)
DRC_PATCHES    := $(if $(filter flight,$(REVISION)),flow/flight/drc_patches.txt,flow/drc_patches_base.txt)
PATCH_HASH     := $(call stage_hash,$(if $(REVISION_ECO),$(CHAINS_HASH),$(ECO_HASH)),flow/eco_macro_pins.tcl flow/eco_electrical.tcl flow/drc_patch.tcl $(DRC_PATCHES),Design|Routing and finishing)
FINAL_HASH     := $(call stage_hash,$(PATCH_HASH),,Design|Routing and finishing)

# Drops the stamps of a stage and of every stage after it
define restart
	mkdir -p $(STAMPS)
	for stage in $(1); do rm -f $(STAMPS)/$$stage.*; done
endef

# ==========================================================================
# Stages
# ==========================================================================

.PHONY: synth floorplan place cts route eco patch final

synth:     $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place:     $(STAMPS)/place.$(PLACE_HASH)
cts:       $(STAMPS)/cts.$(CTS_HASH)
route:     $(STAMPS)/route.$(ROUTE_HASH)
eco:       $(STAMPS)/eco.$(ECO_HASH)
patch:     $(STAMPS)/patch.$(PATCH_HASH)
final:     $(STAMPS)/final.$(FINAL_HASH)

$(STAMPS)/netlist.$(NETLIST_HASH):
	$(call restart,netlist synth floorplan gplace place cts route eco chains patch final)
	$(if $(filter flight,$(REVISION)),$(MAKE) --no-print-directory flight-src)
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/synth.$(SYNTH_HASH): | $(STAMPS)/netlist.$(NETLIST_HASH)
	$(call restart,synth floorplan gplace place cts route eco chains patch final)
	cp constraints/megrim_dbf_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	$(call restart,floorplan gplace place cts route eco chains patch final)
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(call restart,place cts route eco chains patch final)
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	$(call restart,cts route eco chains patch final)
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.$(ROUTE_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	$(call restart,route eco chains patch final)
	$(ORFS) do-route
	touch $@

# Repair on the extracted routes and incremental routing (flow/eco.tcl),
# in three rounds: the first reads the routed and filled database, the
# second repairs what the first one's new routes broke, and the third
# also sizes for the kit's slew and load limits. The final stage takes
# the third round's database in place of the route stage's.
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/route.$(ROUTE_HASH)
	$(call restart,eco chains patch final)
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_ROUND=1 $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	ECO_ROUND=2 $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2
	ECO_ROUND=3 $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_3
	touch $@

# Rebuffer chains on failing paths, removed on the third round's routes,
# and a fifth round of the shared repair on the new routes. The flight
# needed them first (run f3); the base's repairs string such chains too
# (run c5).
$(STAMPS)/chains.$(CHAINS_HASH): | $(STAMPS)/eco.$(ECO_HASH)
	$(call restart,chains patch final)
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/$(REVISION_ECO) RUN_LOG_NAME_STEM=5_4_eco_4
	ECO_ROUND=5 $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_5
	touch $@

$(STAMPS)/patch.$(PATCH_HASH): | $(STAMPS)/$(LAST_ECO_STAMP)
	$(call restart,patch final)
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_macro_pins.tcl RUN_LOG_NAME_STEM=5_4_eco_6
	PATCH_INPUT=5_4_eco_6 PATCH_OUTPUT=5_4_eco_7 DRC_PATCHES=$(PROJECT)/$(DRC_PATCHES) \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/drc_patch.tcl RUN_LOG_NAME_STEM=5_4_eco_7
	touch $@

$(STAMPS)/final.$(FINAL_HASH): | $(STAMPS)/patch.$(PATCH_HASH)
	$(call restart,final)
	cp $(RESULTS)/5_4_eco_7.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco_7.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds
	touch $@

# ==========================================================================
# Checks
# ==========================================================================

.PHONY: check-flow check-floorplan clock-report early gplace ci-flow ci-early

# Constraints as read, unconstrained endpoints, macro legality and supplies
check-flow: place
	mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/3_place.odb PROJECT_DIR=$(PROJECT) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/check_flow.tcl 2>&1 | tee $(CHECKS)/check_flow.log
	grep -q "^check_flow: pass" $(CHECKS)/check_flow.log

# Outline, keep-out, pins, macros, regions, chains and layers
check-floorplan: place
	mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=$(CONFIG) \
	    CHECK_REFERENCE=$(if $(filter flight,$(REVISION)),$(BASE_REFERENCE)) \
	    openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_floorplan.log
	grep -q "^check_floorplan: pass" $(CHECKS)/check_floorplan.log

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(BASE)/early

# CI stops the flow at global placement, with scan stitched and the I/O
# placed (3_3_place_gp.odb), legalized without repair (flow/ci_legalize.tcl),
# and runs the same checks there
gplace: $(STAMPS)/gplace.$(PLACE_HASH)

$(STAMPS)/gplace.$(PLACE_HASH): flow/ci_legalize.tcl | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/gplace.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ci_legalize.tcl RUN_LOG_NAME_STEM=3_ci_legal
	touch $@

GPLACED := $(RESULTS)/3_ci_legal.odb

ci-flow: gplace
	mkdir -p $(CHECKS)
	CHECK_ODB=$(GPLACED) PROJECT_DIR=$(PROJECT) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/check_flow.tcl 2>&1 | tee $(CHECKS)/ci_check_flow.log
	grep -q "^check_flow: pass" $(CHECKS)/ci_check_flow.log
	CHECK_ODB=$(GPLACED) CHECK_CONFIG=flow/config.mk \
	    openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/ci_check_floorplan.log
	grep -q "^check_floorplan: pass" $(CHECKS)/ci_check_floorplan.log

ci-early: gplace
	signoff run signoff/megrim_dbf.toml --early $(GPLACED) --out build/flow/ci_early

# Skew and insertion delay of each clock on the tree
clock-report: cts
	mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/4_cts.odb openroad -exit -no_init -threads $(NUM_CORES) \
	    scripts/clock_report.tcl 2>&1 | tee $(CHECKS)/clock_report.log
	grep -q "^clock_report: pass" $(CHECKS)/clock_report.log

# ==========================================================================
# Sign-off, outside CI
# ==========================================================================

.PHONY: signoff own-checks

# The project's own scripts on the finished layout. Each runs even when an
# earlier one fails, and the target fails if any did.
own-checks: final
	status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(if $(filter flight,$(REVISION)),$(MAKE) --no-print-directory flight-src >/dev/null && \
	    DESIGN_JSON=$(FLIGHT)/design.json XPROP_OUT=build/xprop_flight) scripts/xprop_sim.sh || status=1; \
	scripts/scan_shift_sim.sh $(RESULTS)/6_final.odb $(REPORTS)/scan_chains.rpt || status=1; \
	exit $$status

# Every level from the checkout to GDS, the own scripts, then the whole
# sign-off run
signoff: final
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D base=$(BASE) --out build/signoff/megrim_dbf$(if $(filter flight,$(REVISION)),_flight) -j $(NUM_CORES) \
	    $(if $(RECORD),--record) || status=1; \
	exit $$status

# ==========================================================================
# Hand-off views
# ==========================================================================

# Abstract LEF (obstructing Metal1 to TopMetal1 outside the keep-out), a
# Liberty timing model for each corner, the routed netlist,
# its parasitics, the GDS and the constraints of each mode of the finished
# block, under build/views/REVISION. The flow writes the abstract; each
# timing model is written by scripts/timing_model.tcl in a session of its
# own (with several corners loaded, the fast model takes the slow
# clock-to-output), in the functional mode and without a driving cell on
# the clock ports.
VIEWS      := $(PROJECT)/build/views/$(REVISION)
CELL_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
SRAM_LIB   := $(foreach cell,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell))
MODEL_LIBS_slow := $(CELL_LIB)_slow_1p08V_125C.lib $(addsuffix _slow_1p08V_125C.lib,$(SRAM_LIB))
MODEL_LIBS_typ  := $(CELL_LIB)_typ_1p20V_25C.lib   $(addsuffix _typ_1p20V_25C.lib,$(SRAM_LIB))
MODEL_LIBS_fast := $(CELL_LIB)_fast_1p32V_m40C.lib $(addsuffix _fast_1p32V_m55C.lib,$(SRAM_LIB))

# Each model reads the extraction with its corner's capacitance scale, as
# sign-off times it (flow/layer_rc.tcl)
rc_scale_of     = $(shell sed -n 's/^set ::rc_scale {.*$(1) \([0-9.]*\).*}$$/\1/p' flow/layer_rc.tcl)
MODEL_SPEF_slow := $(VIEWS)/6_final_slow.spef
MODEL_SPEF_typ  := $(RESULTS)/6_final.spef
MODEL_SPEF_fast := $(VIEWS)/6_final_fast.spef

.PHONY: views
views: final
	mkdir -p $(VIEWS)
	$(ORFS) CORNERS=typ TYP_LIB_FILES="$(MODEL_LIBS_typ)" do-generate_abstract
	$(foreach corner,slow fast,\
	    sed -e "0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(call rc_scale_of,$(corner)) PF/" \
	        $(RESULTS)/6_final.spef > $(VIEWS)/6_final_$(corner).spef &&) true
	$(foreach corner,slow typ fast,\
	    MODEL_ODB=$(RESULTS)/6_final.odb MODEL_CORNER=$(corner) MODEL_SPEF=$(MODEL_SPEF_$(corner)) PROJECT_DIR=$(PROJECT) \
	    MODEL_OUT=$(VIEWS)/megrim_dbf_$(corner).lib MODEL_LIBS="$(MODEL_LIBS_$(corner))" \
	        openroad -exit -no_init -threads $(NUM_CORES) scripts/timing_model.tcl &&) true
	cp $(RESULTS)/megrim_dbf.lef $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds $(VIEWS)/
	scripts/abstract_obs.py $(VIEWS)/megrim_dbf.lef flow/config.mk
	cp constraints/megrim_dbf_common.sdc constraints/megrim_dbf_func.sdc constraints/megrim_dbf_shift.sdc $(VIEWS)/

# ==========================================================================
# Verification and CI
# ==========================================================================

.PHONY: ci ci-steps bench mutants coverage model-check cases xprop traj-reset-check

bench:
	signoff run signoff/megrim_dbf.toml --only lock,design,bench --out build/ci/bench

mutants:
	signoff run signoff/megrim_dbf.toml --only mutants --out build/ci/mutants

coverage:
	signoff run signoff/megrim_dbf.toml --only coverage --out build/ci/coverage

model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

xprop:
	scripts/xprop_sim.sh

# Asynchronous resets behind the trajectory macros, both revisions
traj-reset-check: flight-src
	status=0; \
	scripts/traj_reset_check.py || status=1; \
	DESIGN_JSON=$(FLIGHT)/design.json TRAJ_CHECK_OUT=build/traj_check_flight scripts/traj_reset_check.py || status=1; \
	exit $$status

# Test command of the README; make stops at the first failing step
# The sign-off checks run beside the flow, three targets at a time
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-steps
	@echo "ci: 10 passed, 0 failed"

ci-steps: bench mutants coverage model-check xprop traj-reset-check ci-flow ci-early flight-bench flight-early

# ==========================================================================
# Flight revision
# ==========================================================================

# The flight revision is the frozen base with the patches of eco/, applied
# to a copy of the committed sources that they were made against. The
# copy's design.json names its files within the copy, as the flight flow
# reads them (flow/flight/config.mk). Sign-off runs from the project's
# root, so build/flight/design.json names the same files from there, and
# its bench reads tests/ from the root as the base's does.
FLIGHT         := build/flight
FLIGHT_SRC     := $(FLIGHT)/src
FLIGHT_PATCHES := eco/flight_rtl.patch eco/flight_tb.patch

.PHONY: flight-src flight-bench flight-mutants flight-coverage flight-early

flight-src:
	rm -rf $(FLIGHT_SRC)
	mkdir -p $(FLIGHT_SRC)
	git archive HEAD rtl tb design.json | tar -x -C $(FLIGHT_SRC)
	for file in $(FLIGHT_PATCHES); do \
	    patch -p1 -d $(FLIGHT_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file || exit 1; \
	done
	python3 -c 'import json; design = json.load(open("$(FLIGHT_SRC)/design.json")); \
	    design["files"] = ["$(FLIGHT_SRC)/" + name for name in design["files"]]; \
	    design["bench"]["files"] = ["$(FLIGHT_SRC)/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open("$(FLIGHT)/design.json", "w"), indent=2)'

flight-bench: flight-src
	signoff run signoff/megrim_dbf_flight.toml --only lock,design,bench --out build/ci/flight_bench

flight-mutants: flight-src
	signoff run signoff/megrim_dbf_flight.toml --only mutants --out build/ci/flight_mutants

flight-coverage: flight-src
	signoff run signoff/megrim_dbf_flight.toml --only coverage --out build/ci/flight_coverage

# The flight's constraints and taps on its global placement, legalized
# without repair, as the base's (ci-early). The synthesized netlist has no
# scan yet, so the shift mode's constraints on scan_en match no path there.
# Synthesis makes the source copy again, so it waits for the bench and the
# reset check that read it.
flight-early: flight-bench traj-reset-check
	$(MAKE) --no-print-directory gplace REVISION=flight
	signoff run signoff/megrim_dbf_flight.toml --early \
	    $(PROJECT)/build/flow/flight/results/ihp-sg13g2/megrim_dbf/base/3_ci_legal.odb --out build/ci/flight_early
