# ============================================================================
# longan_rru.mk  block synthesis, layout and GDS
# ============================================================================

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top gds-top picture-top \
        picture-routed-top early-top clean-top

TOP_DIR        := build/longan_rru
TOP_FILES      ?= rtl/top/files.f
TOP_SDC        ?= constraints/longan_rru.sdc
TOP_FLOW       := flow/longan_rru
TOP_LOGS       := $(TOP_DIR)/logs
SLICE_VIEW_DIR ?= build/rru_slice/views

TOP_SLICE_LEF   := $(TOP_DIR)/slice/rru_slice.lef

TOP_COMMON      = $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/constraints.tcl flow/common/scan.tcl flow/common/hold.tcl $(TOP_FLOW)/pin_plan.tcl \
                  flow/common/clock_gates.tcl flow/common/spares.tcl \
                  flow/common/hooks.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
TOP_SLICE_VIEWS = $(TOP_SLICE_LEF) $(SLICE_VIEW_DIR)/rru_slice_ss.lib $(SLICE_VIEW_DIR)/rru_slice_ff.lib
TOP_ENV         = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) \
                  TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_DONT_USE="$(DONT_USE)" SIGNOFF_MODE=func

top_sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(TOP_FILES) 2>/dev/null | grep -v '^[-+]')

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slices are hardened apart, so synthesis reads only their port list.
$(TOP_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(TOP_FILES) $(top_sources) rtl/slice/rru_slice.sv $(TOP_SDC) $(SYNTH_SCRIPT), \
	  $(SYNTH_RUN) $(LIBS_SS) $(DONT_USE) $(CLOCK_GATE) $(GATE_BITS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	@mkdir -p $(TOP_LOGS)
	{ cat $(TOP_FILES); echo rtl/slice/rru_slice.sv; } > $(TOP_DIR)/synth_files.f
	SIGNOFF_MODE=func $(SYNTH_RUN) top=longan_rru files=$(TOP_DIR)/synth_files.f blackbox=rru_slice \
	  sdc=$(TOP_SDC) sdc_dir=/opt/signoff libs="$(LIBS_SS)" dont_use="$(DONT_USE)" \
	  clock_gate=$(CLOCK_GATE) gate_bits=$(GATE_BITS) \
	  out=$@ reports=$(TOP_DIR)/reports 2>&1 | tee $(TOP_LOGS)/1_synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

synth-top: $(TOP_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

# The slice's abstract with its M5 pins opened to the strip; the block is
# laid out and signed off with this copy. The slice's views and GDS are read,
# never made, from here: the slice is built with its own targets.
$(TOP_SLICE_LEF): FORCE
	@mkdir -p $(@D)
	@python3 $(TOP_FLOW)/slice_lef.py $(SLICE_VIEW_DIR)/rru_slice.lef $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(1): previous stage and its file, $(2): stage, $(3): script
define top_stage
$(TOP_DIR)/$(2).stamp: FORCE $(TOP_SLICE_LEF) | $(TOP_DIR)/$(1)
	$$(call write_stamp,$(TOP_DIR)/$(basename $(1)).stamp $(TOP_FLOW)/$(3).tcl $$(TOP_COMMON) \
	  $$(TOP_SDC) $$(TOP_SLICE_VIEWS),$$(LAYOUT_RUN) $$(LIBS_SS) $$(LIBS_FF) $$(CELL_LEFS) $$(DONT_USE))

$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(2).stamp
	@mkdir -p $(TOP_LOGS)
	$$(TOP_ENV) $$(LAYOUT_RUN) -log $(TOP_LOGS)/$(2).log $(TOP_FLOW)/$(3).tcl
endef

$(eval $(call top_stage,1_synth.v,2_floorplan,floorplan))
$(eval $(call top_stage,2_floorplan.odb,3_pdn,pdn))
$(eval $(call top_stage,3_pdn.odb,4_io,io))
$(eval $(call top_stage,4_io.odb,4_spares,spares))
$(eval $(call top_stage,4_spares.odb,5_place,place))
$(eval $(call top_stage,5_place.odb,6_cts,cts))
$(eval $(call top_stage,6_cts.odb,7_route,route))

floorplan-top: $(TOP_DIR)/4_spares.odb
place-top: $(TOP_DIR)/5_place.odb
cts-top: $(TOP_DIR)/6_cts.odb
route-top: $(TOP_DIR)/7_route.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

$(TOP_DIR)/8_final.stamp: FORCE $(TOP_SLICE_LEF) | $(TOP_DIR)/7_route.odb
	$(call write_stamp,$(TOP_DIR)/7_route.stamp $(TOP_FLOW)/final.tcl $(TOP_COMMON) \
	  $(TOP_SDC) $(TOP_SLICE_VIEWS),$(LAYOUT_RUN) $(LIBS_SS) $(LIBS_FF) $(CELL_LEFS))

$(TOP_DIR)/8_final.def: $(TOP_DIR)/8_final.stamp
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(LAYOUT_RUN) -log $(TOP_LOGS)/8_final.log $(TOP_FLOW)/final.tcl

# The slices' layout comes from their own GDS, and the kit's cells from the
# platform. The SRAM macros have no layout and stay empty cells.
SLICE_GDS ?= build/rru_slice/6_final.gds
KIT_GDS    = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/8_final.gds: $(TOP_DIR)/8_final.def $(TOP_FLOW)/merge_gds.py FORCE
	@mkdir -p $(TOP_DIR)/merge
	klayout -zz -r $(TOP_FLOW)/merge_gds.py \
	  -rd design=$(TOP_DIR)/8_final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEF)" \
	  -rd cells="$(KIT_GDS)" -rd blocks="$(SLICE_GDS)" -rd scratch=$(TOP_DIR)/merge \
	  -rd empty="fakeram7_* fakeregfile_*" > $(TOP_LOGS)/8_final_gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/8_final_gds.log; exit 1; }

final-top: $(TOP_DIR)/8_final.def
gds-top: $(TOP_DIR)/8_final.gds

# ----------------------------------------------------------------------------
# Pictures and early sign-off
# ----------------------------------------------------------------------------

picture_run = QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$(1) PICTURE_VIEW=$(2) \
              PICTURE_RESOLUTION=$(3) PICTURE_PNG=$(4) openroad -no_splash -exit \
              $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture_$(2).log 2>&1

$(TOP_DIR)/longan_rru_placed.png: $(TOP_DIR)/5_place.odb
	$(call picture_run,$(TOP_DIR)/5_place.def,placed,0.25,$@)

doc/images/longan_rru_routed.png: $(TOP_DIR)/8_final.def
	@mkdir -p $(@D)
	$(call picture_run,$(TOP_DIR)/8_final.def,routed,0.5,$@)

picture-top: $(TOP_DIR)/longan_rru_placed.png
picture-routed-top: doc/images/longan_rru_routed.png

early-top: $(TOP_DIR)/5_place.odb
	signoff run signoff/longan_rru.toml --early $(TOP_DIR)/5_place.def

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.stamp $(TOP_DIR)/1_synth.v
