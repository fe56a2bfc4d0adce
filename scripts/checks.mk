# ============================================================================
# checks.mk  project checks beside the sign-off command
# ============================================================================

-include tools/check_commands.mk

.PHONY: equiv-slice equiv-slice-bad check-reset-x check-reset-x-bad \
        check-scan check-scan-slice check-scan-top check-scan-bad \
        check-flat-timing check-flat-timing-bad check-targets check-targets-bad \
        check-power-one-slice checks signoff

# The Makefile sets the slice's paths after this file is read, so rule
# lines here spell them out.
CHECK_DIR       := build/checks
CHECK_THREADS   ?= 4
# A flat session holds eight slices and reached 9.6 GB, so four of them fit
# beside nothing else on a 48 GB machine.
FLAT_JOBS       ?= 4
# One whole sign-off run at a time on a machine, across clones. The lock's
# folder is made by each recipe that takes it, since flock cannot open a file
# in a missing folder.
SIGNOFF_LOCK    ?= /var/cache/longan/signoff.lock

# Final layouts and what the sign-off runs write from them
SIGNOFF_OUT     ?= build/signoff
SLICE_FINAL_DEF ?= build/rru_slice/6_final.def
TOP_FINAL_DEF   ?= build/longan_rru/8_final.def
SLICE_FINAL_V   ?= $(SIGNOFF_OUT)/rru_slice/layout/final.v
TOP_FINAL_V     ?= $(SIGNOFF_OUT)/longan_rru/layout/final.v
SLICE_SPEF_DIR  ?= $(SIGNOFF_OUT)/rru_slice/parasitics
TOP_SPEF_DIR    ?= $(SIGNOFF_OUT)/longan_rru/parasitics
SLICE_VIEW_LEF  ?= build/rru_slice/views/rru_slice.lef

check_std_libs   = $(filter-out $(MACRO_LIBS),$(LIBS_SS))
check_libs_tt    = $(call corner_libs,TT) $(MACRO_LIBS)

# ============================================================================
# Equivalence of the placed slice
# ============================================================================

# The equivalence checker refuses a path through a symbolic link, and build/
# is one.
check_real_dir   = $(shell readlink -f build)/checks

$(CHECK_DIR)/slice_placed.v: build/rru_slice/3_2_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) -log $(CHECK_DIR)/slice_placed.log scripts/write_netlist.tcl

