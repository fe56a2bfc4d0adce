# ============================================================================
# longan_rru.mk  block synthesis and layout through placement
# ============================================================================

.PHONY: synth-top floorplan-top place-top picture-top early-top clean-top

TOP_DIR        := build/longan_rru
TOP_FILES      ?= rtl/top/files.f
TOP_SDC        ?= constraints/longan_rru.sdc
TOP_FLOW       := flow/longan_rru
TOP_LOGS       := $(TOP_DIR)/logs
SLICE_VIEW_DIR ?= build/rru_slice/views

TOP_COMMON      = $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/constraints.tcl flow/common/scan.tcl
TOP_SLICE_VIEWS = $(SLICE_VIEW_DIR)/rru_slice.lef $(SLICE_VIEW_DIR)/rru_slice_ss.lib
TOP_ENV         = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) \
                  TOP_DONT_USE="$(DONT_USE)" SIGNOFF_MODE=func

top_sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(TOP_FILES) 2>/dev/null | grep -v '^[-+]')

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slices are hardened apart, so synthesis reads only their port list.
$(TOP_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(TOP_FILES) $(top_sources) rtl/slice/rru_slice.sv $(TOP_SDC) $(SYNTH_SCRIPT), \
	  $(SYNTH_RUN) $(LIBS_SS) $(DONT_USE))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	@mkdir -p $(TOP_LOGS)
	{ cat $(TOP_FILES); echo rtl/slice/rru_slice.sv; } > $(TOP_DIR)/synth_files.f
	SIGNOFF_MODE=func $(SYNTH_RUN) top=longan_rru files=$(TOP_DIR)/synth_files.f blackbox=rru_slice \
	  sdc=$(TOP_SDC) sdc_dir=/opt/signoff libs="$(LIBS_SS)" dont_use="$(DONT_USE)" \
	  out=$@ reports=$(TOP_DIR)/reports 2>&1 | tee $(TOP_LOGS)/1_synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

synth-top: $(TOP_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(1): previous stage and its file, $(2): stage, $(3): script
define top_stage
$(TOP_DIR)/$(2).stamp: FORCE | $(TOP_DIR)/$(1)
	$$(call write_stamp,$(TOP_DIR)/$(basename $(1)).stamp $(TOP_FLOW)/$(3).tcl $$(TOP_COMMON) \
	  $$(TOP_SDC) $$(TOP_SLICE_VIEWS),$$(LAYOUT_RUN) $$(LIBS_SS) $$(CELL_LEFS) $$(DONT_USE))

$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(2).stamp
	@mkdir -p $(TOP_LOGS)
	$$(TOP_ENV) $$(LAYOUT_RUN) -log $(TOP_LOGS)/$(2).log $(TOP_FLOW)/$(3).tcl
endef

$(eval $(call top_stage,1_synth.v,2_floorplan,floorplan))
$(eval $(call top_stage,2_floorplan.odb,3_pdn,pdn))
$(eval $(call top_stage,3_pdn.odb,4_io,io))
$(eval $(call top_stage,4_io.odb,5_place,place))

floorplan-top: $(TOP_DIR)/4_io.odb
place-top: $(TOP_DIR)/5_place.odb

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------

$(TOP_DIR)/longan_rru_placed.png: $(TOP_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_LOGS)/picture.log 2>&1

picture-top: $(TOP_DIR)/longan_rru_placed.png

early-top: $(TOP_DIR)/5_place.odb
	signoff run signoff/longan_rru.toml --early $(TOP_DIR)/5_place.def

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.stamp $(TOP_DIR)/1_synth.v
