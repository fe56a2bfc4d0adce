rtl/common/reset_sync.sv
rtl/common/sync_2ff.sv
rtl/top/flit_ingress.sv
rtl/top/slot_decode.sv
rtl/top/tag_alloc.sv
rtl/top/sector_column.sv
rtl/top/error_counters.sv
rtl/top/ahb_regs.sv
rtl/top/longan_rru.sv
