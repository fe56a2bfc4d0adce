# ============================================================================
# eco.mk  bank map ECO: patched tree, resynthesis and stride runs
# ============================================================================

.PHONY: eco-tree metal-eco-tree eco-synth-slice eco-stride-before eco-stride-after eco-stride

ECO_DIR      := build/eco
ECO_TREE     := $(ECO_DIR)/tree
ECO_FOLDERS  := rtl tb constraints designs tests/cases
# The bank map ECO's patches, applied in this order. The register port
# patches of the metal-only ECO stand in eco/register_port/ and stay out of
# this tree, whose layout still ties ahb_hresp low.
ECO_PATCHES  := eco/bank_map.patch eco/queue_episode.patch eco/reference_model.patch \
                eco/slice_stall.patch eco/stride_test.patch

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------

# A copy of the frozen sources with every patch of eco/ applied. A patch that
# needs fuzz or leaves a reject stops the build.
eco_sources = $(shell find $(ECO_FOLDERS) -type f 2>/dev/null)

$(ECO_TREE)/patched: $(ECO_PATCHES) $(eco_sources) eco/eco.mk
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r --parents $(ECO_FOLDERS) $(ECO_TREE)
	for patch_file in $(ECO_PATCHES); do \
	  echo "eco-tree: $$patch_file"; \
	  patch -d $(ECO_TREE) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@if find $(ECO_TREE) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-tree: a patch left a reject"; exit 1; fi
	touch $@

eco-tree: $(ECO_TREE)/patched

# ----------------------------------------------------------------------------
# Patched tree of the metal-only ECO
# ----------------------------------------------------------------------------

# The bank map ECO's patches and then the register port's, in this order.
METAL_ECO_DIR     := build/metal_eco
METAL_ECO_TREE    := $(METAL_ECO_DIR)/tree
METAL_ECO_PATCHES := $(ECO_PATCHES) eco/register_port/ahb_regs.patch eco/register_port/bench.patch

$(METAL_ECO_TREE)/patched: $(METAL_ECO_PATCHES) $(eco_sources) eco/eco.mk
	rm -rf $(METAL_ECO_TREE)
	mkdir -p $(METAL_ECO_TREE)
	cp -r --parents $(ECO_FOLDERS) $(METAL_ECO_TREE)
	for patch_file in $(METAL_ECO_PATCHES); do \
	  echo "metal-eco-tree: $$patch_file"; \
	  patch -d $(METAL_ECO_TREE) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@if find $(METAL_ECO_TREE) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "metal-eco-tree: a patch left a reject"; exit 1; fi
	touch $@

metal-eco-tree: $(METAL_ECO_TREE)/patched

# File lists $(1) with their sources moved into the tree
eco_in_tree = sed -e 's,^\(rtl\|tb\)/,$(ECO_TREE)/\1/,' $(1)

# ----------------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------------

# The frozen slice's settings on the patched RTL. The netlist is the
# reference of the ECO's equivalence check, and bank_map stays a module of
# its own, as in the frozen netlist.
ECO_SLICE_DIR   := $(ECO_DIR)/rru_slice
ECO_SLICE_FILES := $(ECO_SLICE_DIR)/files.f
ECO_SLICE_SDC    = $(ECO_TREE)/$(SLICE_SDC)

eco_slice_sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(ECO_SLICE_FILES) 2>/dev/null | grep -v '^[-+]')

$(ECO_SLICE_FILES): $(ECO_TREE)/patched
	@mkdir -p $(@D)
	$(call eco_in_tree,$(ECO_TREE)/$(SLICE_FILES)) > $@

$(ECO_SLICE_DIR)/1_synth.stamp: $(ECO_SLICE_FILES) FORCE
	$(call write_stamp,$(ECO_SLICE_FILES) $(eco_slice_sources) $(ECO_SLICE_SDC) $(SYNTH_SCRIPT), \
	  $(SYNTH) $(SLICE_LINES) $(LIBS_SS) $(DONT_USE) $(CLOCK_GATE) $(GATE_BITS))

$(ECO_SLICE_DIR)/1_synth.v: $(ECO_SLICE_DIR)/1_synth.stamp
	@mkdir -p $(ECO_SLICE_DIR)/logs
	$(SYNTH_RUN) top=rru_slice files=$(ECO_SLICE_FILES) params=LINES=$(SLICE_LINES) \
	  sdc=$(ECO_SLICE_SDC) sdc_dir=/opt/signoff keep=bank_map \
	  libs="$(LIBS_SS)" dont_use="$(DONT_USE)" clock_gate=$(CLOCK_GATE) gate_bits=$(GATE_BITS) \
	  out=$@ reports=$(ECO_SLICE_DIR)/reports 2>&1 | tee $(ECO_SLICE_DIR)/logs/1_synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

eco-synth-slice: $(ECO_SLICE_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Stride runs
# ----------------------------------------------------------------------------

# The stride test on the frozen RTL (the pile-up on one bank) and on the
# patched RTL. The frozen run takes the frozen bench with the stride test
# alone added, since the patched reference model follows the folded map and
# would expect other issue times. The bench keeps the RTL's assertions,
# which it arms at its first reset, so it runs as the netlist runs of the
# project checks do.
STRIDE_BENCH := $(ECO_DIR)/stride_before/tree

$(STRIDE_BENCH)/patched: eco/stride_test.patch $(shell find tb -type f) eco/eco.mk
	rm -rf $(STRIDE_BENCH)
	mkdir -p $(STRIDE_BENCH)
	cp -r tb $(STRIDE_BENCH)
	patch -d $(STRIDE_BENCH) -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/stride_test.patch
	touch $@

$(ECO_DIR)/stride_before/files.f: $(STRIDE_BENCH)/patched
	@mkdir -p $(@D)
	{ cat $(SLICE_FILES) rtl/top/files.f; ls rtl/sram_models/*.sv; echo tests/cases/ICGx1_ASAP7_75t_R.sv; \
	  sed -e 's,^tb/,$(STRIDE_BENCH)/tb/,' tb/files.f; } > $@

$(ECO_DIR)/stride_after/files.f: $(ECO_TREE)/patched
	@mkdir -p $(@D)
	{ $(call eco_in_tree,$(ECO_TREE)/$(SLICE_FILES) $(ECO_TREE)/rtl/top/files.f); \
	  ls $(ECO_TREE)/rtl/sram_models/*.sv; echo $(ECO_TREE)/tests/cases/ICGx1_ASAP7_75t_R.sv; \
	  $(call eco_in_tree,$(ECO_TREE)/tb/files.f); } > $@

# $(1): run folder under build/eco
define eco_stride_run
	$(call check_sim_netlist,longan_rru_tb,$(ECO_DIR)/$(1)/files.f,+test=stride) \
	  > $(ECO_DIR)/$(1)/bench.log 2>&1; \
	  status=$$?; grep -E '^(slice|head|FIGURE|BENCH)' $(ECO_DIR)/$(1)/bench.log; exit $$status
endef

eco-stride-before: $(ECO_DIR)/stride_before/files.f
	$(call eco_stride_run,stride_before)

eco-stride-after: $(ECO_DIR)/stride_after/files.f
	$(call eco_stride_run,stride_after)

eco-stride: eco-stride-before eco-stride-after
