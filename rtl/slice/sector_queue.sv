// ============================================================================
// sector_queue.sv  eight-entry sector queue, in order per bank
// ============================================================================

module sector_queue (
  input  logic                  clk,
  input  logic                  rst_n,

  // Entry from the input register
  input  logic [1:0]            in_valid,
  input  logic [1:0][6:0]       in_line,
  input  logic [1:0]            in_half,
  input  logic [1:0][1:0]       in_status,
  input  logic [1:0][255:0]     in_data,
  input  logic [1:0]            in_stale,

  // Last beat taken at the last edge
  input  logic                  taken_valid,
  input  logic [6:0]            taken_line,

  // Bank taken by the beat read
  input  logic                  read_valid,
  input  logic [1:0]            read_bank,

  // Sectors leaving this cycle, older first
  output logic [1:0]            leave,
  output logic [1:0][6:0]       leave_line,
  output logic [1:0]            leave_half,
  output logic [1:0][1:0]       leave_status,
  output logic [1:0][1:0]       leave_bank,
  output logic [1:0][255:0]     leave_data,
  output logic [1:0]            leave_stale,
  output logic [1:0]            credit
);

  localparam int DEPTH = 8;

  // Positions 0 to 7 alternate between two lanes of four rows, filled in
  // order from the write pointer.
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][1:0]       bank;
  logic [DEPTH-1:0][6:0]       line;
  logic [DEPTH-1:0]            half;
  logic [DEPTH-1:0][1:0]       status;
  logic [DEPTH-1:0]            stale;
  logic [255:0]                lane_store [2][4];

  // older[i][j] is set when the sector at position i entered before the one
  // at position j. The order follows from the read pointer too, but a
  // registered matrix keeps the pointer off the departure pick.
  logic [DEPTH-1:0][DEPTH-1:0] older;

  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  // ==========================================================================
  // Entry
  // ==========================================================================

  logic [1:0][1:0] in_bank;

  for (genvar slot = 0; slot < 2; slot++) begin : g_map
    logic [5:0] unused_row;

    bank_map u_map (
      .line (in_line[slot]),
      .half (in_half[slot]),
      .bank (in_bank[slot]),
      .row  (unused_row)
    );
  end

  // The older incoming sector takes the write pointer's position and the
  // other one, if any, the next position, which is in the other lane.
  logic [2:0]       next_position;
  logic [1:0]       incoming;
  logic [DEPTH-1:0] fill0;
  logic [DEPTH-1:0] fill1;

  assign next_position = write_pointer + {2'b0, in_valid[0]};
  assign incoming      = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};

  always_comb begin
    fill0 = '0;
    fill1 = '0;
    fill0[write_pointer] = in_valid[0];
    fill1[next_position] = in_valid[1];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (fill0[e]) begin
        bank[e]   <= in_bank[0];
        line[e]   <= in_line[0];
        half[e]   <= in_half[0];
        status[e] <= in_status[0];
      end else if (fill1[e]) begin
        bank[e]   <= in_bank[1];
        line[e]   <= in_line[1];
        half[e]   <= in_half[1];
        status[e] <= in_status[1];
      end
    end
  end

  logic [1:0]         lane_write;
  logic [1:0][1:0]    lane_write_row;
  logic [1:0][255:0]  lane_in_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_write
    logic from_slot0;

    assign from_slot0           = (write_pointer[0] == lane[0]) & in_valid[0];
    assign lane_write[lane]     = from_slot0 | (in_valid[1] & (next_position[0] == lane[0]));
    assign lane_write_row[lane] = from_slot0 ? write_pointer[2:1] : next_position[2:1];
    assign lane_in_data[lane]   = from_slot0 ? in_data[0] : in_data[1];
  end

  // Sectors of an earlier use
  // A waiting sector is marked once the last beat of its line is taken.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (fill0[e]) begin
        stale[e] <= in_stale[0];
      end else if (fill1[e]) begin
        stale[e] <= in_stale[1];
      end else if (taken_valid && line[e] == taken_line) begin
        stale[e] <= 1'b1;
      end
    end
  end

  // Data is stored inverted, so that the inverting outputs of the flops feed
  // the one-hot read ports directly. This saved about 800 inverters.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 4; row++) begin
        if (lane_write[lane] && lane_write_row[lane] == row[1:0]) begin
          lane_store[lane][row] <= ~lane_in_data[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Departure
  // ==========================================================================

  // Each bank drains in arrival order, so equal halves of one line keep
  // their order and the arrival check sees them as an in-order queue would.
  // A sector for another bank passes a waiting one.
  logic [DEPTH-1:0] bank_head;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] second;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      bank_head[i] = valid[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && valid[j] && older[j][i] && bank[j] == bank[i]) begin
          bank_head[i] = 1'b0;
        end
      end
      ready[i] = bank_head[i] & ~(read_valid & (bank[i] == read_bank));
    end
  end

  // Oldest two ready sectors, which are for different banks
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first[i] = ready[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && ready[j] && older[j][i]) begin
          first[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      second[i] = ready[i] & ~first[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && ready[j] && !first[j] && older[j][i]) begin
          second[i] = 1'b0;
        end
      end
    end
  end

  assign leave[0] = |first;
  assign leave[1] = |second;

  // One-hot read ports
  always_comb begin
    leave_line   = '0;
    leave_half   = '0;
    leave_status = '0;
    leave_bank   = '0;
    leave_data   = '0;
    leave_stale  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      leave_line[0]   |= {7{first[e]}} & line[e];
      leave_half[0]   |= first[e] & half[e];
      leave_status[0] |= {2{first[e]}} & status[e];
      leave_bank[0]   |= {2{first[e]}} & bank[e];
      leave_data[0]   |= {256{first[e]}} & ~lane_store[e % 2][e / 2];
      leave_stale[0]  |= first[e] & stale[e];
      leave_line[1]   |= {7{second[e]}} & line[e];
      leave_half[1]   |= second[e] & half[e];
      leave_status[1] |= {2{second[e]}} & status[e];
      leave_bank[1]   |= {2{second[e]}} & bank[e];
      leave_data[1]   |= {256{second[e]}} & ~lane_store[e % 2][e / 2];
      leave_stale[1]  |= second[e] & stale[e];
    end
  end

  // ==========================================================================
  // Positions and credits
  // ==========================================================================

  // A position is reused only once every older position is free, and its
  // credit goes back then. The read pointer passes at most two free
  // positions a cycle, which keeps in_credit within 0 to 2.
  logic [DEPTH-1:0] free_after;
  logic [2:0]       read_next;
  logic [1:0]       passed;

  assign free_after = ~valid | first | second;
  assign read_next  = read_pointer + 3'd1;
  assign passed[0]  = (count != 4'd0) & free_after[read_pointer];
  assign passed[1]  = passed[0] & (count > 4'd1) & free_after[read_next];

  logic [1:0] advance;

  assign advance = {1'b0, passed[0]} + {1'b0, passed[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      credit        <= '0;
    end else begin
      valid         <= (valid & ~first & ~second) | fill0 | fill1;
      read_pointer  <= read_pointer + {1'b0, advance};
      write_pointer <= write_pointer + {1'b0, incoming};
      count         <= count + {2'b0, incoming} - {2'b0, advance};
      credit        <= advance;
    end
  end

  // A new entry is younger than every entry present, and slot 0's is older
  // than slot 1's.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (fill0[j] || fill1[j]) begin
          older[i][j] <= ~fill1[i] && i != j;
        end else if (fill0[i] || fill1[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks armed by the first reset
  // Gate-level runs start from a random state, so the assertions below wait
  // until a reset has been seen. The register drives no logic.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The strip sends only against credits, so the queue never overflows.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) count + {2'b0, incoming} - {2'b0, advance} <= 4'd8);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) ((fill0 | fill1) & valid) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0(first) && $onehot0(second));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(leave[0] && leave[1] && leave_bank[0] == leave_bank[1]));

endmodule
