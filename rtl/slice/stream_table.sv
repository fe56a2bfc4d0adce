// ============================================================================
// stream_table.sv  per-stream lists, head and next entries
// ============================================================================

module stream_table (
  input  logic                  clk,
  input  logic                  rst_n,

  // Allocation taken this cycle
  input  logic                  alloc_take,
  input  logic [6:0]            alloc_line,
  input  logic [1:0]            alloc_stream,
  input  logic [1:0]            alloc_crit,
  input  logic [51:0]           alloc_addr,

  // Pick this cycle and pick register
  input  logic [3:0]            grant,
  input  logic                  grant_half,
  input  logic                  pick_valid,
  input  logic [1:0]            pick_stream,
  input  logic                  pick_last,

  // Stream links
  output logic                  link_write,
  output logic [6:0]            link_write_line,
  output logic [6:0]            link_read_line,
  input  logic [6:0]            link_read_value,

  // Tag table copies
  output logic                  tag_write,
  output logic [6:0]            tag_write_line,
  output logic [63:0]           tag_write_data,
  output logic [1:0]            tag_read,
  output logic [1:0][6:0]       tag_read_line,
  input  logic [1:0][63:0]      tag_read_data,

  // Head entries
  output logic [3:0]            head_loaded,
  output logic [3:0][6:0]       head_line,
  output logic [3:0][1:0]       head_crit,
  output logic [3:0][7:0]       head_seq,
  output logic [3:0][51:0]      head_addr,
  output logic [3:0][1:0]       head_sent
);

  localparam int ENTRY = 62;

  // Stream registers
  logic [3:0]            head_live;
  logic [3:0][6:0]       tail_line;
  logic [3:0][ENTRY-1:0] head_entry;
  logic [3:0]            next_loaded;
  logic [3:0][6:0]       next_line;
  logic [3:0][ENTRY-1:0] next_entry;
  logic [3:0][6:0]       after_line;
  logic [3:0][7:0]       sequence_count;

  // Fill reads in flight, one for each tag table copy
  logic [1:0]            fill_valid;
  logic [1:0][1:0]       fill_stream;
  logic [1:0]            fill_next;

  // Entry of the allocation
  logic [ENTRY-1:0] alloc_entry;

  assign alloc_entry = {alloc_addr, sequence_count[alloc_stream], alloc_crit};

  // Stream conditions
  // multiple, pair and triple mean at least two, exactly two and exactly
  // three lines in the stream.
  logic [3:0]            multiple;
  logic [3:0]            pair;
  logic [3:0]            triple;
  logic [3:0]            advance;
  logic [3:0]            alloc_here;
  logic [3:0]            stale;
  logic [3:0]            pending;
  logic [3:0]            want_head;
  logic [3:0]            want;
  logic [3:0][6:0]       target_line;
  logic [3:0]            fill_return_next;
  logic [3:0][ENTRY-1:0] fill_entry;
  logic [3:0]            fill_to_head;
  logic [3:0]            fill_to_next;

  for (genvar s = 0; s < 4; s++) begin : g_condition
    logic [1:0] returning;

    assign multiple[s]   = head_live[s] && (head_line[s] != tail_line[s]);
    assign pair[s]       = multiple[s] && (next_line[s] == tail_line[s]);
    assign triple[s]     = multiple[s] && !pair[s] && (after_line[s] == tail_line[s]);
    assign advance[s]    = grant[s] && (head_sent[s] != 2'b00);
    assign alloc_here[s] = alloc_take && (alloc_stream == s[1:0]);

    // The line after the next one is reloaded from its link in the cycle
    // after the head moves on. Heads move at most every other cycle, so it
    // is always known when the next move needs it.
    assign stale[s] = pick_valid && pick_last && (pick_stream == s[1:0]);

    assign returning[0] = fill_valid[0] && (fill_stream[0] == s[1:0]);
    assign returning[1] = fill_valid[1] && (fill_stream[1] == s[1:0]);
    assign pending[s]   = |returning;

    assign want_head[s]   = head_live[s] & ~head_loaded[s] & ~pending[s];
    assign want[s]        = want_head[s] | (multiple[s] & ~next_loaded[s] & ~pending[s]);
    assign target_line[s] = want_head[s] ? head_line[s] : next_line[s];

    // A fill for the next entry goes straight into the head entry when the
    // head empties in the same cycle.
    assign fill_return_next[s] = returning[0] ? fill_next[0] : fill_next[1];
    assign fill_entry[s]       = returning[0] ? tag_read_data[0][63:2] : tag_read_data[1][63:2];
    assign fill_to_head[s]     = pending[s] & (~fill_return_next[s] | advance[s]);
    assign fill_to_next[s]     = pending[s] & fill_return_next[s] & ~advance[s];
  end

  // Fill read ports
  // The lowest requesting stream is served first and the next one second.
  logic [1:0]      port_valid;
  logic [1:0][1:0] port_stream;
  logic [3:0]      want_rest;

  always_comb begin
    port_valid  = 2'b00;
    port_stream = '0;
    want_rest   = want;
    for (int s = 3; s >= 0; s--) begin
      if (want[s]) begin
        port_valid[0]  = 1'b1;
        port_stream[0] = s[1:0];
      end
    end
    if (port_valid[0]) begin
      want_rest[port_stream[0]] = 1'b0;
    end
    for (int s = 3; s >= 0; s--) begin
      if (want_rest[s]) begin
        port_valid[1]  = 1'b1;
        port_stream[1] = s[1:0];
      end
    end
  end

  // Copy alternation
  // A lone fill goes to copy A and copy B in turn, so that each copy takes
  // half the read energy when one stream sends a beat every cycle.
  logic            port_swap;
  logic [1:0]      read_valid;
  logic [1:0][1:0] read_stream;

  assign read_valid  = port_swap ? {port_valid[0], port_valid[1]} : port_valid;
  assign read_stream = port_swap ? {port_stream[0], port_stream[1]} : port_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_swap <= 1'b0;
    end else if (port_valid[0]) begin
      port_swap <= ~port_swap;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign tag_read[p]      = read_valid[p];
    assign tag_read_line[p] = target_line[read_stream[p]];
  end

  // Fills in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 2'b00;
    end else begin
      fill_valid <= read_valid;
    end
  end

  // A fill for the next entry whose stream moves on at the same edge now
  // belongs to the head entry.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      fill_stream[p] <= read_stream[p];
      fill_next[p]   <= ~want_head[read_stream[p]] & ~advance[read_stream[p]];
    end
  end

  // Tag table write and link
  // Lines loaded into a head or next entry at allocation are not written.
  assign tag_write       = alloc_take & multiple[alloc_stream];
  assign tag_write_line  = alloc_line;
  assign tag_write_data  = {alloc_entry, alloc_stream};
  assign link_write      = tag_write;
  assign link_write_line = tail_line[alloc_stream];
  assign link_read_line  = next_line[pick_stream];

  // Stream state
  for (genvar s = 0; s < 4; s++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_live[s]      <= 1'b0;
        head_loaded[s]    <= 1'b0;
        head_sent[s]      <= 2'b00;
        next_loaded[s]    <= 1'b0;
        sequence_count[s] <= 8'd0;
      end else begin
        if (alloc_here[s]) begin
          sequence_count[s] <= sequence_count[s] + 8'd1;
        end

        if (advance[s]) begin
          head_sent[s] <= 2'b00;
          if (multiple[s]) begin
            head_loaded[s] <= next_loaded[s] | fill_to_head[s];
            next_loaded[s] <= alloc_here[s] & pair[s];
          end else begin
            head_live[s]   <= alloc_here[s];
            head_loaded[s] <= alloc_here[s];
          end
        end else begin
          if (grant[s]) begin
            head_sent[s][grant_half] <= 1'b1;
          end
          if (~head_live[s] & alloc_here[s]) begin
            head_live[s]   <= 1'b1;
            head_loaded[s] <= 1'b1;
          end else if (fill_to_head[s]) begin
            head_loaded[s] <= 1'b1;
          end
          if ((head_live[s] & ~multiple[s] & alloc_here[s]) | fill_to_next[s]) begin
            next_loaded[s] <= 1'b1;
          end
        end
      end
    end

    // Lines and pointers
    always_ff @(posedge clk) begin
      if (alloc_here[s]) begin
        tail_line[s] <= alloc_line;
      end

      if (advance[s]) begin
        if (multiple[s]) begin
          head_line[s] <= next_line[s];
        end else if (alloc_here[s]) begin
          head_line[s] <= alloc_line;
        end
      end else if (~head_live[s] & alloc_here[s]) begin
        head_line[s] <= alloc_line;
      end

      if (advance[s]) begin
        if (alloc_here[s] & pair[s]) begin
          next_line[s] <= alloc_line;
        end else begin
          next_line[s] <= after_line[s];
        end
      end else if (alloc_here[s] & head_live[s] & ~multiple[s]) begin
        next_line[s] <= alloc_line;
      end

      if (advance[s]) begin
        if (alloc_here[s] & triple[s]) begin
          after_line[s] <= alloc_line;
        end
      end else if (alloc_here[s] & pair[s]) begin
        after_line[s] <= alloc_line;
      end else if (stale[s] & multiple[s] & ~pair[s]) begin
        after_line[s] <= link_read_value;
      end
    end

    // Entries
    always_ff @(posedge clk) begin
      if (advance[s] & multiple[s] & next_loaded[s]) begin
        head_entry[s] <= next_entry[s];
      end else if (fill_to_head[s]) begin
        head_entry[s] <= fill_entry[s];
      end else if (alloc_here[s] & (advance[s] ? ~multiple[s] : ~head_live[s])) begin
        head_entry[s] <= alloc_entry;
      end

      if (fill_to_next[s]) begin
        next_entry[s] <= fill_entry[s];
      end else if (alloc_here[s] & (advance[s] ? pair[s] : (head_live[s] & ~multiple[s]))) begin
        next_entry[s] <= alloc_entry;
      end
    end

    assign head_crit[s] = head_entry[s][1:0];
    assign head_seq[s]  = head_entry[s][9:2];
    assign head_addr[s] = head_entry[s][61:10];
  end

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

  // Fill checks
  for (genvar p = 0; p < 2; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) fill_valid[p] |-> (tag_read_data[p][1:0] == fill_stream[p]));
  end

  for (genvar s = 0; s < 4; s++) begin : g_invariant
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) head_loaded[s] |-> head_live[s]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) next_loaded[s] |-> multiple[s]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) grant[s] |-> head_loaded[s]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) ~(fill_to_head[s] & head_loaded[s] & ~advance[s]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) ~(fill_to_next[s] & next_loaded[s]));
  end

endmodule