# $(1): folder under build/checks, $(2): netlist
define equiv_run
	rm -rf $(CHECK_DIR)/$(1)
	mkdir -p $(CHECK_DIR)/$(1)/in
	$(call equiv_slice_reference,$(SLICE_FILES),$(CHECK_DIR)/$(1)/in/reference.v) \
	  > $(CHECK_DIR)/$(1)/reference.log 2>&1 || { tail -5 $(CHECK_DIR)/$(1)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(2) $(CHECK_DIR)/$(1)/in/netlist.v scan_out
	( $(call equiv_slice_prove,$(check_real_dir)/$(1),$(CHECK_THREADS)) ) > $(CHECK_DIR)/$(1)/proof.log 2>&1; \
	  status=$$?; tail -n 1 $(CHECK_DIR)/$(1)/proof.log; echo "$(1): exit $$status"; exit $$status
endef

equiv-slice: $(CHECK_DIR)/slice_placed.v
	$(call equiv_run,equiv_slice,$<)

# One AND2 of the placed netlist swapped for an OR2
equiv-slice-bad: $(CHECK_DIR)/slice_placed.v
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/doctor.py swap-gate $< $(CHECK_DIR)/bad/slice_placed.v
	if $(MAKE) --no-print-directory equiv-slice-faulty; then \
	  echo "equiv-slice-bad: the proof passed a faulty netlist"; exit 1; \
	else echo "equiv-slice-bad: the proof failed on the faulty netlist, as it must"; fi

.PHONY: equiv-slice-faulty
equiv-slice-faulty:
	$(call equiv_run,equiv_slice_bad,$(CHECK_DIR)/bad/slice_placed.v)

# ============================================================================
# Control outputs after reset
# ============================================================================

RESET_STARTS := together core fabric

# $(1): folder, $(2): RTL file lists, $(3): starts
define reset_run
	mkdir -p $(CHECK_DIR)/$(1)
	{ cat $(2); ls rtl/sram_models/*.sv; echo tests/cases/ICGx1_ASAP7_75t_R.sv; \
	  echo scripts/reset_x_tb.sv; } > $(CHECK_DIR)/$(1)/files.f
	status=0; for start in $(3); do \
	  $(call check_sim_rtl,reset_x_tb,$(CHECK_DIR)/$(1)/files.f,+start=$$start) \
	    > $(CHECK_DIR)/$(1)/$$start.log 2>&1 || status=1; \
	  grep 'reset_x:' $(CHECK_DIR)/$(1)/$$start.log | tail -n 1; \
	done; exit $$status
endef

check-reset-x:
	$(call reset_run,reset_x,rtl/slice/files.f rtl/top/files.f,$(RESET_STARTS))

# The reset value of credit_return taken out of a copy of flit_ingress
check-reset-x-bad:
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/doctor.py remove-line rtl/top/flit_ingress.sv $(CHECK_DIR)/bad/flit_ingress.sv "credit_return <= 1'b0;"
	sed 's|^rtl/top/flit_ingress.sv|$(CHECK_DIR)/bad/flit_ingress.sv|' rtl/top/files.f > $(CHECK_DIR)/bad/top_files.f
	if $(MAKE) --no-print-directory reset-x-faulty; then \
	  echo "check-reset-x-bad: the check passed a faulty reset"; exit 1; \
	else echo "check-reset-x-bad: the check failed on the faulty reset, as it must"; fi

.PHONY: reset-x-faulty
reset-x-faulty:
	$(call reset_run,reset_x_bad,rtl/slice/files.f $(CHECK_DIR)/bad/top_files.f,together)

# ============================================================================
# Scan shift through every chain
# ============================================================================

# $(1): folder, $(2): traced module, $(3): netlists, the top's first
define scan_run
	mkdir -p $(CHECK_DIR)/$(1)
	for netlist in $(3); do test -f $$netlist || { echo "scan: $$netlist is missing"; exit 1; }; done
	python3 scripts/liberty_models.py $(CHECK_DIR)/$(1)/cells.v $(check_std_libs) --netlist $(3)
	python3 scripts/scan_chains.py $(2) $(3) --plan $(CHECK_DIR)/$(1)/plan.sv
	{ echo $(CHECK_DIR)/$(1)/cells.v; ls rtl/sram_models/*.sv; printf '%s\n' $(3); \
	  echo $(CHECK_DIR)/$(1)/plan.sv; echo scripts/scan_shift_tb.sv; } > $(CHECK_DIR)/$(1)/files.f
	$(call check_sim_netlist,scan_shift_tb,$(CHECK_DIR)/$(1)/files.f,) > $(CHECK_DIR)/$(1)/sim.log 2>&1; \
	  status=$$?; grep '^scan: [0-9]' $(CHECK_DIR)/$(1)/sim.log || tail -n 5 $(CHECK_DIR)/$(1)/sim.log; exit $$status
endef

check-scan: check-scan-slice check-scan-top

check-scan-slice:
	$(call scan_run,scan_slice,rru_slice,$(SLICE_FINAL_V))

# The top's netlist with the slice's netlist standing for all eight copies
check-scan-top:
	$(call scan_run,scan_top,longan_rru,$(TOP_FINAL_V) $(SLICE_FINAL_V))

# The clock pin of one scan flop tied low in a copy of the slice netlist
check-scan-bad:
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/doctor.py cut-clock $(SLICE_FINAL_V) $(CHECK_DIR)/bad/slice_final.v
	if $(MAKE) --no-print-directory scan-faulty; then \
	  echo "check-scan-bad: the shift passed a faulty chain"; exit 1; \
	else echo "check-scan-bad: the shift failed on the faulty chain, as it must"; fi

.PHONY: scan-faulty
scan-faulty:
	$(call scan_run,scan_bad,rru_slice,$(CHECK_DIR)/bad/slice_final.v)

# ============================================================================
# Flat timing across both levels
# ============================================================================

FLAT_DIR     := $(CHECK_DIR)/flat_timing
FLAT_SDC     ?= constraints/longan_rru.sdc
FLAT_RUNS    := func_SS func_FF shift_SS shift_FF

check-flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

# One sta session for each mode and corner; make -j runs them side by side.
.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/$(call lc,$*)_*
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" FLAT_SDC=$(FLAT_SDC) FLAT_OUT=$(FLAT_DIR) \
	FLAT_SLICE_NETLIST=$(SLICE_FINAL_V) FLAT_TOP_NETLIST=$(TOP_FINAL_V) \
	FLAT_SLICE_PARASITICS=$(SLICE_SPEF_DIR) FLAT_TOP_PARASITICS=$(TOP_SPEF_DIR) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; grep '^flat:' $(FLAT_DIR)/$*.log || tail -n 5 $(FLAT_DIR)/$*.log; exit $$status

lc = $(subst S,s,$(subst F,f,$(1)))

# The core clock at 250 ps in a copy of the constraints
check-flat-timing-bad:
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/doctor.py replace $(FLAT_SDC) $(CHECK_DIR)/bad/longan_rru.sdc \
	  'create_clock -name core_clk -period $$core_period' 'create_clock -name core_clk -period 250'
	if $(MAKE) --no-print-directory flat-timing-func_SS FLAT_SDC=$(CHECK_DIR)/bad/longan_rru.sdc \
	     FLAT_DIR=$(CHECK_DIR)/flat_timing_bad; then \
	  echo "check-flat-timing-bad: flat timing passed a 250 ps clock"; exit 1; \
	else echo "check-flat-timing-bad: flat timing failed on the 250 ps clock, as it must"; fi

# ============================================================================
# Targets that the sign-off command does not judge
# ============================================================================

POWER_DIR    := $(CHECK_DIR)/power

# Macro power in the single-slice run: the bench on the RTL with the macro
# pins dumped, their busiest 1,000 cycles, and sta on the final slice.
check-power-one-slice:
	mkdir -p $(POWER_DIR)
	{ cat rtl/slice/files.f rtl/top/files.f; ls rtl/sram_models/*.sv; echo tests/cases/ICGx1_ASAP7_75t_R.sv; \
	  cat tb/files.f; echo scripts/macro_dump.sv; } > $(POWER_DIR)/files.f
	$(call check_sim_bench,$(POWER_DIR)/files.f,+test=one_slice +vcd=$(POWER_DIR)/one_slice.vcd) \
	  > $(POWER_DIR)/bench.log 2>&1 || { tail -n 5 $(POWER_DIR)/bench.log; exit 1; }
	python3 scripts/macro_activity.py $(POWER_DIR)/one_slice.vcd $(POWER_DIR)/activity.tcl > $(POWER_DIR)/activity.log
	POWER_LIBS="$(check_libs_tt)" POWER_NETLIST=$(SLICE_FINAL_V) POWER_SPEF=$(SLICE_SPEF_DIR)/TT.spef \
	POWER_ACTIVITY=$(POWER_DIR)/activity.tcl POWER_OUT=$(POWER_DIR)/instances.tsv \
	  sta -no_splash -exit scripts/macro_power.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/power.log; exit 1; }
	grep '^power: u_' $(POWER_DIR)/power.log

target_inputs = --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --slice-def $(SLICE_FINAL_DEF) --slice-lef $(SLICE_VIEW_LEF) --top-def $(TOP_FINAL_DEF) \
  --slice-netlist $(SLICE_FINAL_V) --top-netlist $(TOP_FINAL_V) \
  --slice-report $(SIGNOFF_OUT)/rru_slice/report.json --top-report $(SIGNOFF_OUT)/longan_rru/report.json \
  --clocks-dir $(FLAT_DIR) --power-workload $(SIGNOFF_OUT)/rru_slice/power/instances.tsv \
  --power-one-slice $(POWER_DIR)/instances.tsv --sdc constraints/longan_rru.sdc constraints/rru_slice.sdc

# The clock tables come from check-flat-timing, which must run first.
check-targets: check-power-one-slice
	python3 scripts/check_targets.py $(target_inputs)

# Each target once on a faulty copy of its input; every one must fail.
check-targets-bad:
	mkdir -p $(CHECK_DIR)/bad/clocks
	python3 scripts/doctor.py widen-rows $(SLICE_FINAL_DEF) $(CHECK_DIR)/bad/slice.def
	python3 scripts/doctor.py move $(TOP_FINAL_DEF) $(CHECK_DIR)/bad/top.def u_slice1 20
	python3 scripts/doctor.py all-slvt $(SLICE_FINAL_V) $(CHECK_DIR)/bad/slice_slvt.v
	for table in $(FLAT_DIR)/*_clocks.tsv; do \
	  python3 scripts/doctor.py shift-clock $$table $(CHECK_DIR)/bad/clocks/$$(basename $$table) u_slice5 120 || exit 1; \
	done
	python3 scripts/doctor.py scale-power $(SIGNOFF_OUT)/rru_slice/power/instances.tsv \
	  $(CHECK_DIR)/bad/workload.tsv fakeram7_64x256 10
	python3 scripts/doctor.py scale-power $(POWER_DIR)/instances.tsv $(CHECK_DIR)/bad/one_slice.tsv fakeram7_64x256 10
	python3 scripts/doctor.py limit-slew constraints/longan_rru.sdc $(CHECK_DIR)/bad/longan_rru.sdc
	python3 scripts/doctor.py scale-figure $(SIGNOFF_OUT)/rru_slice/report.json $(CHECK_DIR)/bad/slice_report.json \
	  power_mw 1.5
	python3 scripts/doctor.py scale-figure $(SIGNOFF_OUT)/rru_slice/report.json $(CHECK_DIR)/bad/slice_goal.json \
	  power_mw 1.2
	python3 scripts/doctor.py rename-buffers $(SLICE_FINAL_DEF) $(CHECK_DIR)/bad/slice_hold.def rebuffer
	status=0; for run in \
	  "utilization --slice-def $(CHECK_DIR)/bad/slice.def" \
	  "channels --top-def $(CHECK_DIR)/bad/top.def" \
	  "slvt --slice-netlist $(CHECK_DIR)/bad/slice_slvt.v" \
	  "clocks --clocks-dir $(CHECK_DIR)/bad/clocks" \
	  "power_workload --power-workload $(CHECK_DIR)/bad/workload.tsv" \
	  "power_one_slice --power-one-slice $(CHECK_DIR)/bad/one_slice.tsv" \
	  "power_levels --slice-report $(CHECK_DIR)/bad/slice_report.json" \
	  "clock_slew --sdc $(CHECK_DIR)/bad/longan_rru.sdc" \
	  "power_goals --slice-report $(CHECK_DIR)/bad/slice_goal.json" \
	  "hold_area --slice-def $(CHECK_DIR)/bad/slice_hold.def"; do \
	  set -- $$run; \
	  if python3 scripts/check_targets.py $(target_inputs) --only $$run; then \
	    echo "check-targets-bad: $$1 passed a faulty input"; status=1; fi; \
	done; exit $$status

# ============================================================================
# Sign-off of every level
# ============================================================================

checks: equiv-slice check-reset-x check-scan check-flat-timing check-targets check-bumps-top \
        port-tables-check check-spares

# SIGNOFF_RECORD=--record writes each whole run's figures to
# runs/signoff.csv, for the release run whose figures are committed.
SIGNOFF_RECORD ?=
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_RECORD)

# Every level to GDS, the whole sign-off run of the slice and then of the
# top, one at a time under the machine's lock, the project's own checks, and
# then the same for the ECO. Every step runs even after a failure, so that
# one run shows all that is open; the exit status is 1 if any failed.
signoff:
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	@status=0; \
	step() { echo "== $$*"; "$$@" || { echo "== FAILED: $$*"; status=1; }; }; \
	step $(MAKE) --no-print-directory gds-slice views-slice picture-slice; \
	step $(SIGNOFF_RUN) signoff/rru_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rru_slice; \
	step $(MAKE) --no-print-directory signoff-one-slice; \
	step $(MAKE) --no-print-directory gds-top picture-routed-top; \
	step $(MAKE) --no-print-directory check-bumps-top; \
	step $(MAKE) --no-print-directory check-spares; \
	step $(SIGNOFF_RUN) signoff/longan_rru.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/longan_rru; \
	step $(MAKE) --no-print-directory equiv-slice; \
	step $(MAKE) --no-print-directory check-reset-x; \
	step $(MAKE) --no-print-directory check-scan; \
	step $(MAKE) --no-print-directory -j $(FLAT_JOBS) check-flat-timing; \
	step $(MAKE) --no-print-directory check-targets; \
	step $(MAKE) --no-print-directory port-tables-check; \
	step $(MAKE) --no-print-directory signoff-eco; \
	step $(MAKE) --no-print-directory signoff-metal-eco; \
	if [ $$status -ne 0 ]; then echo "signoff: some steps failed"; fi; exit $$status

# ============================================================================
# Supply bumps of the block
# ============================================================================

.PHONY: bumps-top check-bumps-top check-bumps-top-bad

BUMPS_DEF    ?= $(TOP_FINAL_DEF)
BUMPS_CONFIG ?= signoff/longan_rru.toml

bumps-top:
	python3 scripts/bumps.py --def $(BUMPS_DEF) $(BUMPS_CONFIG)

check-bumps-top:
	python3 scripts/bumps.py --def $(BUMPS_DEF) --check $(BUMPS_CONFIG)

# The first VDD strap group taken out of a copy of the configuration
check-bumps-top-bad:
	mkdir -p $(CHECK_DIR)/bad
	sed '/^sources.VDD = \[/{n;d;}' $(BUMPS_CONFIG) > $(CHECK_DIR)/bad/longan_rru.toml
	if $(MAKE) --no-print-directory check-bumps-top BUMPS_CONFIG=$(CHECK_DIR)/bad/longan_rru.toml; then \
	  echo "check-bumps-top-bad: the check passed a list with a strap missing"; exit 1; \
	else echo "check-bumps-top-bad: the check failed on the missing strap, as it must"; fi

# ============================================================================
# Slice power and IR drop at one beat per cycle
# ============================================================================

.PHONY: signoff-one-slice

ONE_SLICE_OUT ?= $(SIGNOFF_OUT)/rru_slice_one_slice

signoff-one-slice:
	signoff run signoff/rru_slice_one_slice.toml --only power,ir -j $(CHECK_THREADS) --out $(ONE_SLICE_OUT)

# ============================================================================
# Sign-off of the ECO
# ============================================================================

.PHONY: signoff-eco

# The patched tree and its synthesis, the ECO on the frozen routed slice and
# its proof against the patched RTL, then each ECO level's whole sign-off
# run and flat timing on the ECO's parasitics. Steps run on after a failure.
signoff-eco:
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	@status=0; \
	step() { echo "== $$*"; "$$@" || { echo "== FAILED: $$*"; status=1; }; }; \
	step $(MAKE) --no-print-directory eco-tree eco-synth-slice; \
	step $(MAKE) --no-print-directory eco-layout-slice; \
	step $(MAKE) --no-print-directory eco-equiv-slice; \
	step $(SIGNOFF_RUN) signoff/rru_slice_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rru_slice_eco; \
	step $(MAKE) --no-print-directory eco-gds-top; \
	step $(MAKE) --no-print-directory check-eco-top-def; \
	step $(SIGNOFF_RUN) signoff/longan_rru_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/longan_rru_eco; \
	step $(MAKE) --no-print-directory eco-flat-timing ECO_SIGNOFF=$(SIGNOFF_OUT)/rru_slice_eco \
	  ECO_TOP_SIGNOFF=$(SIGNOFF_OUT)/longan_rru_eco; \
	if [ $$status -ne 0 ]; then echo "signoff-eco: some steps failed"; fi; exit $$status

# The block's ECO found nothing to repair on the ECO slice's views, so its
# DEF must be the frozen block's routed DEF: this equality stands for pins,
# pin order, outline and placement at this level, which the sign-off
# command's frozen table (started from the netlist) does not compare.
.PHONY: check-eco-top-def check-eco-top-def-bad

ECO_TOP_DEF ?= build/eco/longan_rru/8_eco.def

check-eco-top-def:
	python3 scripts/same_def.py $(TOP_FINAL_DEF) $(ECO_TOP_DEF)

# One pin of a copy moved by four tracks
check-eco-top-def-bad:
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/doctor.py move-pin $(ECO_TOP_DEF) $(CHECK_DIR)/bad/top_eco_pin.def core_rst_n 0.864
	if $(MAKE) --no-print-directory check-eco-top-def ECO_TOP_DEF=$(CHECK_DIR)/bad/top_eco_pin.def; then \
	  echo "check-eco-top-def-bad: the check passed a DEF with a pin moved"; exit 1; \
	else echo "check-eco-top-def-bad: the check failed on the moved pin, as it must"; fi

# ============================================================================
# Stream table mutants proved unobservable at the slice's ports
# ============================================================================

.PHONY: proof-stream-table

PROOF_DIR ?= $(CHECK_DIR)/proofs

# Each mutant's stream table runs beside the slice's own from one state; the
# pair task holds a fault that the bench catches and must fail. m109 rests on
# the list invariants, whose induction is split into one task for each term
# and stream.
LINK_TERMS := loaded pending head tail next after stale member owner pred nothead notnext
LINK_TASKS := $(foreach term,$(LINK_TERMS),$(addprefix $(term),0 1 2 3))

proof-stream-table:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	python3 proofs/mutate_stream_table.py . $(abspath $(PROOF_DIR))
	sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@WORK@|$(abspath $(PROOF_DIR))|' proofs/stream_table_mutants.sby \
	  > $(PROOF_DIR)/stream_table_mutants.sby
	cd $(PROOF_DIR) && sby -j 4 -f stream_table_mutants.sby m98 m103 t2 t25 t92 t24 reach
	cd $(PROOF_DIR) && sby -j 4 -f stream_table_mutants.sby m109 $(LINK_TASKS)
	cd $(PROOF_DIR) && ! sby -f stream_table_mutants.sby pair

# ============================================================================
# Sector credit bound of each slice's queue
# ============================================================================

.PHONY: proof-credit-loop

CREDIT_PROOF_DIR ?= $(CHECK_DIR)/credit_loop

# One task for each slice must pass, and bound7, nocolumn and pulse must end
# in a counterexample. The queue's concurrent assertions are taken out of its
# copy because the formal front end does not read $onehot0.
CREDIT_SLICES := s0 s1 s2 s3 s4 s5 s6 s7
CREDIT_FAULTS := bound7 nocolumn pulse

proof-credit-loop:
	rm -rf $(CREDIT_PROOF_DIR) && mkdir -p $(CREDIT_PROOF_DIR)
	grep -v '^ *assert property' rtl/slice/sector_queue.sv > $(CREDIT_PROOF_DIR)/sector_queue.sv
	sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@WORK@|$(abspath $(CREDIT_PROOF_DIR))|' proofs/credit_loop.sby \
	  > $(CREDIT_PROOF_DIR)/credit_loop.sby
	cd $(CREDIT_PROOF_DIR) && { sby -j 4 -f credit_loop.sby $(CREDIT_SLICES) $(CREDIT_FAULTS) || true; }
	cd $(CREDIT_PROOF_DIR) && status=0; \
	  for task in $(CREDIT_SLICES); do \
	    grep -q '^PASS' credit_loop_$$task/status || { echo "proof-credit-loop: $$task did not pass"; status=1; }; \
	  done; \
	  for task in $(CREDIT_FAULTS); do \
	    grep -q '^FAIL' credit_loop_$$task/status || { echo "proof-credit-loop: $$task found no counterexample"; status=1; }; \
	  done; exit $$status

# ============================================================================
# Sector queue age pairs proved unobservable at the queue's outputs
# ============================================================================

.PHONY: proof-queue-pairs

QUEUE_PROOF_DIR ?= $(CHECK_DIR)/queue_pairs

# Each mutated queue runs beside the queue's own from a reset edge. The 24
# pairs must pass. p12 drops a term that the bench catches, and held05 and
# own06 run under weaker credit bounds; each of these must end in a
# counterexample. The status of each task is read because sby's exit code
# mixes the tasks, and an undecided task fails the target. The credit bound
# that the pairs assume is proved first.
QUEUE_PAIRS  := p05 p06 p07 p10 p16 p17 p20 p21 p27 p30 p31 p32 \
                p41 p42 p43 p52 p53 p54 p63 p64 p65 p74 p75 p76
QUEUE_FAULTS := p12 held05 own06

proof-queue-pairs: proof-credit-loop
	rm -rf $(QUEUE_PROOF_DIR) && mkdir -p $(QUEUE_PROOF_DIR)
	python3 proofs/mutate_sector_queue.py . $(abspath $(QUEUE_PROOF_DIR))
	sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@WORK@|$(abspath $(QUEUE_PROOF_DIR))|' proofs/sector_queue_pairs.sby \
	  > $(QUEUE_PROOF_DIR)/sector_queue_pairs.sby
	cd $(QUEUE_PROOF_DIR) && { sby -j 4 -f sector_queue_pairs.sby $(QUEUE_PAIRS) $(QUEUE_FAULTS) || true; }
	cd $(QUEUE_PROOF_DIR) && status=0; \
	  for task in $(QUEUE_PAIRS); do \
	    grep -q '^PASS' sector_queue_pairs_$$task/status || { echo "proof-queue-pairs: $$task did not pass"; status=1; }; \
	  done; \
	  for task in $(QUEUE_FAULTS); do \
	    grep -q '^FAIL' sector_queue_pairs_$$task/status || { echo "proof-queue-pairs: $$task found no counterexample"; status=1; }; \
	  done; exit $$status

# ============================================================================
# Line state group enables against release 1.2
# ============================================================================

.PHONY: proof-line-state

LINE_PROOF_DIR ?= $(CHECK_DIR)/line_state
LINE_STATE_BASE := de3f060

# With no sector of an earlier use, the line state must equal release 1.2's
# cycle by cycle, and a copy whose group enables miss the free term must fail
# the same proof. The marks of such sectors are tied low in both copies.
proof-line-state:
	rm -rf $(LINE_PROOF_DIR) && mkdir -p $(LINE_PROOF_DIR)
	git show $(LINE_STATE_BASE):rtl/slice/line_state.sv \
	  | sed -e 's/^module line_state /module line_state_before /' > $(LINE_PROOF_DIR)/line_state_before.sv
	sed -e '/^  input  logic \[1:0\] *sector_stale,$$/d' \
	  -e "s/^  logic \[127:0\]      allocated;$$/  logic [1:0]        sector_stale = 2'b00;\n&/" \
	  rtl/slice/line_state.sv > $(LINE_PROOF_DIR)/line_state.sv
	grep -c "sector_stale = 2'b00" $(LINE_PROOF_DIR)/line_state.sv
	grep -v '|| (free_valid && free_line' $(LINE_PROOF_DIR)/line_state.sv > $(LINE_PROOF_DIR)/line_state_nofree.sv
	! cmp -s $(LINE_PROOF_DIR)/line_state.sv $(LINE_PROOF_DIR)/line_state_nofree.sv
	sed -e 's|@BEFORE@|line_state_before.sv|' -e 's|@AFTER@|line_state.sv|' \
	  proofs/line_state_hold.ys > $(LINE_PROOF_DIR)/hold.ys
	sed -e 's|@BEFORE@|line_state_before.sv|' -e 's|@AFTER@|line_state_nofree.sv|' \
	  proofs/line_state_hold.ys > $(LINE_PROOF_DIR)/nofree.ys
	cd $(LINE_PROOF_DIR) && yosys -q -l hold.log hold.ys > /dev/null && grep -h "Equivalence successfully proven" hold.log
	cd $(LINE_PROOF_DIR) && if yosys -q -l nofree.log nofree.ys > /dev/null 2>&1; then \
	  echo "proof-line-state: the proof passed the enables without the free term"; exit 1; \
	else echo "proof-line-state: the proof failed on the enables without the free term, as it must"; fi

# ============================================================================
# Allocation address unread while take_valid is low
# ============================================================================

.PHONY: proof-take-address

TAKE_PROOF_DIR ?= $(CHECK_DIR)/take_address

# The slice must give the same outputs when its units read a free address in
# every cycle without take_valid, and a copy whose units read it in every
# cycle must fail the same proof on its unproven pairs.
proof-take-address:
	rm -rf $(TAKE_PROOF_DIR) && mkdir -p $(TAKE_PROOF_DIR)
	python3 proofs/free_take_address.py . $(abspath $(TAKE_PROOF_DIR))
	for copy in free always; do \
	  sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@WORK@|$(abspath $(TAKE_PROOF_DIR))|g' -e "s|@FREE@|rru_slice_$$copy|g" \
	    proofs/take_address.ys > $(TAKE_PROOF_DIR)/$$copy.ys || exit 1; \
	done
	cd $(TAKE_PROOF_DIR) && yosys -q -l free.log free.ys > /dev/null && grep -h "Equivalence successfully proven" free.log
	cd $(TAKE_PROOF_DIR) && if yosys -q -l always.log always.ys > /dev/null 2>&1; then \
	  echo "proof-take-address: the proof passed the copy that reads the free address in every cycle"; exit 1; \
	elif grep -q "unproven \$$equiv cells in 'equiv_status -assert'" always.log; then \
	  echo "proof-take-address: the proof failed on the copy that reads the free address in every cycle, as it must"; \
	else tail -n 3 always.log; exit 1; fi

# ============================================================================
# Metal-only ECO of the register port
# ============================================================================

.PHONY: signoff-metal-eco metal-equiv metal-equiv-bad metal-equiv-frozen check-reset-x-metal check-reset-x-metal-bad \
        check-scan-metal metal-flat-timing

METAL_SIGNOFF   ?= $(SIGNOFF_OUT)/longan_rru_metal_eco
METAL_TOP_V     ?= $(METAL_SIGNOFF)/layout/final.v
METAL_SLICE_V   ?= $(SIGNOFF_OUT)/rru_slice_eco/layout/final.v
METAL_CHECK_DIR := $(CHECK_DIR)/metal
METAL_REAL_DIR   = $(shell readlink -f build)/checks/metal

# The patched tree, the spare-only synthesis and its plan, the change wired
# on the block's routed database, its whole sign-off run and the project's
# own checks of it. Steps run on after a failure.
signoff-metal-eco:
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	@status=0; \
	step() { echo "== $$*"; "$$@" || { echo "== FAILED: $$*"; status=1; }; }; \
	step $(MAKE) --no-print-directory metal-eco-tree metal-eco-synth metal-eco-plan; \
	step $(MAKE) --no-print-directory metal-eco metal-eco-gds; \
	step $(SIGNOFF_RUN) signoff/longan_rru_metal_eco.toml -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF); \
	step $(MAKE) --no-print-directory metal-equiv; \
	step $(MAKE) --no-print-directory check-reset-x-metal; \
	step $(MAKE) --no-print-directory check-scan-metal; \
	step $(MAKE) --no-print-directory metal-flat-timing; \
	if [ $$status -ne 0 ]; then echo "signoff-metal-eco: some steps failed"; fi; exit $$status

# Equivalence of the block's ECO netlist with the patched RTL, the slices
# compared at their pins. The bank map ECO's block netlist must fail it.
# $(1): folder under the metal checks, $(2): netlist
define metal_equiv_run
	@test -f $(METAL_ECO_DIR)/synth_files.f || { echo "$(METAL_ECO_DIR)/synth_files.f is missing: make metal-eco-synth"; exit 1; }
	rm -rf $(METAL_CHECK_DIR)/$(1)
	mkdir -p $(METAL_CHECK_DIR)/$(1)/in
	$(call equiv_top_reference,$(METAL_ECO_DIR)/synth_files.f,$(METAL_CHECK_DIR)/$(1)/in/reference.v) \
	  > $(METAL_CHECK_DIR)/$(1)/reference.log 2>&1 || { tail -5 $(METAL_CHECK_DIR)/$(1)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(2) $(METAL_CHECK_DIR)/$(1)/in/netlist.v scan_out
	( $(call equiv_top_prove,$(METAL_REAL_DIR)/$(1),$(CHECK_THREADS)) ) > $(METAL_CHECK_DIR)/$(1)/proof.log 2>&1; \
	  status=$$?; tail -n 1 $(METAL_CHECK_DIR)/$(1)/proof.log; echo "$(1): exit $$status"; exit $$status
endef

metal-equiv:
	$(call metal_equiv_run,equiv,$(METAL_OUT)/9_metal.v)

metal-equiv-bad:
	if $(MAKE) --no-print-directory metal-equiv-frozen; then \
	  echo "metal-equiv-bad: the block without the change passed the patched RTL"; exit 1; \
	else echo "metal-equiv-bad: the block without the change failed the patched RTL, as it must"; fi

metal-equiv-frozen:
	$(call metal_equiv_run,frozen,$(ECO_TOP_OUT)/8_eco.v)

# Control outputs known after each reset, on the netlists of both levels
check-reset-x-metal:
	mkdir -p $(METAL_CHECK_DIR)/reset_x
	for netlist in $(METAL_TOP_V) $(METAL_SLICE_V); do \
	  test -f $$netlist || { echo "reset: $$netlist is missing"; exit 1; }; done
	python3 scripts/liberty_models.py $(METAL_CHECK_DIR)/reset_x/cells.v $(check_std_libs) \
	  --netlist $(METAL_TOP_V) $(METAL_SLICE_V)
	{ echo $(METAL_CHECK_DIR)/reset_x/cells.v; ls rtl/sram_models/*.sv; \
	  printf '%s\n' $(METAL_TOP_V) $(METAL_SLICE_V); echo scripts/reset_x_tb.sv; } > $(METAL_CHECK_DIR)/reset_x/files.f
	status=0; for start in $(RESET_STARTS); do \
	  $(call check_sim_netlist,reset_x_tb,$(METAL_CHECK_DIR)/reset_x/files.f,+start=$$start) \
	    > $(METAL_CHECK_DIR)/reset_x/$$start.log 2>&1 || status=1; \
	  grep 'reset_x:' $(METAL_CHECK_DIR)/reset_x/$$start.log | tail -n 1; \
	done; exit $$status

# The spare flop of error_first fed from its own output in a copy of the
# block's netlist, so that no reset reaches ahb_hresp
check-reset-x-metal-bad:
	mkdir -p $(METAL_CHECK_DIR)/bad
	python3 scripts/doctor.py loop-flop $(METAL_TOP_V) $(METAL_CHECK_DIR)/bad/top.v \
	  $$(awk '$$4 ~ /error_first/ {print $$2}' $(METAL_WORK)/metal_record.txt)
	if $(MAKE) --no-print-directory check-reset-x-metal METAL_TOP_V=$(METAL_CHECK_DIR)/bad/top.v \
	     METAL_CHECK_DIR=$(METAL_CHECK_DIR)/bad RESET_STARTS=together; then \
	  echo "check-reset-x-metal-bad: the check passed a block whose error flop has no reset"; exit 1; \
	else echo "check-reset-x-metal-bad: the check failed on the flop without reset, as it must"; fi

check-scan-metal:
	$(call scan_run,metal/scan,longan_rru,$(METAL_TOP_V) $(METAL_SLICE_V))

# Flat timing on the parasitics of the ECO slice's and the metal ECO's runs
metal-flat-timing:
	@for file in $(SIGNOFF_OUT)/rru_slice_eco/layout/final.v $(SIGNOFF_OUT)/rru_slice_eco/parasitics/SS.spef \
	    $(SIGNOFF_OUT)/rru_slice_eco/parasitics/FF.spef $(METAL_TOP_V) $(METAL_SIGNOFF)/parasitics/SS.spef \
	    $(METAL_SIGNOFF)/parasitics/FF.spef; do \
	  test -s $$file || { echo "metal-flat-timing: no $$file: run the sign-off of both ECO levels first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) -k check-flat-timing FLAT_DIR=$(METAL_CHECK_DIR)/flat_timing \
	  SLICE_FINAL_V=$(METAL_SLICE_V) TOP_FINAL_V=$(METAL_TOP_V) \
	  SLICE_SPEF_DIR=$(SIGNOFF_OUT)/rru_slice_eco/parasitics TOP_SPEF_DIR=$(METAL_SIGNOFF)/parasitics
