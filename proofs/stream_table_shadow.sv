// ============================================================================
// stream_table_shadow.sv  slice with a mutated stream table beside its own
// ============================================================================

module stream_table_shadow #(
  parameter int LINKS_PART   = 0,
  parameter int LINKS_STREAM = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [1:0]            in_valid,
  input  logic [1:0][6:0]       in_line,
  input  logic [1:0]            in_half,
  input  logic [1:0][1:0]       in_status,
  input  logic [1:0][255:0]     in_data,
  input  logic                  alloc_valid,
  input  logic [6:0]            alloc_line,
  input  logic [1:0]            alloc_stream,
  input  logic [1:0]            alloc_crit,
  input  logic [51:0]           alloc_addr,
  input  logic                  cfg_crit_first,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  input  logic                  ret_ready,

  // Outputs of the units that stand in for the rest of the slice, a line
  // of the link table, and the mutated stream and probe line
  input  logic [`FREE_BITS-1:0] free,
  input  logic [6:0]            free_link,
  input  logic [1:0]            free_stream,
  input  logic [6:0]            free_line
);

  // ==========================================================================
  // Slice and shadow
  // ==========================================================================

  rru_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_line        (in_line),
    .in_half        (in_half),
    .in_status      (in_status),
    .in_data        (in_data),
    .in_credit      (),
    .alloc_valid    (alloc_valid),
    .alloc_line     (alloc_line),
    .alloc_stream   (alloc_stream),
    .alloc_crit     (alloc_crit),
    .alloc_addr     (alloc_addr),
    .cfg_crit_first (cfg_crit_first),
    .err_unalloc    (),
    .err_duplicate  (),
    .err_busy       (),
    .err_poison     (),
    .err_status     (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (),
    .ret_valid      (),
    .ret_ready      (ret_ready),
    .ret_data       (),
    .ret_line       (),
    .ret_stream     (),
    .ret_seq        (),
    .ret_addr       (),
    .ret_half       (),
    .ret_chunk      (),
    .ret_last       (),
    .ret_error      ()
  );

  logic first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  // The mutated stream, any one, fixed for the whole run
  // It is loaded from a free input at the first edge and held after. A
  // register that only holds its value and has no initial value is removed
  // by prep as undefined, which would fix the stream.
  logic [1:0] mutant_stream;

  always_ff @(posedge core_clk) begin
    if (first) begin
      mutant_stream <= free_stream;
    end
  end

  logic                  link_write;
  logic [6:0]            link_write_line;
  logic [6:0]            link_read_line;
  logic                  tag_write;
  logic [6:0]            tag_write_line;
  logic [63:0]           tag_write_data;
  logic [1:0]            tag_read;
  logic [1:0][6:0]       tag_read_line;
  logic [3:0]            head_loaded;
  logic [3:0][6:0]       head_line;
  logic [3:0][1:0]       head_crit;
  logic [3:0][7:0]       head_seq;
  logic [3:0][51:0]      head_addr;
  logic [3:0][1:0]       head_sent;

  // The shadow takes the slice's own inputs to the stream table. Its link
  // read gives the slice's value for the same line, else any value.
  logic [6:0]            shadow_link_value;

  assign shadow_link_value = (link_read_line == dut.u_streams.link_read_line) ?
                             dut.u_streams.link_read_value : free_link;

  stream_table_mutant u_shadow (
    .clk             (core_clk),
    .rst_n           (dut.rst_n),
    .mutant_stream   (mutant_stream),
    .alloc_take      (dut.u_streams.alloc_take),
    .alloc_line      (dut.u_streams.alloc_line),
    .alloc_stream    (dut.u_streams.alloc_stream),
    .alloc_crit      (dut.u_streams.alloc_crit),
    .alloc_addr      (dut.u_streams.alloc_addr),
    .grant           (dut.u_streams.grant),
    .grant_half      (dut.u_streams.grant_half),
    .pick_valid      (dut.u_streams.pick_valid),
    .pick_stream     (dut.u_streams.pick_stream),
    .pick_last       (dut.u_streams.pick_last),
    .link_write      (link_write),
    .link_write_line (link_write_line),
    .link_read_line  (link_read_line),
    .link_read_value (shadow_link_value),
    .tag_write       (tag_write),
    .tag_write_line  (tag_write_line),
    .tag_write_data  (tag_write_data),
    .tag_read        (tag_read),
    .tag_read_line   (tag_read_line),
    .tag_read_data   (dut.u_streams.tag_read_data),
    .head_loaded     (head_loaded),
    .head_line       (head_line),
    .head_crit       (head_crit),
    .head_seq        (head_seq),
    .head_addr       (head_addr),
    .head_sent       (head_sent)
  );

  // ==========================================================================
  // Start
  // ==========================================================================

  // Task links checks the list invariants below on the slice alone, without
  // the shadow.
`ifdef LINKS_ONLY
  localparam bit shadow_checks = 1'b0;
`else
  localparam bit shadow_checks = 1'b1;
`endif

  // Both copies start from one state, with the slice's reset register low,
  // so the first edge is a reset edge.
  always_comb begin
    if (first) begin
      assume (dut.rst_n == 1'b0);
    end
    if (first && shadow_checks) begin
      assume (u_shadow.head_live      == dut.u_streams.head_live);
      assume (u_shadow.head_loaded    == dut.u_streams.head_loaded);
      assume (u_shadow.head_line      == dut.u_streams.head_line);
      assume (u_shadow.head_sent      == dut.u_streams.head_sent);
      assume (u_shadow.head_entry     == dut.u_streams.head_entry);
      assume (u_shadow.tail_line      == dut.u_streams.tail_line);
      assume (u_shadow.next_loaded    == dut.u_streams.next_loaded);
      assume (u_shadow.next_line      == dut.u_streams.next_line);
      assume (u_shadow.next_entry     == dut.u_streams.next_entry);
      assume (u_shadow.after_line     == dut.u_streams.after_line);
      assume (u_shadow.sequence_count == dut.u_streams.sequence_count);
      assume (u_shadow.fill_valid     == dut.u_streams.fill_valid);
      assume (u_shadow.fill_stream    == dut.u_streams.fill_stream);
      assume (u_shadow.fill_next      == dut.u_streams.fill_next);
      assume (u_shadow.port_swap      == dut.u_streams.port_swap);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Registers that hold the same value in both copies
  always_comb begin
    if (!first && shadow_checks) begin
      assert (u_shadow.head_live      == dut.u_streams.head_live);
      assert (u_shadow.head_loaded    == dut.u_streams.head_loaded);
      assert (u_shadow.head_line      == dut.u_streams.head_line);
      assert (u_shadow.head_sent      == dut.u_streams.head_sent);
      assert (u_shadow.head_entry     == dut.u_streams.head_entry);
      assert (u_shadow.tail_line      == dut.u_streams.tail_line);
      assert (u_shadow.next_loaded    == dut.u_streams.next_loaded);
      assert (u_shadow.next_entry     == dut.u_streams.next_entry);
      assert (u_shadow.sequence_count == dut.u_streams.sequence_count);
      assert (u_shadow.fill_valid     == dut.u_streams.fill_valid);
      assert (u_shadow.port_swap      == dut.u_streams.port_swap);
    end
  end

  // A fill's stream and target count only while it is in flight.
  for (genvar p = 0; p < 2; p++) begin : g_fill
    always_comb begin
      if (!first && shadow_checks && dut.u_streams.fill_valid[p]) begin
        assert (u_shadow.fill_stream[p] == dut.u_streams.fill_stream[p]);
        assert (u_shadow.fill_next[p]   == dut.u_streams.fill_next[p]);
      end
    end
  end

  // The next and after lines need to agree only where the stream has them.
  // In the cycle after a head moves on (stale) the after line is reloaded
  // from its link before anything reads it.
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic has_next;
    logic has_after;

    assign has_next  = dut.u_streams.multiple[s];
    assign has_after = dut.u_streams.multiple[s] & ~dut.u_streams.pair[s] & ~dut.u_streams.stale[s];

    always_comb begin
      if (!first && shadow_checks) begin
        assert (!has_next || u_shadow.next_line[s] == dut.u_streams.next_line[s]);
        assert (!has_after || u_shadow.after_line[s] == dut.u_streams.after_line[s]);
      end
      if (!first && LINKS_PART == 0) begin
        assert (!dut.u_streams.stale[s] || dut.u_streams.head_sent[s] == 2'b00);
      end
    end
  end

`ifdef LINKS
  // ==========================================================================
  // Stream lists in the link table
  // ==========================================================================

  // With the real line state, the after line is the next line's link
  // wherever the stream has one. Task m109 assumes this and task links
  // asserts it, so m109 counts only where links passes.
  logic [127:0][6:0] links;

  // Line lookups as one-hot selects
  // Indexing a packed table by a line number becomes a shifter with a
  // multiplied amount in the solvers' models, many times larger than a
  // select.
  function automatic logic [6:0] line_of(input logic [127:0][6:0] table_in, input logic [6:0] index);
    line_of = '0;
    for (int i = 0; i < 128; i++) begin
      line_of |= table_in[i] & {7{index == i[6:0]}};
    end
  endfunction

  function automatic logic [1:0] stream_of(input logic [127:0][1:0] table_in, input logic [6:0] index);
    stream_of = '0;
    for (int i = 0; i < 128; i++) begin
      stream_of |= table_in[i] & {2{index == i[6:0]}};
    end
  endfunction

  function automatic logic bit_of(input logic [127:0] table_in, input logic [6:0] index);
    bit_of = 1'b0;
    for (int i = 0; i < 128; i++) begin
      bit_of |= table_in[i] & (index == i[6:0]);
    end
  endfunction

  for (genvar l = 0; l < 128; l++) begin : g_link
    assign links[l] = dut.u_line_state.link[l];
  end

  for (genvar s = 0; s < 4; s++) begin : g_after
    logic [6:0] next;

    assign next = dut.u_streams.next_line[s];

    always_comb begin
      if (!first && LINKS_PART == 0) begin
`ifdef LINKS_ONLY
        assert (!g_stream[s].has_after || dut.u_streams.after_line[s] == line_of(links, next));
`else
        assume (!g_stream[s].has_after || dut.u_streams.after_line[s] == line_of(links, next));
`endif
      end
    end
  end

`ifdef LINKS_ONLY
  // Every line of a list is allocated and belongs to one stream, and every
  // link but the head's and the tail's points to a line of the same stream
  // that no other link points to. The owner and the predecessor of each line
  // are ghost registers, set where the slice allocates and links a line.
  logic [127:0][1:0] owner;
  logic [127:0][6:0] pred;
  logic [127:0]      member;
  logic              freeing;

  for (genvar l = 0; l < 128; l++) begin : g_ghost
    logic taken;

    assign taken = dut.u_streams.alloc_take & (dut.u_streams.alloc_line == l[6:0]);

    always_ff @(posedge core_clk) begin
      if (taken) begin
        owner[l] <= dut.u_streams.alloc_stream;
      end
      if (taken & dut.u_streams.link_write) begin
        pred[l] <= dut.u_streams.link_write_line;
      end
    end
  end

  // A head that has moved on stays allocated until its last beat leaves the
  // pick register, and is no member of its stream then.
  assign freeing = dut.u_pick.pick_valid & dut.u_pick.pick_last;

  for (genvar l = 0; l < 128; l++) begin : g_member
    assign member[l] = dut.u_line_state.allocated[l] & ~(freeing & (dut.u_pick.pick_line == l[6:0]));
  end

  // Stream invariants
  logic [3:0][6:0] stream_terms;
  logic [3:0]      stream_holds;

  for (genvar s = 0; s < 4; s++) begin : g_list
    logic [6:0] head;
    logic [6:0] tail;
    logic [6:0] next;

    assign head = dut.u_streams.head_line[s];
    assign tail = dut.u_streams.tail_line[s];
    assign next = dut.u_streams.next_line[s];

    assign stream_terms[s][0] = ~dut.u_streams.head_loaded[s] | dut.u_streams.head_live[s];
    assign stream_terms[s][1] = ~dut.u_streams.pending[s] | dut.u_streams.head_live[s];
    assign stream_terms[s][2] = ~dut.u_streams.head_live[s] | (bit_of(member, head) & (stream_of(owner, head) == s[1:0]));
    assign stream_terms[s][3] = ~dut.u_streams.head_live[s] | (bit_of(member, tail) & (stream_of(owner, tail) == s[1:0]));
    assign stream_terms[s][4] = ~dut.u_streams.multiple[s] | (bit_of(member, next) & (stream_of(owner, next) == s[1:0]) & (next != head));
    assign stream_terms[s][5] = ~g_stream[s].has_after | (dut.u_streams.after_line[s] == line_of(links, next));
    assign stream_terms[s][6] = ~dut.u_streams.stale[s] | (dut.u_streams.head_sent[s] == 2'b00);
    assign stream_holds[s]    = &stream_terms[s];
  end

  // Line invariant at the probe line and at each stream's next line
  // Only these lines' invariants are needed a cycle later: a link that was
  // not written keeps its target, and the new next line of a stream is the
  // link of its old next line, whose predecessor tells it from the probe's.
  logic [6:0]      probe_line;
  logic [4:0][6:0] checked_line;
  logic [4:0]      line_holds;

  assign checked_line[0] = probe_line;

  for (genvar s = 0; s < 4; s++) begin : g_checked
    assign checked_line[s + 1] = dut.u_streams.next_line[s];
  end

  logic [4:0][4:0] line_terms;

  for (genvar i = 0; i < 5; i++) begin : g_line
    logic [6:0] line;
    logic [1:0] stream;
    logic [6:0] link;
    logic       end_line;
    logic       linked;

    assign line     = checked_line[i];
    assign stream   = stream_of(owner, line);
    assign link     = line_of(links, line);
    assign end_line = dut.u_streams.head_live[stream] &
                      ((dut.u_streams.head_line[stream] == line) | (dut.u_streams.tail_line[stream] == line));
    assign linked   = bit_of(member, line) & ~end_line;

    assign line_terms[i][0] = ~linked | bit_of(member, link);
    assign line_terms[i][1] = ~linked | (stream_of(owner, link) == stream);
    assign line_terms[i][2] = ~linked | (line_of(pred, link) == line);
    assign line_terms[i][3] = ~linked | ~(dut.u_streams.head_live[stream] & (link == dut.u_streams.head_line[stream]));
    assign line_terms[i][4] = ~linked | ~(dut.u_streams.multiple[stream] & (link == dut.u_streams.next_line[stream]));
    assign line_holds[i]    = &line_terms[i];
  end

  // The invariants are asserted for every stream and for the probe line, any
  // one but fixed, and assumed one cycle earlier for every stream and the
  // lines above. Each assumption is an instance of the invariants of all
  // lines, so a first failure on any line is a failure of this task.
  logic held_before;
  logic checked_before;

  always_ff @(posedge core_clk) begin
    if (first) begin
      probe_line <= free_line;
    end
    held_before    <= (&line_holds) & (&stream_holds);
    checked_before <= !first;
  end

  always_comb begin
    if (checked_before) begin
      assume (held_before);
    end
    if (!first && LINKS_PART == 0) begin
      assert (line_holds[0]);
      assert (stream_holds[0]);
      assert (stream_holds[1]);
      assert (stream_holds[2]);
      assert (stream_holds[3]);
    end
  end

  // Split tasks
  // Part n asserts one term of the invariants for one stream, the stream
  // terms for n of 1 to 7 and the probe line's terms for 8 to 12, where the
  // probe line belongs to that stream. Every part assumes all terms a cycle
  // earlier, so together the parts show that the whole is inductive.
  localparam int STREAM_TERM = (LINKS_PART >= 1 && LINKS_PART <= 7) ? LINKS_PART - 1 : 0;
  localparam int LINE_TERM   = (LINKS_PART >= 8 && LINKS_PART <= 12) ? LINKS_PART - 8 : 0;

  always_comb begin
    if (!first && LINKS_PART >= 1 && LINKS_PART <= 7) begin
      assert (stream_terms[LINKS_STREAM][STREAM_TERM]);
    end
    if (!first && LINKS_PART >= 8 && LINKS_PART <= 12 && g_line[0].stream == LINKS_STREAM[1:0]) begin
      assert (line_terms[0][LINE_TERM]);
    end
  end
`endif
`endif

  // ==========================================================================
  // Outputs of the stream table
  // ==========================================================================

  // The tag RAM's read clock and read enable are both low without a read,
  // so its address counts only with a read. The link read address goes
  // nowhere but back into the stream table, above.
  always_comb begin
    if (!first && shadow_checks) begin
      assert (link_write      == dut.u_streams.link_write);
      assert (link_write_line == dut.u_streams.link_write_line);
      assert (tag_write       == dut.u_streams.tag_write);
      assert (tag_write_line  == dut.u_streams.tag_write_line);
      assert (tag_write_data  == dut.u_streams.tag_write_data);
      assert (tag_read        == dut.u_streams.tag_read);
      assert (!tag_read[0] || tag_read_line[0] == dut.u_streams.tag_read_line[0]);
      assert (!tag_read[1] || tag_read_line[1] == dut.u_streams.tag_read_line[1]);
      assert (head_loaded     == dut.u_streams.head_loaded);
      assert (head_line       == dut.u_streams.head_line);
      assert (head_crit       == dut.u_streams.head_crit);
      assert (head_seq        == dut.u_streams.head_seq);
      assert (head_addr       == dut.u_streams.head_addr);
      assert (head_sent       == dut.u_streams.head_sent);
    end
  end

  // ==========================================================================
  // Reach of the mutants
  // ==========================================================================

  // The triple mutants act where a head moves on with an allocation to its
  // stream of three or more lines, and the stale mutant where the pick
  // register holds a last beat without a pick.
  logic moves_on;
  logic three_lines;
  logic last_without_pick;

  assign moves_on          = dut.u_streams.advance[mutant_stream] & dut.u_streams.alloc_here[mutant_stream] &
                             dut.u_streams.multiple[mutant_stream] & ~dut.u_streams.pair[mutant_stream];
  assign three_lines       = dut.u_streams.after_line[mutant_stream] == dut.u_streams.tail_line[mutant_stream];
  assign last_without_pick = ~dut.u_streams.pick_valid & dut.u_streams.pick_last &
                             (dut.u_streams.pick_stream == mutant_stream) &
                             dut.u_streams.multiple[mutant_stream] & ~dut.u_streams.pair[mutant_stream];

  always_comb begin
    if (!first) begin
      cover (moves_on && three_lines);
      cover (moves_on && !three_lines);
      cover (last_without_pick);
    end
  end

endmodule
