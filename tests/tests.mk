# ============================================================================
# tests.mk  testbenches of the project beside the locked one
# ============================================================================

TEST_DIR := build/tests

.PHONY: test-slice-lines test-slice-lines-bad slice-lines-faulty

# ----------------------------------------------------------------------------
# Slice at 64 lines
# ----------------------------------------------------------------------------

# The locked testbench builds every slice at 128 lines, where no line number
# lies outside the slice. This bench drives one slice of 64 lines at its own
# ports, in and out of range.
# $(1): folder, $(2): slice file list
define slice_lines_run
	mkdir -p $(TEST_DIR)/$(1)
	rm -f $(TEST_DIR)/$(1)/bench.log
	{ cat $(2); ls rtl/sram_models/*.sv; echo tests/cases/ICGx1_ASAP7_75t_R.sv; \
	  echo tests/slice_lines_tb.sv; } > $(TEST_DIR)/$(1)/files.f
	$(call check_sim_test,slice_lines_tb,$(TEST_DIR)/$(1)/files.f,) > $(TEST_DIR)/$(1)/bench.log 2>&1 \
	  || { grep 'slice_lines:' $(TEST_DIR)/$(1)/bench.log; tail -n 5 $(TEST_DIR)/$(1)/bench.log; exit 1; }
	grep 'slice_lines: PASS' $(TEST_DIR)/$(1)/bench.log
endef

test-slice-lines:
	$(call slice_lines_run,slice_lines,rtl/slice/files.f)

# Lines at or above LINES read as allocated in a copy of line_state, so their
# sectors are taken. The bench must run and fail on its count of unallocated
# sectors, not on the build.
test-slice-lines-bad:
	mkdir -p $(TEST_DIR)/bad
	python3 scripts/doctor.py replace rtl/slice/line_state.sv $(TEST_DIR)/bad/line_state.sv \
	  "assign allocated[l] = 1'b0;" "assign allocated[l] = 1'b1;"
	sed 's|^rtl/slice/line_state.sv|$(TEST_DIR)/bad/line_state.sv|' rtl/slice/files.f > $(TEST_DIR)/bad/slice_files.f
	grep -q '^$(TEST_DIR)/bad/line_state.sv' $(TEST_DIR)/bad/slice_files.f
	if $(MAKE) --no-print-directory slice-lines-faulty; then \
	  echo "test-slice-lines-bad: the bench passed a slice whose absent lines read as allocated"; exit 1; fi
	grep -q 'slice_lines: FAIL .*err_unalloc' $(TEST_DIR)/slice_lines_bad/bench.log \
	  || { echo "test-slice-lines-bad: the faulty run ended without a failed unallocated count"; exit 1; }
	echo "test-slice-lines-bad: the bench failed on the faulty line state, as it must"

slice-lines-faulty:
	$(call slice_lines_run,slice_lines_bad,$(TEST_DIR)/bad/slice_files.f)
