// ============================================================================
// reset_x_tb.sv  control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS   = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real RESET_NS         = 16 * FABRIC_PERIOD_NS;
  localparam int  WATCH_CYCLES     = 64;

  logic                 core_clk   = 1'b0;
  logic                 fab_clk    = 1'b0;
  logic                 core_rst_n = 1'b1;
  logic                 fab_rst_n  = 1'b1;

  logic                 credit_return;
  logic [7:0]           ret_valid;
  logic [7:0][255:0]    ret_data;
  logic [7:0][6:0]      ret_line;
  logic [7:0][1:0]      ret_stream;
  logic [7:0][7:0]      ret_seq;
  logic [7:0][51:0]     ret_addr;
  logic [7:0]           ret_half;
  logic [7:0][1:0]      ret_chunk;
  logic [7:0]           ret_last;
  logic [7:0]           ret_error;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [36:0]          scan_out;

  // The fabric clock is offset so that the two clocks never share an edge.
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  longan_rru dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .flit_valid    (1'b0),
    .flit_data     ('0),
    .credit_return (credit_return),
    .alloc_valid   (1'b0),
    .alloc_tag     ('0),
    .alloc_stream  ('0),
    .alloc_crit    ('0),
    .alloc_addr    ('0),
    .ret_valid     (ret_valid),
    .ret_ready     ('1),
    .ret_data      (ret_data),
    .ret_line      (ret_line),
    .ret_stream    (ret_stream),
    .ret_seq       (ret_seq),
    .ret_addr      (ret_addr),
    .ret_half      (ret_half),
    .ret_chunk     (ret_chunk),
    .ret_last      (ret_last),
    .ret_error     (ret_error),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Watch
  // ==========================================================================

  bit    core_watch;
  bit    fabric_watch;
  int    core_samples;
  int    fabric_samples;
  int    unknowns;
  string phase = "start";

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%s: %s is %b after the reset", phase, name, value);
      end
    end
  endtask

  `define WATCH_SLICE(index) \
    expect_known(`"u_slice``index.in_credit`",     dut.u_slice``index.in_credit); \
    expect_known(`"u_slice``index.err_unalloc`",   dut.u_slice``index.err_unalloc); \
    expect_known(`"u_slice``index.err_duplicate`", dut.u_slice``index.err_duplicate); \
    expect_known(`"u_slice``index.err_busy`",      dut.u_slice``index.err_busy); \
    expect_known(`"u_slice``index.err_poison`",    dut.u_slice``index.err_poison); \
    expect_known(`"u_slice``index.err_status`",    dut.u_slice``index.err_status);

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      expect_known("credit_return", credit_return);
      expect_known("ret_valid", ret_valid);
      `WATCH_SLICE(0)
      `WATCH_SLICE(1)
      `WATCH_SLICE(2)
      `WATCH_SLICE(3)
      `WATCH_SLICE(4)
      `WATCH_SLICE(5)
      `WATCH_SLICE(6)
      `WATCH_SLICE(7)
    end
  end

  always @(negedge fab_clk) begin
    if (fabric_watch) begin
      fabric_samples++;
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each port is held low for the minimum of 32 ns. A domain is watched from
  // the falling edge after its synchronizer releases, two rising edges after
  // the port rises, and is not watched while it is in reset.
  task automatic reset_domains(string name, bit core, bit fabric, real core_extra_ns, real fabric_extra_ns);
    int core_before;
    int fabric_before;
    int unknowns_before;
    phase           = name;
    core_before     = core_samples;
    fabric_before   = fabric_samples;
    unknowns_before = unknowns;
    #0.17;
    if (core) begin
      core_watch = 1'b0;
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_watch = 1'b0;
      fab_rst_n = 1'b0;
    end
    fork
      if (core) begin
        #(RESET_NS + core_extra_ns);
        core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        core_watch = 1'b1;
      end
      if (fabric) begin
        #(RESET_NS + fabric_extra_ns);
        fab_rst_n = 1'b1;
        repeat (2) @(posedge fab_clk);
        fabric_watch = 1'b1;
      end
    join
    repeat (WATCH_CYCLES) @(posedge core_clk);
    $display("reset_x: %s: %0d core and %0d fabric samples, %0d unknown", name,
             core_samples - core_before, fabric_samples - fabric_before, unknowns - unknowns_before);
  endtask

  initial begin
    string start;
    if (!$value$plusargs("start=%s", start)) begin
      start = "together";
    end

    // From the unknown start, then each domain alone
    case (start)
      "together": reset_domains("both from x",           1'b1, 1'b1, 0.0,      0.0);
      "core":     reset_domains("both, core first",      1'b1, 1'b1, 0.0,      RESET_NS);
      "fabric":   reset_domains("both, fabric first",    1'b1, 1'b1, RESET_NS, 0.0);
      default:    $fatal(1, "reset_x: unknown start %s", start);
    endcase
    reset_domains("core alone",   1'b1, 1'b0, 0.0, 0.0);
    reset_domains("fabric alone", 1'b0, 1'b1, 0.0, 0.0);
    reset_domains("both together", 1'b1, 1'b1, 0.0, 0.0);

    if (core_samples == 0 || fabric_samples == 0) begin
      $error("reset_x: nothing was sampled");
    end
    if (unknowns == 0) begin
      $display("reset_x: start %s, %0d core and %0d fabric samples, no control output unknown",
               start, core_samples, fabric_samples);
    end else begin
      $error("reset_x: start %s, %0d unknown control outputs", start, unknowns);
    end
    $finish;
  end

endmodule
