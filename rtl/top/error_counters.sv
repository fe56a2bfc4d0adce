// ============================================================================
// error_counters.sv  seven saturating error counters
// ============================================================================

module error_counters (
  input  logic                  clk,
  input  logic                  rst_n,

  // Events
  input  logic                  type_event,
  input  logic                  nocredit_event,
  input  logic [7:0][4:0][1:0]  slice_errors,

  // Register access
  input  logic [6:0]            clear,
  output logic [6:0][31:0]      count
);

  // --------------------------------------------------------------------------
  // Event sums
  // --------------------------------------------------------------------------

  logic [6:0][4:0] cycle_sum;
  logic [6:0][4:0] event_sum;

  // Counters 0 and 1 are the strip's own events, 2 to 6 the slice error
  // counts in their port order.
  always_comb begin
    cycle_sum[0] = {4'd0, type_event};
    cycle_sum[1] = {4'd0, nocredit_event};
    for (int k = 0; k < 5; k++) begin
      cycle_sum[k + 2] = 5'd0;
      for (int s = 0; s < 8; s++) begin
        cycle_sum[k + 2] = cycle_sum[k + 2] + {3'd0, slice_errors[s][k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_sum <= '0;
    end else begin
      event_sum <= cycle_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [6:0][32:0] count_total;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      count_total[k] = {1'b0, count[k]} + {28'd0, event_sum[k]};
    end
  end

  // A clear restarts the count from the events of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        if (clear[k]) begin
          count[k] <= {27'd0, event_sum[k]};
        end else if (count_total[k][32]) begin
          count[k] <= 32'hffff_ffff;
        end else begin
          count[k] <= count_total[k][31:0];
        end
      end
    end
  end

endmodule
