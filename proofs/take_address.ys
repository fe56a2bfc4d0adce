# ============================================================================
# take_address.ys  slice outputs against a free idle allocation address
# ============================================================================

# A template: the make target fills in @ROOT@ (the checkout), @WORK@ (the
# folder that proofs/free_take_address.py fills) and @FREE@, the slice copy
# whose units read a free address, either rru_slice_free or
# rru_slice_always. The slice itself gets the free port unused, so that
# both copies have the same ports.
#
# Every register, RAM word and port is matched by name, and so are all other
# nets except those that carry the address into the stream table and the
# tag RAMs. The induction shows that from equal states and equal inputs both
# copies give equal outputs and equal next states, so copies that start
# equal never part. Both carry two data bits in place of 256, because the
# induction ran past ten minutes at full width.

read_slang --top rru_slice --top @FREE@ --ignore-assertions --ignore-initial \
  @WORK@/clock_gate.sv @WORK@/data_bank.sv @ROOT@/rtl/common/tag_ram.sv \
  @WORK@/fakeram7_64x256.sv @ROOT@/rtl/sram_models/fakeregfile_128x64.sv \
  @ROOT@/rtl/slice/bank_map.sv @WORK@/slice_ingress.sv @WORK@/sector_queue.sv @WORK@/bank_control.sv \
  @ROOT@/rtl/slice/line_state.sv @ROOT@/rtl/slice/stream_table.sv @ROOT@/rtl/slice/release_pick.sv \
  @WORK@/return_buffer.sv @WORK@/rru_slice.sv @WORK@/@FREE@.sv

# Both copies flat, RAMs as registers
# Flattening removes every module that is not the top, so both copies lose
# the mark first.
proc
setattr -mod -unset top
flatten
memory -nomap
memory_map
opt_clean
opt -fast
add -input free_address 52 rru_slice

# Matched pairs and their proof
# Cells with equal inputs are merged so that the copies share their logic,
# without which the induction does not finish. A backward merge would assume
# that the address nets agree, and -fwd alone still merged registers
# backward, so every cell type is listed as forward only.
equiv_make -blacklist @WORK@/unmatched.txt rru_slice @FREE@ equiv
hierarchy -top equiv
opt_clean
equiv_struct -icells -fwd \
  -fwonly $add -fwonly $sub -fwonly $neg -fwonly $pos -fwonly $and -fwonly $or -fwonly $xor \
  -fwonly $xnor -fwonly $not -fwonly $logic_and -fwonly $logic_or -fwonly $logic_not \
  -fwonly $reduce_and -fwonly $reduce_or -fwonly $reduce_xor -fwonly $reduce_bool \
  -fwonly $eq -fwonly $ne -fwonly $eqx -fwonly $nex -fwonly $lt -fwonly $le -fwonly $gt -fwonly $ge \
  -fwonly $shl -fwonly $shr -fwonly $shiftx -fwonly $mux -fwonly $pmux -fwonly $bmux -fwonly $demux \
  -fwonly $dff -fwonly $dffe -fwonly $sdff -fwonly $sdffe -fwonly $sdffce -fwonly $adff -fwonly $adffe
equiv_induct -seq 2
equiv_status -assert
