// ============================================================================
// slot_decode.sv  issue decision, slice credits and issue register
// ============================================================================

module slot_decode (
  input  logic               clk,
  input  logic               rst_n,

  // Oldest flit held
  input  logic               head_valid,
  input  logic [7:0]         head_hit0,
  input  logic [7:0]         head_hit1,
  input  logic               head_unknown,
  input  logic [531:0]       head_bus,
  input  logic [1:0]         head_stale,
  output logic               issue,

  // Sector credits returned by the slices
  input  logic [7:0][1:0]    returned_credit,

  // T3 issue register
  output logic [7:0][1:0]    sector_valid,
  output logic [531:0]       sector_bus,
  output logic [1:0]         sector_stale,
  output logic               type_event
);

  localparam logic [3:0] QUEUE_DEPTH = 4'd8;

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------

  logic [7:0][3:0] sector_credit;
  logic [7:0][3:0] credit_kept;
  logic [7:0][1:0] sector_need;
  logic [7:0]      slice_blocked;

  // Credits returned in this cycle count at once, which keeps the loop from
  // issue to returned credit at six cycles.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_kept[s]   = sector_credit[s] + {2'b00, returned_credit[s]};
      sector_need[s]   = {1'b0, head_hit0[s]} + {1'b0, head_hit1[s]};
      slice_blocked[s] = credit_kept[s] < {2'b00, sector_need[s]};
    end
  end

  assign issue = head_valid && slice_blocked == 8'd0;

  // --------------------------------------------------------------------------
  // Slice credit counters
  // --------------------------------------------------------------------------

  logic [7:0][3:0] credit_spent;

  // Both outcomes are formed ahead of the decision, which then only selects.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_spent[s] = credit_kept[s] - {2'b00, sector_need[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_credit <= {8{QUEUE_DEPTH}};
    end else if (issue) begin
      sector_credit <= credit_spent;
    end else begin
      sector_credit <= credit_kept;
    end
  end

  // --------------------------------------------------------------------------
  // T3 issue register
  // --------------------------------------------------------------------------

  // Unknown-type flits have no slice targets, so they leave with no sector
  // valid and are only counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= '0;
      type_event   <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        sector_valid[s] <= issue ? {head_hit1[s], head_hit0[s]} : 2'b00;
      end
      type_event <= issue && head_unknown;
    end
  end

  // The bus register loads every cycle. Its readers only look at it under a
  // sector valid, and the issue signal stays off its 532 bits.
  always_ff @(posedge clk) begin
    sector_bus   <= head_bus;
    sector_stale <= head_stale;
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Checks armed by a full reset
  // Gate-level runs start from a random state, in which the reset
  // synchronizer can give a pulse of one cycle that leaves the column
  // registers as they were. The assertions below wait for a reset held for
  // four cycles. These registers drive no logic.
  logic [2:0] reset_cycles;
  logic       checks_armed;

  initial reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      if (!rst_n) begin
        reset_cycles <= reset_cycles + 3'd1;
      end else begin
        reset_cycles <= 3'd0;
      end
    end
  end

  assign checks_armed = (reset_cycles == 3'd4);

  for (genvar s = 0; s < 8; s++) begin : g_credit_check
    credit_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) credit_kept[s] <= QUEUE_DEPTH);
  end

endmodule
