# ============================================================================
# Makefile  Longan-RRU build: synthesis, layout and views
# ============================================================================

include tools/tools.mk
-include model/model.mk
-include flow/longan_rru.mk
-include scripts/checks.mk
-include scripts/timing.mk
-include scripts/handoff.mk
-include eco/eco.mk
-include flow/eco.mk
-include flow/metal_eco.mk
-include tests/tests.mk

SHELL := /bin/bash

.PHONY: all synth-slice floorplan-slice place-slice cts-slice route-slice final-slice gds-slice \
        views-slice picture-slice check-floorplan-slice check-spares check-spares-top check-spares-bad \
        clean-slice

all: place-slice

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours in use: R (RVT), L (LVT) and SL (SLVT).
VT_FLAVOURS  ?= R L SL

MACROS       := fakeram7_64x256 fakeregfile_128x64

corner_libs   = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)

# The SRAM views are typical only and serve both corners.
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIBS_SS      := $(call corner_libs,SS) $(MACRO_LIBS)
LIBS_TT      := $(call corner_libs,TT) $(MACRO_LIBS)
LIBS_FF      := $(call corner_libs,FF) $(MACRO_LIBS)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# DFFHQx4 has no scan twin, scan flops come in with the layout, and the
# smallest cells crowd the pins.
DONT_USE     := DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_TT LIBS_FF

# Register enables become clock gates of 4 to 32 bits, in place of the hold
# multiplexers. Smaller sets keep their multiplexers.
CLOCK_GATE   := ICGx1_ASAP7_75t_R
GATE_BITS    := 4:32

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes,
# never for a newer date alone. $(1): input files, $(2): settings as text.
# The thread count stays out of the settings, since the results do not
# depend on it.
define write_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

