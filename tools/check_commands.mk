# ============================================================================
# check_commands.mk  gatesyn, eqcheck and poppy runs of the project checks
# ============================================================================

# ----------------------------------------------------------------------------
# Equivalence of the placed slice
# ----------------------------------------------------------------------------

EQUIV_JOB      = tools/equiv_slice.yaml
check_empty   :=
check_space   := $(check_empty) $(check_empty)
check_comma   := ,

# Reference of the slice RTL, flat and unoptimised. The RTL ties scan_out
# low and the layout stitches it, so the port is left out of the proof.
# $(1): file list, $(2): reference file
equiv_slice_reference = $(SYNTH) ref --top rru_slice -G LINES=$(SLICE_LINES) \
  $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out --findings $(2).findings -o $(2) \
  $(shell sed -e 's|//.*||' -e 's|\#.*||' $(1) | grep -v '^[-+]')

# Proof in folder $(1), which holds in/reference.v and in/netlist.v, on $(2)
# threads. eqcheck refuses a path through a symbolic link, so $(1) must be
# the real path. Exit 0 alone is a pass: 2 is no answer.
equiv_slice_prove = sed -e 's|@LIBERTY@|$(subst $(check_space),$(check_comma) ,$(strip $(LIBS_SS)))|' \
  -e 's|@THREADS@|$(2)|' $(EQUIV_JOB) > $(1)/job.yaml && cd $(1) && $(EQUIV) --config job.yaml

# Reference of the block RTL with the slices as black boxes, and its proof,
# as for the slice. $(1): file list, $(2): reference file
EQUIV_TOP_JOB = tools/equiv_top.yaml

equiv_top_reference = $(SYNTH) ref --top longan_rru --blackbox rru_slice \
  $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out --findings $(2).findings -o $(2) \
  $(shell sed -e 's|//.*||' -e 's|\#.*||' $(1) | grep -v '^[-+]')

equiv_top_prove = sed -e 's|@LIBERTY@|$(subst $(check_space),$(check_comma) ,$(strip $(LIBS_SS)))|' \
  -e 's|@THREADS@|$(2)|' $(EQUIV_TOP_JOB) > $(1)/job.yaml && cd $(1) && $(EQUIV) --config job.yaml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state run of top $(1) from file list $(2), with plusargs $(3). poppy
# exits 1 on $error. The RTL's own assertions are left out of the RTL runs:
# from the unknown start they fire on an unknown reset before it has reached
# them, which is not what these runs check.
check_sim_rtl     = $(SIM) --top $(1) -f $(2) --timescale 1ns/1ps --no-assert $(3)
check_sim_netlist = $(SIM) --top $(1) -f $(2) --timescale 1ns/1ps $(3)

# A bench of the project's own on the RTL, with the RTL's assertions on.
# $(1): top, $(2): file list, $(3): plusargs
check_sim_test    = $(SIM) --top $(1) -f $(2) --timescale 1ns/1ps $(3)

# The bench with the macro waveform module beside it as a second top
check_sim_bench   = $(SIM) --top longan_rru_tb --top macro_dump -f $(1) --timescale 1ns/1ps --no-assert $(2)
