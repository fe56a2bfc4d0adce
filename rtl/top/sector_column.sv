// ============================================================================
// sector_column.sv  strip registers under one column of two slices
// ============================================================================

module sector_column (
  input  logic               clk,
  input  logic               rst_n,

  // From the west end of the strip
  input  logic [1:0]         north_sector_valid,
  input  logic [1:0]         south_sector_valid,
  input  logic [531:0]       sector_bus,
  input  logic [1:0]         sector_stale,
  input  logic               north_alloc,
  input  logic               south_alloc,
  input  logic [6:0]         alloc_line,
  input  logic [1:0]         alloc_stream,
  input  logic [1:0]         alloc_crit,
  input  logic [51:0]        alloc_addr,
  input  logic               crit_first,

  // To both slices of the column
  output logic               slice_rst_n,
  output logic [1:0]         north_in_valid,
  output logic [1:0]         south_in_valid,
  output logic [1:0][6:0]    in_line,
  output logic [1:0]         in_half,
  output logic [1:0][1:0]    in_status,
  output logic [1:0][255:0]  in_data,
  output logic [1:0]         in_stale,
  output logic               north_alloc_valid,
  output logic               south_alloc_valid,
  output logic [6:0]         slice_alloc_line,
  output logic [1:0]         slice_alloc_stream,
  output logic [1:0]         slice_alloc_crit,
  output logic [51:0]        slice_alloc_addr,
  output logic               slice_crit_first,

  // From both slices
  input  logic [1:0]         north_in_credit,
  input  logic [1:0]         south_in_credit,
  input  logic [4:0][1:0]    north_errors,
  input  logic [4:0][1:0]    south_errors,
  input  logic               north_ret_valid,
  input  logic               north_ret_ready,
  input  logic               north_ret_last,
  input  logic [6:0]         north_ret_line,
  input  logic               south_ret_valid,
  input  logic               south_ret_ready,
  input  logic               south_ret_last,
  input  logic [6:0]         south_ret_line,

  // Back along the strip
  output logic [1:0]         north_credit,
  output logic [1:0]         south_credit,
  output logic [4:0][1:0]    north_error_count,
  output logic [4:0][1:0]    south_error_count,
  output logic               north_last_taken,
  output logic [6:0]         north_last_taken_line,
  output logic               south_last_taken,
  output logic [6:0]         south_last_taken_line
);

  // --------------------------------------------------------------------------
  // Column reset and control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rst_n      <= 1'b0;
      slice_crit_first <= 1'b1;
    end else begin
      slice_rst_n      <= 1'b1;
      slice_crit_first <= crit_first;
    end
  end

  // --------------------------------------------------------------------------
  // Last beats taken
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_last_taken <= 1'b0;
      south_last_taken <= 1'b0;
    end else begin
      north_last_taken <= north_ret_valid & north_ret_ready & north_ret_last;
      south_last_taken <= south_ret_valid & south_ret_ready & south_ret_last;
    end
  end

  always_ff @(posedge clk) begin
    if (north_ret_valid & north_ret_ready & north_ret_last) begin
      north_last_taken_line <= north_ret_line;
    end
    if (south_ret_valid & south_ret_ready & south_ret_last) begin
      south_last_taken_line <= south_ret_line;
    end
  end

  // --------------------------------------------------------------------------
  // T4 sector register
  // --------------------------------------------------------------------------

  logic [531:0] column_bus;
  logic [1:0]   sector_taken;

  // A sector in T3 whose line's last beat was taken at the last edge is
  // marked as one of the earlier use.
  for (genvar k = 0; k < 2; k++) begin : g_taken
    assign sector_taken[k] = (north_sector_valid[k] && north_last_taken
                              && north_last_taken_line == sector_bus[266 * k +: 7])
                           | (south_sector_valid[k] && south_last_taken
                              && south_last_taken_line == sector_bus[266 * k +: 7]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_in_valid <= 2'b00;
      south_in_valid <= 2'b00;
    end else begin
      north_in_valid <= north_sector_valid;
      south_in_valid <= south_sector_valid;
    end
  end

  // Loaded only for flits to this column, which keeps the other three quiet
  always_ff @(posedge clk) begin
    if (north_sector_valid != 2'b00 || south_sector_valid != 2'b00) begin
      column_bus <= sector_bus;
      in_stale   <= sector_stale | sector_taken;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      in_line[k]   = column_bus[266 * k +: 7];
      in_half[k]   = column_bus[266 * k + 7];
      in_status[k] = column_bus[266 * k + 8 +: 2];
      in_data[k]   = column_bus[266 * k + 10 +: 256];
    end
  end

  // --------------------------------------------------------------------------
  // Allocation register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_alloc_valid <= 1'b0;
      south_alloc_valid <= 1'b0;
    end else begin
      north_alloc_valid <= north_alloc;
      south_alloc_valid <= south_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (north_alloc || south_alloc) begin
      slice_alloc_line   <= alloc_line;
      slice_alloc_stream <= alloc_stream;
      slice_alloc_crit   <= alloc_crit;
      slice_alloc_addr   <= alloc_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_credit      <= 2'b00;
      south_credit      <= 2'b00;
      north_error_count <= '0;
      south_error_count <= '0;
    end else begin
      north_credit      <= north_in_credit;
      south_credit      <= south_in_credit;
      north_error_count <= north_errors;
      south_error_count <= south_errors;
    end
  end

endmodule