SLICE_DIR    := build/rru_slice
SLICE_FILES  ?= rtl/slice/files.f
SLICE_SDC    ?= constraints/rru_slice.sdc
SLICE_LINES  ?= 128
SLICE_FLOW   := flow/rru_slice
SLICE_LOGS   := $(SLICE_DIR)/logs
COMMON_TCL   := $(wildcard flow/common/*.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl)
SLICE_COMMON := $(COMMON_TCL) $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/pin_plan.tcl

# Stage scripts find their folder and constraints in the environment.
$(SLICE_DIR)/%: export BUILD_DIR = $(SLICE_DIR)
$(SLICE_DIR)/%: export SDC_FILE  = $(SLICE_SDC)
check-floorplan-slice: export BUILD_DIR = $(SLICE_DIR)

slice_sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(SLICE_FILES) 2>/dev/null | grep -v '^[-+]')

# Synthesis
$(SLICE_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(SLICE_FILES) $(slice_sources) $(SLICE_SDC) $(SYNTH_SCRIPT), \
	  $(SYNTH) $(SLICE_LINES) $(LIBS_SS) $(DONT_USE) $(CLOCK_GATE) $(GATE_BITS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.stamp
	@mkdir -p $(SLICE_LOGS)
	$(SYNTH_RUN) top=rru_slice files=$(SLICE_FILES) params=LINES=$(SLICE_LINES) \
	  sdc=$(SLICE_SDC) sdc_dir=/opt/signoff keep=bank_map \
	  libs="$(LIBS_SS)" dont_use="$(DONT_USE)" clock_gate=$(CLOCK_GATE) gate_bits=$(GATE_BITS) \
	  out=$@ reports=$(SLICE_DIR)/reports 2>&1 | tee $(SLICE_LOGS)/1_synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

synth-slice: $(SLICE_DIR)/1_synth.v

# Layout stages, each from the database of the one before, written as .odb
# for the next stage and as DEF for the open tools
stage_name    = $(word 1,$(subst :, ,$(1)))
stage_script  = $(SLICE_FLOW)/$(word 2,$(subst :, ,$(1))).tcl

# A stage hashes the netlist or DEF that the stage before it wrote, so that
# an edit that leaves the netlist as it was redoes nothing after synthesis.
stage_output  = $(if $(filter 1_synth,$(1)),$(SLICE_DIR)/1_synth.v,$(SLICE_DIR)/$(1).def)

define slice_stage
$(SLICE_DIR)/$(call stage_name,$(2)).stamp: $(call stage_output,$(1)) FORCE
	$$(call write_stamp,$(call stage_output,$(1)) $(call stage_script,$(2)) \
	  $(SLICE_COMMON) $(SLICE_SDC),$(LAYOUT) $(LIBS_SS) $(LIBS_FF) $(CELL_LEFS))

$(SLICE_DIR)/$(call stage_name,$(2)).odb: $(SLICE_DIR)/$(call stage_name,$(2)).stamp
	@mkdir -p $(SLICE_LOGS)
	$(LAYOUT_RUN) -log $(SLICE_LOGS)/$(call stage_name,$(2)).log $(call stage_script,$(2))
endef

$(eval $(call slice_stage,1_synth,2_1_floorplan:floorplan))
$(eval $(call slice_stage,2_1_floorplan,2_2_macros:macros))
$(eval $(call slice_stage,2_2_macros,2_3_taps:taps))
$(eval $(call slice_stage,2_3_taps,2_4_pdn:pdn))
$(eval $(call slice_stage,2_4_pdn,2_5_pins:pins))
$(eval $(call slice_stage,2_5_pins,2_6_spares:spares))
$(eval $(call slice_stage,2_6_spares,3_1_scan:scan))
$(eval $(call slice_stage,3_1_scan,3_2_place:place))
$(eval $(call slice_stage,3_2_place,4_1_cts:cts))
$(eval $(call slice_stage,4_1_cts,4_2_hold:hold))
$(eval $(call slice_stage,4_2_hold,5_1_grt:grt))
$(eval $(call slice_stage,5_1_grt,5_2_route:route))
$(eval $(call slice_stage,5_2_route,5_3_recover:recover))
$(eval $(call slice_stage,5_3_recover,6_final:final))

$(SLICE_DIR)/%.def: $(SLICE_DIR)/%.odb ;

floorplan-slice: $(SLICE_DIR)/2_6_spares.odb
place-slice: $(SLICE_DIR)/3_2_place.odb
cts-slice: $(SLICE_DIR)/4_2_hold.odb
route-slice: $(SLICE_DIR)/5_2_route.odb
final-slice: $(SLICE_DIR)/6_final.odb

# GDS of the routed slice: the cells stay instances of the kit's layouts, and
# the SRAMs, which the kit draws in no GDS, stay empty cells.
SLICE_CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LYT      := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(SLICE_DIR)/6_final.gds.stamp: $(SLICE_DIR)/6_final.def FORCE
	$(call write_stamp,$(SLICE_DIR)/6_final.def flow/common/stream_gds.py, \
	  $(SLICE_CELL_GDS) $(SLICE_LYT) $(MACROS))

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.gds.stamp
	@mkdir -p $(SLICE_LOGS)
	klayout -zz -r flow/common/stream_gds.py -rd design=$(SLICE_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(SLICE_LYT) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(SLICE_CELL_GDS)" -rd empty="$(MACROS)" > $(SLICE_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/6_final_gds.log; exit 1; }

gds-slice: $(SLICE_DIR)/6_final.gds

# Views of the routed slice for the top: abstract and netlist, and a timing
# view and parasitics for each corner, each corner in a session of its own
SLICE_VIEWS   := $(SLICE_DIR)/views
SLICE_CORNERS := ss tt ff

$(SLICE_VIEWS)/rru_slice.stamp: $(SLICE_DIR)/6_final.def FORCE
	$(call write_stamp,$(SLICE_DIR)/6_final.def $(SLICE_FLOW)/views.tcl $(SLICE_COMMON) \
	  $(SLICE_SDC),$(LAYOUT) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(SLICE_VIEWS)/rru_slice.lef: $(SLICE_VIEWS)/rru_slice.stamp
	@mkdir -p $(SLICE_LOGS) $(SLICE_VIEWS)
	for corner in $(SLICE_CORNERS); do \
	  VIEW_CORNER=$$corner $(LAYOUT_RUN) -log $(SLICE_LOGS)/views_$$corner.log $(SLICE_FLOW)/views.tcl \
	    || exit 1; \
	done

views-slice: $(SLICE_VIEWS)/rru_slice.lef

# Picture of the routed slice
$(SLICE_DIR)/rru_slice_routed.png: $(SLICE_DIR)/6_final.def $(SLICE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(SLICE_FLOW)/picture.tcl \
	  > $(SLICE_LOGS)/picture.log 2>&1 || { tail -20 $(SLICE_LOGS)/picture.log; exit 1; }

picture-slice: $(SLICE_DIR)/rru_slice_routed.png

check-floorplan-slice: $(SLICE_DIR)/3_2_place.odb
	openroad -no_splash -exit scripts/check_floorplan.tcl
	SPARE_LEVEL=slice SPARE_DEF=$(SLICE_DIR)/3_2_place.def openroad -no_splash -exit scripts/check_spares.tcl

# Spare cells of the block, from its floorplan on: before placement the
# spare flops' scan inputs are not stitched yet, which the check says.
TOP_SPARE_DEF      ?= build/longan_rru/5_place.def
TOP_SPARE_STITCHED ?= 1

check-spares-top:
	SPARE_LEVEL=top SPARE_DEF=$(TOP_SPARE_DEF) SPARE_STITCHED=$(TOP_SPARE_STITCHED) \
	  SPARE_EXTRA_LEFS=build/longan_rru/slice/rru_slice.lef openroad -no_splash -exit scripts/check_spares.tcl

# Both levels' routed layouts
check-spares:
	SPARE_LEVEL=slice SPARE_DEF=$(SLICE_DIR)/6_final.def openroad -no_splash -exit scripts/check_spares.tcl
	$(MAKE) --no-print-directory check-spares-top TOP_SPARE_DEF=build/longan_rru/8_final.def

# One spare group taken out of a copy of the placed slice
check-spares-bad: $(SLICE_DIR)/3_2_place.odb
	mkdir -p build/checks/bad
	python3 scripts/doctor.py remove-group $(SLICE_DIR)/3_2_place.def build/checks/bad/slice_spares.def spare_5_
	if SPARE_LEVEL=slice SPARE_DEF=build/checks/bad/slice_spares.def openroad -no_splash -exit scripts/check_spares.tcl; then \
	  echo "check-spares-bad: the check passed a slice with a spare group missing"; exit 1; \
	else echo "check-spares-bad: the check failed on the missing group, as it must"; fi

clean-slice:
	rm -rf $(SLICE_DIR)/*.odb $(SLICE_DIR)/*.def $(SLICE_DIR)/*.stamp $(SLICE_DIR)/*.gds \
	  $(SLICE_DIR)/1_synth.v $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8
CI_OUT       := build/signoff

.PHONY: ci ci-function ci-tests ci-slice-flow ci-early ci-spares-top

ci: ci-function ci-tests ci-slice-flow ci-early ci-spares-top
	@echo "ci: all steps passed"

# Lock, design rules, the testbench, its coverage and its mutants; the slice is tested
# where it stands, through the top's bench
ci-function:
	signoff lock
	signoff run signoff/longan_rru.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_top_function
	signoff run signoff/rru_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_slice_function

# The project's own testbenches, each with its run on a faulty copy
ci-tests: test-slice-lines test-slice-lines-bad

# The slice through global placement, its floorplan check and the proof of
# the placed netlist against the RTL
ci-slice-flow: place-slice check-floorplan-slice equiv-slice

# The block's floorplan on the routed slice's views, through its spare
# groups, which the spare check holds before the chains are stitched
ci-spares-top: views-slice synth-top
	$(MAKE) --no-print-directory floorplan-top
	$(MAKE) --no-print-directory check-spares-top TOP_SPARE_DEF=build/longan_rru/4_spares.def TOP_SPARE_STITCHED=0

# Constraints and taps of each level before routing
ci-early: place-slice synth-top
	signoff run signoff/rru_slice.toml --early $(SLICE_DIR)/3_2_place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_slice_early
	signoff run signoff/longan_rru.toml --early build/longan_rru/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_top_early
