# ============================================================================
# eco.mk  bank fold ECO on the routed slice and its views
# ============================================================================

.PHONY: eco-layout-slice eco-fold-slice eco-repair-slice eco-final-slice eco-gds-slice \
        eco-views-slice eco-equiv-slice eco-picture-slice

# The frozen database is only read. Stage databases stay in the work folder,
# and the ECO results go beside the patched synthesis. The Makefile sets the
# slice's paths after this file is read, so rule lines here spell them out.
ECO_FROZEN_DB    ?= build/rru_slice/6_final.odb
ECO_FROZEN_SYNTH ?= build/rru_slice/1_synth.v
ECO_SDC          := constraints/rru_slice.sdc
ECO_WORK_DIR     ?= build/eco_layout/rru_slice
ECO_OUT_DIR      ?= build/eco/rru_slice
ECO_FLOW         := flow/rru_slice_eco
ECO_LOGS         := $(ECO_WORK_DIR)/logs
ECO_COMMON       := $(wildcard flow/common/*.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl) flow/rru_slice/settings.tcl \
                    $(ECO_FLOW)/settings.tcl $(ECO_FLOW)/eco.tcl

$(ECO_WORK_DIR)/%: export BUILD_DIR = $(ECO_WORK_DIR)
$(ECO_WORK_DIR)/%: export SDC_FILE  = $(ECO_SDC)
$(ECO_OUT_DIR)/%:  export BUILD_DIR = $(ECO_WORK_DIR)
$(ECO_OUT_DIR)/%:  export SDC_FILE  = $(ECO_SDC)
$(ECO_OUT_DIR)/%:  export ECO_OUT_DIR := $(ECO_OUT_DIR)

# ----------------------------------------------------------------------------
# Bank loads
# ----------------------------------------------------------------------------

# The frozen files are no targets here, so that make never rebuilds them:
# their content stamp stands in for them.
$(ECO_WORK_DIR)/frozen.stamp: FORCE
	$(call write_stamp,$(ECO_FROZEN_DB) $(ECO_FROZEN_SYNTH),frozen)

# The routed netlist names the cells of synthesis, whose netlist keeps
# bank_map as a module and so tells the bank loads from the line loads.
$(ECO_WORK_DIR)/frozen.v: $(ECO_WORK_DIR)/frozen.stamp scripts/write_netlist.tcl
	@mkdir -p $(ECO_LOGS)
	NETLIST_DB=$(ECO_FROZEN_DB) NETLIST_OUT=$@ $(LAYOUT_RUN) -log $(ECO_LOGS)/frozen_netlist.log scripts/write_netlist.tcl

$(ECO_WORK_DIR)/bank_loads.tcl: $(ECO_WORK_DIR)/frozen.v $(ECO_FLOW)/bank_loads.py
	python3 $(ECO_FLOW)/bank_loads.py $(ECO_FROZEN_SYNTH) $(ECO_WORK_DIR)/frozen.v $@ \
	  | tee $(ECO_LOGS)/bank_loads.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(ECO_WORK_DIR)/6_1_fold.odb: $(ECO_WORK_DIR)/bank_loads.tcl $(ECO_FLOW)/fold.tcl \
                              $(ECO_COMMON) $(ECO_SDC)
	ECO_SOURCE_DB=$(ECO_FROZEN_DB) BANK_LOADS=$(ECO_WORK_DIR)/bank_loads.tcl \
	  $(LAYOUT_RUN) -log $(ECO_LOGS)/6_1_fold.log $(ECO_FLOW)/fold.tcl

$(ECO_WORK_DIR)/6_2_repair.odb: $(ECO_WORK_DIR)/6_1_fold.odb $(ECO_FLOW)/repair.tcl $(ECO_COMMON) $(ECO_SDC)
	$(LAYOUT_RUN) -log $(ECO_LOGS)/6_2_repair.log $(ECO_FLOW)/repair.tcl

$(ECO_OUT_DIR)/6_eco.odb: $(ECO_WORK_DIR)/6_2_repair.odb $(ECO_FLOW)/final.tcl $(ECO_COMMON) $(ECO_SDC)
	@mkdir -p $(ECO_OUT_DIR)
	$(LAYOUT_RUN) -log $(ECO_LOGS)/6_eco.log $(ECO_FLOW)/final.tcl

$(ECO_OUT_DIR)/6_eco.def $(ECO_OUT_DIR)/6_eco.v: $(ECO_OUT_DIR)/6_eco.odb ;

$(ECO_OUT_DIR)/6_eco.gds: $(ECO_OUT_DIR)/6_eco.def flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd design=$< -rd out=$@ \
	  -rd lyt=$(SLICE_LYT) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(SLICE_CELL_GDS)" -rd empty="$(MACROS)" > $(ECO_LOGS)/6_eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_eco_gds.log; exit 1; }

# Picture of the routed ECO slice
ECO_PICTURES := $(ECO_OUT_DIR)/rru_slice_eco_routed.png

# The Makefile sets SLICE_FLOW after it includes this file, so the script is
# named here.
ECO_PICTURE_SCRIPT := flow/rru_slice/picture.tcl

$(ECO_PICTURES): $(ECO_OUT_DIR)/6_eco.def $(ECO_PICTURE_SCRIPT)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_OUT_DIR) PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_splash -exit $(ECO_PICTURE_SCRIPT) > $(ECO_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }

eco-picture-slice: $(ECO_PICTURES)

# One corner a session, as for the frozen views
$(ECO_OUT_DIR)/views/rru_slice.lef: $(ECO_OUT_DIR)/6_eco.odb $(ECO_FLOW)/views.tcl $(ECO_COMMON) $(ECO_SDC)
	@mkdir -p $(ECO_OUT_DIR)/views
	for corner in $(SLICE_CORNERS); do \
	  VIEW_CORNER=$$corner $(LAYOUT_RUN) -log $(ECO_LOGS)/views_$$corner.log $(ECO_FLOW)/views.tcl \
	    || exit 1; \
	done

eco-fold-slice: $(ECO_WORK_DIR)/6_1_fold.odb
eco-repair-slice: $(ECO_WORK_DIR)/6_2_repair.odb
eco-final-slice: $(ECO_OUT_DIR)/6_eco.odb
eco-gds-slice: $(ECO_OUT_DIR)/6_eco.gds
eco-views-slice: $(ECO_OUT_DIR)/views/rru_slice.lef
eco-layout-slice: eco-final-slice eco-gds-slice eco-views-slice

# ----------------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------------

# The proof of the project checks, on the patched file list. The frozen
# routed netlist must fail the same proof, which shows that it sees the fold.
# The patched tree is made by eco-tree and is no prerequisite here, so that a
# proof never rebuilds it under a run that reads it.
ECO_EQUIV_DIR   := build/eco_layout/equiv
ECO_EQUIV_REAL   = $(shell readlink -f build)/eco_layout/equiv
ECO_RTL_FILES   := build/eco/rru_slice/files.f

# $(1): run folder under the equivalence folder, $(2): netlist
define eco_equiv_run
	@test -f $(ECO_RTL_FILES) || { echo "$(ECO_RTL_FILES) is missing: make eco-tree eco-synth-slice"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR)/$(1)
	mkdir -p $(ECO_EQUIV_DIR)/$(1)/in
	$(call equiv_slice_reference,$(ECO_RTL_FILES),$(ECO_EQUIV_DIR)/$(1)/in/reference.v) \
	  > $(ECO_EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -5 $(ECO_EQUIV_DIR)/$(1)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(2) $(ECO_EQUIV_DIR)/$(1)/in/netlist.v scan_out
	( $(call equiv_slice_prove,$(ECO_EQUIV_REAL)/$(1),$(CHECK_THREADS)) ) > $(ECO_EQUIV_DIR)/$(1)/proof.log 2>&1; \
	  status=$$?; tail -n 1 $(ECO_EQUIV_DIR)/$(1)/proof.log; echo "$(1): exit $$status"; exit $$status
endef

.PHONY: eco-equiv-slice-bad eco-equiv-slice-frozen

eco-equiv-slice: $(ECO_OUT_DIR)/6_eco.v
	$(call eco_equiv_run,eco,$<)

eco-equiv-slice-bad: $(ECO_WORK_DIR)/frozen.v
	if $(MAKE) --no-print-directory eco-equiv-slice-frozen; then \
	  echo "eco-equiv-slice-bad: the frozen netlist passed the patched RTL"; exit 1; \
	else echo "eco-equiv-slice-bad: the frozen netlist failed the patched RTL, as it must"; fi

eco-equiv-slice-frozen:
	$(call eco_equiv_run,frozen,$(ECO_WORK_DIR)/frozen.v)

# ----------------------------------------------------------------------------
# Block on the ECO slice
# ----------------------------------------------------------------------------

# The block's routed database is only read. It is timed again on the ECO
# slice's views and repaired only where they miss, and its GDS takes the
# ECO slice's layout.
ECO_TOP_DB   ?= build/longan_rru/8_final.odb
ECO_TOP_WORK ?= build/eco_layout/longan_rru
ECO_TOP_OUT  ?= build/eco/longan_rru
ECO_TOP_LEF  := $(ECO_TOP_OUT)/slice/rru_slice.lef
ECO_TOP_ENV   = TOP_DIR=$(dir $(ECO_TOP_DB)) TOP_SDC=constraints/longan_rru.sdc SLICE_VIEW_DIR=$(ECO_OUT_DIR)/views \
                TOP_SLICE_LEF=$(ECO_TOP_LEF) TOP_DONT_USE="$(DONT_USE)" SIGNOFF_MODE=func \
                ECO_TOP_DB=$(ECO_TOP_DB) ECO_TOP_WORK=$(ECO_TOP_WORK) ECO_TOP_OUT=$(ECO_TOP_OUT)

.PHONY: eco-top eco-gds-top

# The block's constraints read the tree's port offsets beside its database.
$(ECO_TOP_WORK)/frozen.stamp: FORCE
	$(call write_stamp,$(ECO_TOP_DB) $(dir $(ECO_TOP_DB))6_cts_offsets.tcl,frozen)

$(ECO_TOP_LEF): $(ECO_OUT_DIR)/views/rru_slice.lef flow/longan_rru/slice_lef.py
	@mkdir -p $(@D)
	python3 flow/longan_rru/slice_lef.py $< $@

$(ECO_TOP_OUT)/8_eco.odb: $(ECO_TOP_WORK)/frozen.stamp $(ECO_TOP_LEF) $(ECO_OUT_DIR)/views/rru_slice.lef \
                          $(ECO_FLOW)/top.tcl $(ECO_COMMON) constraints/longan_rru.sdc
	@mkdir -p $(ECO_TOP_WORK)/logs $(ECO_TOP_OUT)
	$(ECO_TOP_ENV) $(LAYOUT_RUN) -log $(ECO_TOP_WORK)/logs/8_eco.log $(ECO_FLOW)/top.tcl

$(ECO_TOP_OUT)/8_eco.def: $(ECO_TOP_OUT)/8_eco.odb ;

$(ECO_TOP_OUT)/8_eco.gds: $(ECO_TOP_OUT)/8_eco.def $(ECO_OUT_DIR)/6_eco.gds flow/longan_rru/merge_gds.py
	@mkdir -p $(ECO_TOP_WORK)/merge
	klayout -zz -r flow/longan_rru/merge_gds.py \
	  -rd design=$(ECO_TOP_OUT)/8_eco.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_TOP_LEF)" \
	  -rd cells="$(KIT_GDS)" -rd blocks="$(ECO_OUT_DIR)/6_eco.gds" -rd scratch=$(ECO_TOP_WORK)/merge \
	  -rd empty="fakeram7_* fakeregfile_*" > $(ECO_TOP_WORK)/logs/8_eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_WORK)/logs/8_eco_gds.log; exit 1; }

eco-top: $(ECO_TOP_OUT)/8_eco.odb
eco-gds-top: $(ECO_TOP_OUT)/8_eco.gds

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# The project's flat timing on the ECO: the netlists and parasitics of each
# corner as the sign-off command wrote them in the two ECO levels' runs (run
# them first), as the frozen flat timing reads those of the frozen runs.
# FLAT_JOBS sessions side by side, as for the frozen flat timing, since each
# holds eight flat slices.
ECO_SIGNOFF     ?= $(SIGNOFF_OUT)/rru_slice_eco
ECO_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/longan_rru_eco
ECO_FLAT_DIR    := build/eco_layout/flat_timing

.PHONY: eco-flat-timing

eco-flat-timing:
	@for level in $(ECO_SIGNOFF) $(ECO_TOP_SIGNOFF); do \
	  for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do \
	    test -s $$level/$$file || { echo "eco-flat-timing: no $$level/$$file: run that level's sign-off first"; exit 1; }; \
	  done; \
	done
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) -k check-flat-timing FLAT_DIR=$(ECO_FLAT_DIR) \
	  SLICE_FINAL_V=$(ECO_SIGNOFF)/layout/final.v TOP_FINAL_V=$(ECO_TOP_SIGNOFF)/layout/final.v \
	  SLICE_SPEF_DIR=$(ECO_SIGNOFF)/parasitics TOP_SPEF_DIR=$(ECO_TOP_SIGNOFF)/parasitics
