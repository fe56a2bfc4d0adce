// ============================================================================
// tag_ram.sv  128x64 tag table copy wrapper
// ============================================================================

module tag_ram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic rclk;
  logic wclk;

  // Gated read and write clocks
  clock_gate u_cg_read (
    .clk     (clk),
    .enable  (read),
    .test_en (test_en),
    .gclk    (rclk)
  );

  clock_gate u_cg_write (
    .clk     (clk),
    .enable  (write),
    .test_en (test_en),
    .gclk    (wclk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (rclk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
