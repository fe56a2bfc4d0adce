// ============================================================================
// flit_ingress.sv  flit register, flit buffer and link credits
// ============================================================================

module flit_ingress (
  input  logic               clk,
  input  logic               rst_n,

  // Link layer
  input  logic               flit_valid,
  input  logic [543:0]       flit_data,
  output logic               credit_return,

  // Oldest flit held, to the issue logic
  input  logic               issue,
  output logic               head_valid,
  output logic [7:0]         head_hit0,
  output logic [7:0]         head_hit1,
  output logic               head_unknown,
  output logic [531:0]       head_bus,
  output logic [1:0]         head_stale,

  // Last beat taken at the last edge, for each slice
  input  logic [7:0]         last_taken,
  input  logic [7:0][6:0]    last_taken_line,

  // Error event
  output logic               nocredit_event
);

  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_READ = 4'd1;

  // --------------------------------------------------------------------------
  // Port decode
  // --------------------------------------------------------------------------

  logic [3:0]   flit_type;
  logic [13:0]  slot0;
  logic [13:0]  slot1;
  logic         flit_busy;
  logic         flit_read;
  logic [7:0]   port_hit0;
  logic [7:0]   port_hit1;
  logic [531:0] port_bus;

  assign flit_type = flit_data[31:28];
  assign slot0     = flit_data[13:0];
  assign slot1     = flit_data[27:14];
  assign flit_busy = flit_valid && flit_type != TYPE_IDLE;
  assign flit_read = flit_valid && flit_type == TYPE_READ;

  // Slices targeted by each slot
  // Computed at the port so that the issue decision reads them from flops.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      port_hit0[s] = flit_read && slot0[13] && slot0[12:10] == 3'(s);
      port_hit1[s] = flit_read && slot1[13] && slot1[12:10] == 3'(s);
    end
  end

  // Sector bus, line, half, status and data of each slot
  assign port_bus[265:0]   = {flit_data[287:32], slot0[1:0], slot0[2], slot0[9:3]};
  assign port_bus[531:266] = {flit_data[543:288], slot1[1:0], slot1[2], slot1[9:3]};

  // --------------------------------------------------------------------------
  // Link credits
  // --------------------------------------------------------------------------

  logic [2:0] flits_held;
  logic [2:0] credits_owed;
  logic [3:0] credits_out;
  logic       link_has_credit;
  logic       take;

  // Flits held plus credits not yet returned; the link holds the rest of four
  assign credits_out     = {1'b0, flits_held} + {1'b0, credits_owed};
  assign link_has_credit = credits_out < 4'd4;
  assign take            = flit_busy && link_has_credit;

  // Credits owed start at four, so the pulses after a reset leave through the
  // same register as the issue pulses. A flit that issues while credits are
  // still owed joins them, which keeps the port at one pulse a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed  <= 3'd4;
      credit_return <= 1'b0;
    end else if (credits_owed != 3'd0) begin
      credit_return <= 1'b1;
      if (!issue) begin
        credits_owed <= credits_owed - 3'd1;
      end
    end else begin
      credit_return <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nocredit_event <= 1'b0;
    end else begin
      nocredit_event <= flit_busy && !link_has_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Decoded flit queue
  // --------------------------------------------------------------------------

  // Slice targets and type of every flit held, T1 and buffer together, oldest
  // in entry 0. Four entries suffice because the link credits bound the flits
  // held. The issue decision reads entry 0 straight from flops, away from the
  // data path's read pointer and T1 select.
  logic [3:0][16:0] queue_control;
  logic [3:0][16:0] queue_next;
  logic [16:0]      port_control;

  assign port_control = {flit_type != TYPE_READ, port_hit1, port_hit0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_next[i] = queue_control[i];
      if (issue) begin
        if (i < 3 && flits_held > 3'(i + 1)) begin
          queue_next[i] = queue_control[(i + 1) % 4];
        end else begin
          queue_next[i] = port_control;
        end
      end else if (flits_held <= 3'(i)) begin
        queue_next[i] = port_control;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_control <= '0;
      flits_held    <= 3'd0;
    end else begin
      queue_control <= queue_next;
      flits_held    <= flits_held + 3'(take) - 3'(issue);
    end
  end

  assign head_valid   = flits_held != 3'd0;
  assign head_hit0    = queue_control[0][7:0];
  assign head_hit1    = queue_control[0][15:8];
  assign head_unknown = queue_control[0][16];

  // --------------------------------------------------------------------------
  // T1 flit register
  // --------------------------------------------------------------------------

  logic         t1_valid;
  logic [531:0] t1_bus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= take;
    end
  end

  // T1 data is read out in the cycle after it loads, so it can load every
  // non-idle flit and keep the credit check off its 532 enables.
  always_ff @(posedge clk) begin
    if (flit_busy) begin
      t1_bus <= port_bus;
    end
  end

  logic [1:0][2:0] t1_slice;

  always_ff @(posedge clk) begin
    if (flit_busy) begin
      t1_slice <= {slot1[12:10], slot0[12:10]};
    end
  end

  // --------------------------------------------------------------------------
  // Flit buffer
  // --------------------------------------------------------------------------

  logic [2:0]   buffer_count;
  logic         buffer_empty;
  logic         push;
  logic         pop;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [531:0] buffer_bus [4];

  assign buffer_empty = buffer_count == 3'd0;
  assign pop          = issue && !buffer_empty;
  assign push         = t1_valid && !(issue && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= 2'd0;
      read_ptr     <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  // The entry at the write pointer is free whenever T1 holds a flit, so T1 is
  // written there every such cycle and only the pointer waits for the issue
  // decision. This keeps the issue signal off the 532-bit write enables.
  always_ff @(posedge clk) begin
    if (t1_valid) begin
      buffer_bus[write_ptr] <= t1_bus;
    end
  end

  assign head_bus = buffer_empty ? t1_bus : buffer_bus[read_ptr];

  // --------------------------------------------------------------------------
  // Sectors of an earlier use
  // --------------------------------------------------------------------------

  // A flit belongs to the uses of its lines that are allocated when it is on
  // the port. Each sector held here is marked once the last beat of its line
  // is taken, from the edge at which it arrives, so that the slice never
  // takes it into the line's next use.
  function automatic logic taken_for(logic [2:0] slice, logic [6:0] line);
    return last_taken[slice] && last_taken_line[slice] == line;
  endfunction

  logic [1:0]      t1_taken;
  logic [1:0][2:0] buffer_slice [4];
  logic [1:0]      buffer_stale [4];
  logic [1:0]      buffer_taken [4];

  for (genvar k = 0; k < 2; k++) begin : g_t1_taken
    assign t1_taken[k] = taken_for(t1_slice[k], t1_bus[266 * k +: 7]);
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer_taken
    for (genvar k = 0; k < 2; k++) begin : g_slot
      assign buffer_taken[entry][k] = taken_for(buffer_slice[entry][k], buffer_bus[entry][266 * k +: 7]);
    end

    always_ff @(posedge clk) begin
      if (t1_valid && write_ptr == entry[1:0]) begin
        buffer_slice[entry] <= t1_slice;
        buffer_stale[entry] <= t1_taken;
      end else begin
        buffer_stale[entry] <= buffer_stale[entry] | buffer_taken[entry];
      end
    end
  end

  assign head_stale = buffer_empty ? t1_taken : (buffer_stale[read_ptr] | buffer_taken[read_ptr]);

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

  credits_conserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) credits_out <= 4'd4);

  buffer_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) buffer_count <= 3'd4);

  queue_matches_data: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) flits_held == buffer_count + 3'(t1_valid));

endmodule
