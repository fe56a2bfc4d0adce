// ============================================================================
// data_bank.sv  64x256 single-port sector bank wrapper
// ============================================================================

module data_bank (
  input  logic         clk,
  input  logic         test_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gclk;

  // Gated clock
  // The macro's Liberty charges energy on every clock edge, so the clock
  // only runs in a cycle with an access.
  clock_gate u_cg (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram7_64x256 u_ram (
    .clk     (gclk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
