rtl/common/clock_gate.sv
rtl/common/data_bank.sv
rtl/common/tag_ram.sv
rtl/slice/bank_map.sv
rtl/slice/slice_ingress.sv
rtl/slice/sector_queue.sv
rtl/slice/bank_control.sv
rtl/slice/line_state.sv
rtl/slice/stream_table.sv
rtl/slice/release_pick.sv
rtl/slice/return_buffer.sv
rtl/slice/rru_slice.sv
