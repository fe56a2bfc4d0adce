# ============================================================================
# metal_eco.mk  register port change through the block's spare cells
# ============================================================================

.PHONY: metal-eco-synth metal-eco-plan metal-eco metal-eco-gds metal-eco-picture

# The start is the block's routed database with the bank map ECO's slices,
# whose DEF equals the frozen block's. It is only read.
METAL_START_DB ?= $(ECO_TOP_OUT)/8_eco.odb
METAL_FLOW     := flow/longan_rru_metal_eco
METAL_WORK     := $(METAL_ECO_DIR)/layout
METAL_OUT      := $(METAL_ECO_DIR)/longan_rru
METAL_SLICE    := $(ECO_OUT_DIR)
METAL_TOP_LEF  := $(ECO_TOP_LEF)

# ----------------------------------------------------------------------------
# Synthesis of the patched block
# ----------------------------------------------------------------------------

# The patched tree's block sources, with the slice's port list
$(METAL_ECO_DIR)/synth_files.f: $(METAL_ECO_TREE)/patched
	@mkdir -p $(@D)
	{ $(call eco_in_tree,$(METAL_ECO_TREE)/$(TOP_FILES)) | sed -e 's,^$(ECO_TREE)/,$(METAL_ECO_TREE)/,'; \
	  echo $(METAL_ECO_TREE)/rtl/slice/rru_slice.sv; } > $@

# With the block's own settings: the reference of the equivalence checks
$(METAL_OUT)/1_synth.v: $(METAL_ECO_DIR)/synth_files.f
	@mkdir -p $(METAL_OUT)/logs
	SIGNOFF_MODE=func $(SYNTH_RUN) top=longan_rru files=$< blackbox=rru_slice \
	  sdc=$(METAL_ECO_TREE)/$(TOP_SDC) sdc_dir=/opt/signoff libs="$(LIBS_SS)" dont_use="$(DONT_USE)" \
	  clock_gate=$(CLOCK_GATE) gate_bits=$(GATE_BITS) \
	  out=$@ reports=$(METAL_OUT)/reports 2>&1 | tee $(METAL_OUT)/logs/1_synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# With only the spare groups' gate masters, from which the change's cones
# are taken. Registers keep their masters, and clock gating is left out, so
# that no change register sits behind a gate.
SPARE_MASTERS   := NAND2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R AOI22xp33_ASAP7_75t_R \
                   OAI22xp33_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
corner_libs_of   = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz
SPARE_LIBS_SS    = $(call corner_libs_of,R,SS) $(MACRO_LIBS)

$(METAL_WORK)/spare_synth.v: $(METAL_ECO_DIR)/synth_files.f $(METAL_FLOW)/barred_cells.py
	@mkdir -p $(METAL_WORK)/logs
	SIGNOFF_MODE=func $(SYNTH_RUN) top=longan_rru files=$< blackbox=rru_slice \
	  sdc=$(METAL_ECO_TREE)/$(TOP_SDC) sdc_dir=/opt/signoff libs="$(SPARE_LIBS_SS)" \
	  dont_use="$$(python3 $(METAL_FLOW)/barred_cells.py $(filter-out $(MACRO_LIBS),$(SPARE_LIBS_SS)) --keep $(SPARE_MASTERS))" \
	  out=$@ reports=$(METAL_WORK)/reports 2>&1 | tee $(METAL_WORK)/logs/spare_synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

metal-eco-synth: $(METAL_OUT)/1_synth.v $(METAL_WORK)/spare_synth.v

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The cones of the two new registers and of the two changed outputs
METAL_REGISTERS := 'u_ahb_regs\.error_first\$$.*' 'u_ahb_regs\.error_second\$$.*'
METAL_PORTS     := ahb_hresp ahb_hreadyout

$(METAL_WORK)/plan.tcl: $(METAL_WORK)/spare_synth.v $(METAL_FLOW)/cone.py
	python3 $(METAL_FLOW)/cone.py $< $@ $(METAL_REGISTERS) --outputs $(METAL_PORTS) \
	  | tee $(METAL_WORK)/logs/plan.log; test $${PIPESTATUS[0]} -eq 0

metal-eco-plan: $(METAL_WORK)/plan.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

METAL_ENV = TOP_DIR=$(dir $(ECO_TOP_DB)) TOP_SDC=constraints/longan_rru.sdc SLICE_VIEW_DIR=$(METAL_SLICE)/views \
            TOP_SLICE_LEF=$(METAL_TOP_LEF) TOP_DONT_USE="$(DONT_USE)" SIGNOFF_MODE=func \
            METAL_START_DB=$(METAL_START_DB) METAL_PLAN=$(METAL_WORK)/plan.tcl METAL_WORK=$(METAL_WORK) \
            METAL_OUT=$(METAL_OUT)

$(METAL_WORK)/start.stamp: FORCE
	$(call write_stamp,$(METAL_START_DB) $(dir $(ECO_TOP_DB))6_cts_offsets.tcl,start)

$(METAL_OUT)/9_metal.odb: $(METAL_WORK)/start.stamp $(METAL_WORK)/plan.tcl $(METAL_FLOW)/eco.tcl \
                          flow/rru_slice_eco/eco.tcl flow/common/spares.tcl constraints/longan_rru.sdc
	@mkdir -p $(METAL_WORK)/logs $(METAL_OUT)
	$(METAL_ENV) $(LAYOUT_RUN) -log $(METAL_WORK)/logs/9_metal.log $(METAL_FLOW)/eco.tcl

$(METAL_OUT)/9_metal.def $(METAL_OUT)/9_metal.v: $(METAL_OUT)/9_metal.odb ;

$(METAL_OUT)/9_metal.gds: $(METAL_OUT)/9_metal.def $(METAL_SLICE)/6_eco.gds flow/longan_rru/merge_gds.py
	@mkdir -p $(METAL_WORK)/merge
	klayout -zz -r flow/longan_rru/merge_gds.py \
	  -rd design=$(METAL_OUT)/9_metal.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(METAL_TOP_LEF)" \
	  -rd cells="$(KIT_GDS)" -rd blocks="$(METAL_SLICE)/6_eco.gds" -rd scratch=$(METAL_WORK)/merge \
	  -rd empty="fakeram7_* fakeregfile_*" > $(METAL_WORK)/logs/9_metal_gds.log 2>&1 \
	  || { tail -20 $(METAL_WORK)/logs/9_metal_gds.log; exit 1; }

metal-eco: $(METAL_OUT)/9_metal.odb
metal-eco-gds: $(METAL_OUT)/9_metal.gds
