// ============================================================================
// release_pick.sv  round-robin beat pick among four streams
// ============================================================================

module release_pick (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  crit_first,

  // Head entries
  input  logic [3:0]            head_loaded,
  input  logic [3:0][6:0]       head_line,
  input  logic [3:0][1:0]       head_crit,
  input  logic [3:0][7:0]       head_seq,
  input  logic [3:0][51:0]      head_addr,
  input  logic [3:0][1:0]       head_sent,
  input  logic [3:0][1:0]       head_arrived,

  // Pick this cycle
  output logic [3:0]            grant,
  output logic                  grant_half,

  // Output buffer space returned
  input  logic                  beat_taken,

  // Pick register
  output logic                  pick_valid,
  output logic [1:0]            pick_stream,
  output logic [6:0]            pick_line,
  output logic                  pick_half,
  output logic                  pick_last,
  output logic [1:0]            pick_chunk,
  output logic [7:0]            pick_seq,
  output logic [51:0]           pick_addr
);

  // Beat of each stream
  // The second beat is whichever half has not been sent, so a change of
  // crit_first between the two beats can neither repeat nor skip a half.
  // The halves of the sector are swapped exactly when the chunk number is odd.
  logic [3:0] first;
  logic [3:0] half;
  logic [3:0] swap;
  logic [3:0] request;
  logic       space;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign first[s]   = (head_sent[s] == 2'b00);
    assign half[s]    = first[s] ? (crit_first & head_crit[s][1]) : head_sent[s][0];
    assign swap[s]    = first[s] & crit_first & head_crit[s][0];
    assign request[s] = space & head_loaded[s] & head_arrived[s][half[s]];
  end

  // Round robin
  logic [1:0] last_stream;
  logic [1:0] start;
  logic [3:0] rotated;
  logic [3:0] rotated_grant;
  logic [1:0] grant_stream;

  assign start = last_stream + 2'd1;

  for (genvar i = 0; i < 4; i++) begin : g_rotate
    assign rotated[i] = request[start + i[1:0]];
    assign grant[i]   = rotated_grant[i[1:0] - start];
  end

  assign rotated_grant = rotated & ~(rotated - 4'd1);

  always_comb begin
    grant_stream = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        grant_stream = s[1:0];
      end
    end
  end

  assign grant_half = half[grant_stream];

  // Output buffer space
  // Four slots cover the pick register, the bank read and the buffer. The
  // count does not look at ret_ready of the same cycle, which arrives late.
  logic [2:0] slots;
  logic       picked;

  assign space  = (slots != 3'd0);
  assign picked = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots       <= 3'd4;
      last_stream <= 2'd3;
      pick_valid  <= 1'b0;
    end else begin
      slots       <= slots - {2'b0, picked} + {2'b0, beat_taken};
      pick_valid  <= picked;
      if (picked) begin
        last_stream <= grant_stream;
      end
    end
  end

  // Pick register
  always_ff @(posedge clk) begin
    pick_stream <= grant_stream;
    pick_line   <= head_line[grant_stream];
    pick_half   <= half[grant_stream];
    pick_last   <= ~first[grant_stream];
    pick_chunk  <= {half[grant_stream], swap[grant_stream]};
    pick_seq    <= head_seq[grant_stream];
    pick_addr   <= head_addr[grant_stream];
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0(grant));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) slots <= 3'd4);

endmodule
