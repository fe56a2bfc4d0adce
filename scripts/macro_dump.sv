// ============================================================================
// macro_dump.sv  waveform of every SRAM macro's pins in the bench
// ============================================================================

module macro_dump;

  `define DUMP_SLICE(index) \
    $dumpvars(1, longan_rru_tb.dut.u_slice``index.u_bank0.u_ram); \
    $dumpvars(1, longan_rru_tb.dut.u_slice``index.u_bank1.u_ram); \
    $dumpvars(1, longan_rru_tb.dut.u_slice``index.u_bank2.u_ram); \
    $dumpvars(1, longan_rru_tb.dut.u_slice``index.u_bank3.u_ram); \
    $dumpvars(1, longan_rru_tb.dut.u_slice``index.u_tag_a.u_ram); \
    $dumpvars(1, longan_rru_tb.dut.u_slice``index.u_tag_b.u_ram);

  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) begin
      $fatal(1, "macro_dump: no +vcd=FILE");
    end
    $dumpfile(file);
    `DUMP_SLICE(0)
    `DUMP_SLICE(1)
    `DUMP_SLICE(2)
    `DUMP_SLICE(3)
    `DUMP_SLICE(4)
    `DUMP_SLICE(5)
    `DUMP_SLICE(6)
    `DUMP_SLICE(7)
  end

endmodule
