# ============================================================================
# timing.mk  worst paths of each level for the run records
# ============================================================================

.PHONY: worst-paths-slice worst-paths-top

# The final netlists and parasitics are those of checks.mk, and the top is
# timed flat with every slice instance.
WORST_DIR    ?= build/timing2/worst_paths
WORST_RUNS   := func_SS shift_SS func_FF shift_FF
WORST_LEVELS := rru_slice longan_rru

worst_sdc_rru_slice  := constraints/rru_slice.sdc
worst_sdc_longan_rru := constraints/longan_rru.sdc
worst_targets         = $(foreach run,$(WORST_RUNS),worst-paths-$(1)-$(run))

worst-paths-slice: $(call worst_targets,rru_slice)
	cat $(foreach run,$(WORST_RUNS),$(WORST_DIR)/rru_slice_$(run).rst) > $(WORST_DIR)/rru_slice.rst
	@cat $(WORST_DIR)/rru_slice.rst

worst-paths-top: $(call worst_targets,longan_rru)
	cat $(foreach run,$(WORST_RUNS),$(WORST_DIR)/longan_rru_$(run).rst) > $(WORST_DIR)/longan_rru.rst
	@cat $(WORST_DIR)/longan_rru.rst

# One sta session for each level, mode and corner; make -j runs them side by
# side. $* is LEVEL-MODE_CORNER.
worst_level  = $(word 1,$(subst -, ,$(1)))
worst_mode   = $(word 1,$(subst _, ,$(word 2,$(subst -, ,$(1)))))
worst_corner = $(word 2,$(subst _, ,$(word 2,$(subst -, ,$(1)))))

WORST_PATH_RUNS := $(foreach level,$(WORST_LEVELS),$(call worst_targets,$(level)))

.PHONY: $(WORST_PATH_RUNS)
$(WORST_PATH_RUNS): worst-paths-%:
	@mkdir -p $(WORST_DIR)
	rm -f $(WORST_DIR)/$(subst -,_,$*).*
	WORST_LEVEL=$(call worst_level,$*) WORST_MODE=$(call worst_mode,$*) WORST_CORNER=$(call worst_corner,$*) \
	WORST_LIBS="$(LIBS_$(call worst_corner,$*))" WORST_SDC=$(worst_sdc_$(call worst_level,$*)) WORST_OUT=$(WORST_DIR) \
	WORST_SLICE_NETLIST=$(SLICE_FINAL_V) WORST_TOP_NETLIST=$(TOP_FINAL_V) \
	WORST_SLICE_PARASITICS=$(SLICE_SPEF_DIR) WORST_TOP_PARASITICS=$(TOP_SPEF_DIR) \
	  sta -no_splash -exit scripts/worst_paths.tcl > $(WORST_DIR)/$(subst -,_,$*).log 2>&1; \
	  status=$$?; grep '^worst: FAIL' $(WORST_DIR)/$(subst -,_,$*).log; \
	  test -s $(WORST_DIR)/$(subst -,_,$*).rst || { tail -n 5 $(WORST_DIR)/$(subst -,_,$*).log; exit 1; }; exit $$status

# Distance from each register clock gate to the flops behind it, on the
# final layouts of both levels
.PHONY: report-gates
report-gates:
	python3 scripts/gate_spread.py $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF)

# Power of the repeaters behind each register bus of the top, from the
# top's sign-off power table
.PHONY: report-bus-power
report-bus-power:
	python3 scripts/bus_power.py $(TOP_FINAL_V) $(SIGNOFF_OUT)/longan_rru/power/instances.tsv

# ----------------------------------------------------------------------------
# Power and hold buffer split
# ----------------------------------------------------------------------------

# Power of each level at the workload by class, and its hold buffers by the
# path that each sits on, from the sign-off run in SIGNOFF_OUT
SPLIT_DIR  ?= build/timing2/split
SPLIT_LIBS  = $(filter-out $(MACRO_LIBS),$(LIBS_TT))

.PHONY: power-split hold-gap
power-split:
	@mkdir -p $(SPLIT_DIR)
	for level in rru_slice longan_rru; do \
	  python3 scripts/power_split.py $$level $(SIGNOFF_OUT)/$$level/layout/final.v \
	    $(SIGNOFF_OUT)/$$level/power/instances.tsv $(SPLIT_DIR) $(SPLIT_LIBS) \
	    --report $(SIGNOFF_OUT)/$$level/report.json || exit 1; \
	done | tee $(SPLIT_DIR)/split.txt; test $${PIPESTATUS[0]} -eq 0

# Hold slack of every endpoint on placement estimates and extracted routes,
# at SS and FF, and in flat timing, compared by endpoint class
GAP_CORNERS := SS FF
GAP_RUNS    := $(foreach level,rru_slice longan_rru,$(foreach corner,$(GAP_CORNERS),gap-$(level)-$(corner)))

.PHONY: $(GAP_RUNS)
$(GAP_RUNS): gap-%:
	@mkdir -p $(SPLIT_DIR)
	GAP_CORNER=$(word 2,$(subst -, ,$*)) GAP_OUT=$(SPLIT_DIR)/$(subst -,_,$*).tsv \
	GAP_LIBS="$(LIBS_$(word 2,$(subst -, ,$*))) $(if $(filter longan_rru,$(word 1,$(subst -, ,$*))),$(SLICE_VIEWS)/rru_slice_$(call lc,$(word 2,$(subst -, ,$*))).lib)" \
	GAP_ODB=$(SIGNOFF_OUT)/$(word 1,$(subst -, ,$*))/layout/final.odb \
	GAP_SPEF=$(SIGNOFF_OUT)/$(word 1,$(subst -, ,$*))/parasitics/$(word 2,$(subst -, ,$*)).spef \
	GAP_SDC=constraints/$(word 1,$(subst -, ,$*)).sdc \
	  openroad -no_splash -exit scripts/hold_gap.tcl > $(SPLIT_DIR)/$(subst -,_,$*).log 2>&1; \
	  status=$$?; grep '^hold_gap:' $(SPLIT_DIR)/$(subst -,_,$*).log || tail -n 5 $(SPLIT_DIR)/$(subst -,_,$*).log; exit $$status

hold-gap: power-split $(GAP_RUNS)
	$(MAKE) --no-print-directory -j 2 flat-timing-func_SS flat-timing-func_FF FLAT_DIR=$(SPLIT_DIR)/flat FLAT_ENDPOINTS=1
	for level in rru_slice longan_rru; do for corner in SS FF; do \
	  python3 scripts/hold_gap.py $$level $(SPLIT_DIR)/$${level}_endpoints.tsv $(SPLIT_DIR)/$${level}_$$corner.tsv \
	    $(SPLIT_DIR)/flat/func_$$(echo $$corner | tr A-Z a-z)_endpoints.tsv || exit 1; \
	done; done | tee $(SPLIT_DIR)/gap.txt; test $${PIPESTATUS[0]} -eq 0
