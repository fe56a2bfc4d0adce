# ============================================================================
# line_state_hold.ys  line state group enables against release 1.2
# ============================================================================

# A template: the make target fills in @BEFORE@, the line state of release
# 1.2 renamed line_state_before, and @AFTER@, the line state under proof.
# Outputs and registers are matched by name, and the induction shows that
# from equal states both give equal outputs and equal next states in every
# cycle.

read_slang --ignore-assertions --ignore-initial @BEFORE@ @AFTER@
proc
memory -nomap
memory_map
opt_clean
opt -fast

# Matched pairs and their proof
equiv_make line_state_before line_state equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
