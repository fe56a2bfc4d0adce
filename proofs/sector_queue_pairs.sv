// ============================================================================
// sector_queue_pairs.sv  sector queue beside a copy ignoring one age pair
// ============================================================================

module sector_queue_pairs #(
  parameter int OLDER   = 0,
  parameter int YOUNGER = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            in_valid,
  input  logic [1:0][6:0]       in_line,
  input  logic [1:0]            in_half,
  input  logic [1:0][1:0]       in_status,
  input  logic [1:0][0:0]       in_data,
  input  logic                  read_valid,
  input  logic [1:0]            read_bank
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Queue and mutant
  // ==========================================================================

  logic [1:0]            leave;
  logic [1:0][6:0]       leave_line;
  logic [1:0]            leave_half;
  logic [1:0][1:0]       leave_status;
  logic [1:0][1:0]       leave_bank;
  logic [1:0][0:0]       leave_data;
  logic [1:0]            credit;

  sector_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_line      (in_line),
    .in_half      (in_half),
    .in_status    (in_status),
    .in_data      (in_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .leave        (leave),
    .leave_line   (leave_line),
    .leave_half   (leave_half),
    .leave_status (leave_status),
    .leave_bank   (leave_bank),
    .leave_data   (leave_data),
    .credit       (credit)
  );

  logic [1:0]            mutant_leave;
  logic [1:0][6:0]       mutant_line;
  logic [1:0]            mutant_half;
  logic [1:0][1:0]       mutant_status;
  logic [1:0][1:0]       mutant_bank;
  logic [1:0][0:0]       mutant_data;
  logic [1:0]            mutant_credit;

  sector_queue_mutant #(
    .OLDER   (OLDER),
    .YOUNGER (YOUNGER)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_line      (in_line),
    .in_half      (in_half),
    .in_status    (in_status),
    .in_data      (in_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .leave        (mutant_leave),
    .leave_line   (mutant_line),
    .leave_half   (mutant_half),
    .leave_status (mutant_status),
    .leave_bank   (mutant_bank),
    .leave_data   (mutant_data),
    .credit       (mutant_credit)
  );

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Sectors and credits go around a loop of eight: the queue's count, its
  // credit register, the column's credit register, the strip's counter and
  // the three registers from issue to in_valid. The count, the arrivals and
  // the credit register therefore never add up to more than eight while the
  // reset is high, which credit_loop.sby proves for every slice from a core
  // reset. A position that the read pointer passes can then take a sector
  // two cycles later at the earliest.
  logic [4:0] occupancy;

`ifdef OWN_BOUND
  assign occupancy = {1'b0, u_queue.count} + {3'b0, u_queue.incoming} - {3'b0, u_queue.advance};
`elsif HELD_BOUND
  assign occupancy = {1'b0, u_queue.count} + {3'b0, u_queue.incoming};
`else
  assign occupancy = {1'b0, u_queue.count} + {3'b0, u_queue.incoming} + {3'b0, credit};
`endif

  // Reset edge first, then the credit bound
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (!first && rst_n) begin
      assume (occupancy <= 5'd8);
    end
  end

  // ==========================================================================
  // Invariants of the queue
  // ==========================================================================

  // Distance of each position from the read pointer in fill order
  logic [DEPTH-1:0][2:0] offset;

  for (genvar p = 0; p < DEPTH; p++) begin : g_offset
    assign offset[p] = p[2:0] - u_queue.read_pointer;
  end

  // Pointers and count
  always_comb begin
    if (!first) begin
      assert (u_queue.count <= 4'd8);
      assert (u_queue.write_pointer == u_queue.read_pointer + u_queue.count[2:0]);
    end
  end

  // Sectors only between the pointers, older in fill order
  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    always_comb begin
      if (!first && u_queue.valid[i]) begin
        assert ({1'b0, offset[i]} < u_queue.count);
      end
    end

    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      if (i != j) begin : g_distinct
        always_comb begin
          if (!first && u_queue.valid[i] && u_queue.valid[j]) begin
            assert (u_queue.older[i][j] == (offset[i] < offset[j]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Copies agree
  // ==========================================================================

  // The registers of a position count only while it holds a sector, since
  // power-up leaves both copies with their own values.
  always_comb begin
    if (!first) begin
      assert (u_mutant.valid         == u_queue.valid);
      assert (u_mutant.read_pointer  == u_queue.read_pointer);
      assert (u_mutant.write_pointer == u_queue.write_pointer);
      assert (u_mutant.count         == u_queue.count);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_same
    always_comb begin
      if (!first && u_queue.valid[i]) begin
        assert (u_mutant.bank[i]                  == u_queue.bank[i]);
        assert (u_mutant.line[i]                  == u_queue.line[i]);
        assert (u_mutant.half[i]                  == u_queue.half[i]);
        assert (u_mutant.status[i]                == u_queue.status[i]);
        assert (u_mutant.lane_store[i % 2][i / 2] == u_queue.lane_store[i % 2][i / 2]);
      end
    end

    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      always_comb begin
        if (!first && u_queue.valid[i] && u_queue.valid[j]) begin
          assert (u_mutant.older[i][j] == u_queue.older[i][j]);
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    if (!first) begin
      assert (mutant_leave  == leave);
      assert (mutant_line   == leave_line);
      assert (mutant_half   == leave_half);
      assert (mutant_status == leave_status);
      assert (mutant_bank   == leave_bank);
      assert (mutant_data   == leave_data);
      assert (mutant_credit == credit);
    end
  end

endmodule
