# ============================================================================
# Makefile  Longan-RRU build: synthesis, layout and views
# ============================================================================

include tools/tools.mk
-include model/model.mk
-include flow/longan_rru.mk

SHELL := /bin/bash

.PHONY: all synth-slice floorplan-slice place-slice views-slice check-floorplan-slice clean-slice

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
LIBS_FF      := $(call corner_libs,FF) $(MACRO_LIBS)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# DFFHQx4 has no scan twin, scan flops come in with the layout, and the
# smallest cells crowd the pins.
DONT_USE     := DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_FF

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes,
# never for a newer date alone. $(1): input files, $(2): settings as text.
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
COMMON_TCL   := $(wildcard flow/common/*.tcl)
SLICE_COMMON := $(COMMON_TCL) $(SLICE_FLOW)/settings.tcl

# Stage scripts find their folder and constraints in the environment.
$(SLICE_DIR)/%: export BUILD_DIR = $(SLICE_DIR)
$(SLICE_DIR)/%: export SDC_FILE  = $(SLICE_SDC)
check-floorplan-slice: export BUILD_DIR = $(SLICE_DIR)

slice_sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(SLICE_FILES) 2>/dev/null | grep -v '^[-+]')

# Synthesis
$(SLICE_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(SLICE_FILES) $(slice_sources) $(SLICE_SDC) $(SYNTH_SCRIPT), \
	  $(SYNTH_RUN) $(SLICE_LINES) $(LIBS_SS) $(DONT_USE))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.stamp
	@mkdir -p $(SLICE_LOGS)
	$(SYNTH_RUN) top=rru_slice files=$(SLICE_FILES) params=LINES=$(SLICE_LINES) \
	  sdc=$(SLICE_SDC) sdc_dir=/opt/signoff keep=bank_map \
	  libs="$(LIBS_SS)" dont_use="$(DONT_USE)" \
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
	  $(SLICE_COMMON) $(SLICE_SDC),$(LAYOUT_RUN) $(LIBS_SS) $(CELL_LEFS))

$(SLICE_DIR)/$(call stage_name,$(2)).odb: $(SLICE_DIR)/$(call stage_name,$(2)).stamp
	@mkdir -p $(SLICE_LOGS)
	$(LAYOUT_RUN) -log $(SLICE_LOGS)/$(call stage_name,$(2)).log $(call stage_script,$(2))
endef

$(eval $(call slice_stage,1_synth,2_1_floorplan:floorplan))
$(eval $(call slice_stage,2_1_floorplan,2_2_macros:macros))
$(eval $(call slice_stage,2_2_macros,2_3_taps:taps))
$(eval $(call slice_stage,2_3_taps,2_4_pdn:pdn))
$(eval $(call slice_stage,2_4_pdn,2_5_pins:pins))
$(eval $(call slice_stage,2_5_pins,3_1_scan:scan))
$(eval $(call slice_stage,3_1_scan,3_2_place:place))

$(SLICE_DIR)/%.def: $(SLICE_DIR)/%.odb ;

floorplan-slice: $(SLICE_DIR)/2_5_pins.odb
place-slice: $(SLICE_DIR)/3_2_place.odb

# Views of the placed slice for the top, one session for each corner
SLICE_VIEWS  := $(SLICE_DIR)/views
$(SLICE_VIEWS)/rru_slice.stamp: $(SLICE_DIR)/3_2_place.def FORCE
	$(call write_stamp,$(SLICE_DIR)/3_2_place.def $(SLICE_FLOW)/views.tcl $(SLICE_COMMON) \
	  $(SLICE_SDC),$(LAYOUT_RUN) $(LIBS_SS) $(LIBS_FF))

$(SLICE_VIEWS)/rru_slice.lef: $(SLICE_VIEWS)/rru_slice.stamp
	@mkdir -p $(SLICE_LOGS)
	VIEW_CORNER=ss $(LAYOUT_RUN) -log $(SLICE_LOGS)/views_ss.log $(SLICE_FLOW)/views.tcl
	VIEW_CORNER=ff $(LAYOUT_RUN) -log $(SLICE_LOGS)/views_ff.log $(SLICE_FLOW)/views.tcl

views-slice: $(SLICE_VIEWS)/rru_slice.lef

check-floorplan-slice: $(SLICE_DIR)/3_2_place.odb
	openroad -no_splash -exit scripts/check_floorplan.tcl

clean-slice:
	rm -rf $(SLICE_DIR)/*.odb $(SLICE_DIR)/*.def $(SLICE_DIR)/*.stamp $(SLICE_DIR)/1_synth.v
