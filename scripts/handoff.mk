# ============================================================================
# handoff.mk  hand-off views of both levels and the port tables
# ============================================================================

.PHONY: handoff handoff-frozen handoff-eco handoff-eco-sources handoff-metal handoff-metal-sources \
        handoff-slice-frozen handoff-top-frozen handoff-slice-eco handoff-top-eco handoff-top-metal \
        port-tables port-tables-check port-tables-check-bad

HANDOFF_DIR     := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# Layouts handed off, by folder. The ECO layouts are written by the ECO flow.
HANDOFF_SLICE_FROZEN ?= build/rru_slice
HANDOFF_TOP_FROZEN   ?= build/longan_rru
HANDOFF_SLICE_ECO    ?= build/eco/rru_slice
HANDOFF_TOP_ECO      ?= build/eco/longan_rru
HANDOFF_TOP_METAL    ?= build/metal_eco/longan_rru

# Threads of each session
$(HANDOFF_DIR)/%: THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# $(1): variant, $(2): files, $(3): what to do instead. Fails with the list of
# missing files.
define handoff_require
	@missing=0; for file in $(2); do \
	  if [ ! -f $$file ]; then echo "handoff: $(1) source $$file is missing" >&2; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: the $(1) views cannot be written$(3)" >&2; exit 1; fi
endef

HANDOFF_ECO_HINT := ; make handoff-frozen writes the frozen views alone

handoff_sources = $(foreach extension,odb def gds,$(1)/$(2).$(extension))

# A GDS older than its database was streamed from another layout.
# $(1): source folder, $(2): stage
define handoff_gds_current
	@if [ ! $(1)/$(2).gds -nt $(1)/$(2).odb ]; then \
	  echo "handoff: $(1)/$(2).gds is older than $(1)/$(2).odb; stream the GDS again" >&2; exit 1; fi
endef

HANDOFF_ECO_SOURCES := $(call handoff_sources,$(HANDOFF_SLICE_ECO),6_eco) \
                       $(call handoff_sources,$(HANDOFF_TOP_ECO),8_eco)

handoff-eco-sources:
	$(call handoff_require,eco,$(HANDOFF_ECO_SOURCES),$(HANDOFF_ECO_HINT))

HANDOFF_METAL_SOURCES := $(call handoff_sources,$(HANDOFF_SLICE_ECO),6_eco) \
                         $(call handoff_sources,$(HANDOFF_TOP_METAL),9_metal)

handoff-metal-sources:
	$(call handoff_require,metal,$(HANDOFF_METAL_SOURCES),$(HANDOFF_ECO_HINT))

# ----------------------------------------------------------------------------
# Views of one level and variant
# ----------------------------------------------------------------------------

# Files of one corner's session: its timing view and parasitics, and at the
# slow corner also the abstract and the netlist. $(1): folder, $(2): level,
# $(3): corner
handoff_corner_files = $(1)/$(2)_$(3).lib $(1)/$(2)_$(3).spef $(if $(filter ss,$(3)),$(1)/$(2).lef $(1)/$(2).v)

handoff_slice_views = $(if $(1),$(1)/rru_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/rru_slice_$(corner).lib))

# $(1): level, $(2): variant, $(3): source folder, $(4): stage, $(5): constraints,
# $(6): slice hand-off that times the top (empty for the slice)
define handoff_views
handoff_env_$(1)_$(2) := HANDOFF_LEVEL=$(1) HANDOFF_DB=$(3)/$(4).odb HANDOFF_SDC=$(5) HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(2) \
  $(if $(6),HANDOFF_SLICE_VIEWS=$(6))

