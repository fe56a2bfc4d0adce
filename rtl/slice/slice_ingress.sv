// ============================================================================
// slice_ingress.sv  input registers for sectors and allocations
// ============================================================================

module slice_ingress (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            in_valid,
  input  logic [1:0][6:0]       in_line,
  input  logic [1:0]            in_half,
  input  logic [1:0][1:0]       in_status,
  input  logic [1:0][255:0]     in_data,
  input  logic [1:0]            in_stale,

  input  logic                  alloc_valid,
  input  logic [6:0]            alloc_line,
  input  logic [1:0]            alloc_stream,
  input  logic [1:0]            alloc_crit,
  input  logic [51:0]           alloc_addr,

  input  logic                  cfg_crit_first,

  output logic [1:0]            sector_valid,
  output logic [1:0][6:0]       sector_line,
  output logic [1:0]            sector_half,
  output logic [1:0][1:0]       sector_status,
  output logic [1:0][255:0]     sector_data,
  output logic [1:0]            sector_stale,

  output logic                  take_valid,
  output logic [6:0]            take_line,
  output logic [1:0]            take_stream,
  output logic [1:0]            take_crit,
  output logic [51:0]           take_addr,

  output logic                  crit_first
);

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= '0;
      take_valid   <= 1'b0;
    end else begin
      sector_valid <= in_valid;
      take_valid   <= alloc_valid;
    end
  end

  // Sector and allocation fields
  always_ff @(posedge clk) begin
    sector_line   <= in_line;
    sector_half   <= in_half;
    sector_status <= in_status;
    sector_stale  <= in_stale;
    take_line     <= alloc_line;
    take_stream   <= alloc_stream;
    take_crit     <= alloc_crit;
  end

  // Sector data and address, held while idle
  // The narrow fields above load every cycle because they lie in the bank
  // map ECO's cone. Only these wide ones take an enable, so that synthesis
  // gates their clock.
  for (genvar slot = 0; slot < 2; slot++) begin : g_data
    always_ff @(posedge clk) begin
      if (in_valid[slot]) begin
        sector_data[slot] <= in_data[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      take_addr <= alloc_addr;
    end
  end

  // Control bit, quasi-static
  always_ff @(posedge clk) begin
    crit_first <= cfg_crit_first;
  end

endmodule