# Views and logs older than the sources are removed, so that a failed run
# leaves no mix of old and new views behind.
$(HANDOFF_DIR)/$(1)/$(2)/sources.stamp: FORCE $(call handoff_slice_views,$(6))
	$$(call handoff_require,$(2),$(call handoff_sources,$(3),$(4)),$(if $(filter eco,$(2)),$$(HANDOFF_ECO_HINT)))
	$$(call handoff_gds_current,$(3),$(4))
	$$(call write_stamp,$(call handoff_sources,$(3),$(4)) $(5) $(call handoff_slice_views,$(6)) \
	  flow/handoff/common.tcl flow/handoff/views.tcl flow/handoff/modes.tcl, \
	  $$(LAYOUT) $$(LIBS_SS) $$(LIBS_TT) $$(LIBS_FF) $$(CELL_LEFS) $$(MACRO_LEFS))
	@for view in $$(HANDOFF_VIEWS_$(1)_$(2)) $$(wildcard $(HANDOFF_DIR)/$(1)/$(2)/logs/*.log); do \
	  [ $$$$view -nt $$@ ] || rm -f $$$$view; \
	done

# The GDS follows the slow corner's views, so that a layout which cannot be
# read leaves no GDS behind either.
$(HANDOFF_DIR)/$(1)/$(2)/$(1).gds: $(HANDOFF_DIR)/$(1)/$(2)/sources.stamp $(HANDOFF_DIR)/$(1)/$(2)/$(1)_ss.lib
	cp $(3)/$(4).gds $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_corner_files,$(HANDOFF_DIR)/$(1)/$(2),$(1),$(corner)) &: $(HANDOFF_DIR)/$(1)/$(2)/sources.stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)/logs
	$$(handoff_env_$(1)_$(2)) HANDOFF_CORNER=$(corner) HANDOFF_ABSTRACT=$(if $(filter ss,$(corner)),1,0) \
	  $$(LAYOUT_RUN) -log $(HANDOFF_DIR)/$(1)/$(2)/logs/views_$(corner).log flow/handoff/views.tcl > /dev/null \
	  || { rm -f $(call handoff_corner_files,$(HANDOFF_DIR)/$(1)/$(2),$(1),$(corner)); \
	       tail -20 $(HANDOFF_DIR)/$(1)/$(2)/logs/views_$(corner).log; exit 1; }
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(mode).sdc: $(HANDOFF_DIR)/$(1)/$(2)/sources.stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)/logs
	$$(handoff_env_$(1)_$(2)) HANDOFF_MODE=$(mode) \
	  $$(LAYOUT_RUN) -log $(HANDOFF_DIR)/$(1)/$(2)/logs/mode_$(mode).log flow/handoff/modes.tcl > /dev/null \
	  || { rm -f $$@; tail -20 $(HANDOFF_DIR)/$(1)/$(2)/logs/mode_$(mode).log; exit 1; }
)

HANDOFF_VIEWS_$(1)_$(2) := $(HANDOFF_DIR)/$(1)/$(2)/$(1).gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_files,$(HANDOFF_DIR)/$(1)/$(2),$(1),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(mode).sdc)
endef

$(eval $(call handoff_views,rru_slice,frozen,$(HANDOFF_SLICE_FROZEN),6_final,constraints/rru_slice.sdc))
$(eval $(call handoff_views,rru_slice,eco,$(HANDOFF_SLICE_ECO),6_eco,constraints/rru_slice.sdc))
$(eval $(call handoff_views,longan_rru,frozen,$(HANDOFF_TOP_FROZEN),8_final,constraints/longan_rru.sdc,$(HANDOFF_DIR)/rru_slice/frozen))
$(eval $(call handoff_views,longan_rru,eco,$(HANDOFF_TOP_ECO),8_eco,constraints/longan_rru.sdc,$(HANDOFF_DIR)/rru_slice/eco))
$(eval $(call handoff_views,longan_rru,metal,$(HANDOFF_TOP_METAL),9_metal,constraints/longan_rru.sdc,$(HANDOFF_DIR)/rru_slice/eco))

handoff-slice-frozen: $(HANDOFF_VIEWS_rru_slice_frozen)
handoff-top-frozen: $(HANDOFF_VIEWS_longan_rru_frozen)
handoff-slice-eco: $(HANDOFF_VIEWS_rru_slice_eco)
handoff-top-eco: $(HANDOFF_VIEWS_longan_rru_eco)
handoff-top-metal: $(HANDOFF_VIEWS_longan_rru_metal)

handoff-frozen: handoff-slice-frozen handoff-top-frozen
	@echo "handoff: frozen views in $(HANDOFF_DIR)/rru_slice/frozen and $(HANDOFF_DIR)/longan_rru/frozen"

# The ECO sources are looked for first, so that a missing ECO layout stops the
# run before any view is written.
handoff-eco: handoff-eco-sources handoff-slice-eco handoff-top-eco
	@echo "handoff: ECO views in $(HANDOFF_DIR)/rru_slice/eco and $(HANDOFF_DIR)/longan_rru/eco"

# The metal ECO's block takes the bank map ECO's slice views.
handoff-metal: handoff-metal-sources handoff-slice-eco handoff-top-metal
	@echo "handoff: metal ECO views in $(HANDOFF_DIR)/longan_rru/metal"

handoff: handoff-eco-sources handoff-metal-sources handoff-frozen handoff-eco handoff-metal

# ----------------------------------------------------------------------------
# Port tables
# ----------------------------------------------------------------------------

PORT_TABLE_DIR       := doc/tables
PORT_TABLE_SLICE_DEF ?= $(HANDOFF_SLICE_FROZEN)/6_final.def
PORT_TABLE_TOP_DEF   ?= $(HANDOFF_TOP_FROZEN)/8_final.def
PORT_TABLE_SLICE_SDC ?= constraints/rru_slice.sdc
PORT_TABLE_TOP_SDC   ?= constraints/longan_rru.sdc

# $(1): output folder
define port_tables
	@mkdir -p $(1)
	python3 scripts/port_table.py --title "Longan-RRU slice pins and port budgets" \
	  --def $(PORT_TABLE_SLICE_DEF) --sdc $(PORT_TABLE_SLICE_SDC) --config signoff/rru_slice.toml \
	  --edges S N --out $(1)/rru_slice_ports.rst
	python3 scripts/port_table.py --title "Longan-RRU block pins and port budgets" \
	  --def $(PORT_TABLE_TOP_DEF) --sdc $(PORT_TABLE_TOP_SDC) --config signoff/longan_rru.toml \
	  --out $(1)/longan_rru_ports.rst
endef

port-tables:
	$(call port_tables,$(PORT_TABLE_DIR))

port-tables-check:
	$(call port_tables,$(HANDOFF_DIR)/tables)
	@status=0; for table in rru_slice_ports.rst longan_rru_ports.rst; do \
	  if diff -u $(PORT_TABLE_DIR)/$$table $(HANDOFF_DIR)/tables/$$table > $(HANDOFF_DIR)/tables/$$table.diff; then \
	    echo "port-tables-check: $(PORT_TABLE_DIR)/$$table is current"; \
	  else \
	    echo "port-tables-check: $(PORT_TABLE_DIR)/$$table differs from the layout and constraints" \
	      "($(HANDOFF_DIR)/tables/$$table.diff); run make port-tables"; status=1; \
	  fi; \
	done; exit $$status

# The check once on constraints with one budget changed; it must fail, and on
# that budget.
port-tables-check-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	python3 scripts/doctor.py replace $(PORT_TABLE_SLICE_SDC) $(HANDOFF_DIR)/bad/rru_slice.sdc \
	  "port_budget input  \$$core_outside 350" "port_budget input  \$$core_outside 340"
	if $(MAKE) --no-print-directory port-tables-check PORT_TABLE_SLICE_SDC=$(HANDOFF_DIR)/bad/rru_slice.sdc; then \
	  echo "port-tables-check-bad: the check passed a changed budget"; exit 1; fi
	@if grep -q '^+.*  340  ' $(HANDOFF_DIR)/tables/rru_slice_ports.rst.diff; then \
	  echo "port-tables-check-bad: the check failed on the changed budget, as it must"; \
	else echo "port-tables-check-bad: the check failed, but not on the changed budget"; exit 1; fi
