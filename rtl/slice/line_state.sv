// ============================================================================
// line_state.sv  allocated, arrival, poison bits and stream links
// ============================================================================

module line_state #(
  parameter int LINES = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Sectors leaving the queue, oldest first
  input  logic [1:0]            leave,
  input  logic [1:0][6:0]       sector_line,
  input  logic [1:0]            sector_half,
  input  logic [1:0][1:0]       sector_status,
  input  logic [1:0]            sector_stale,
  output logic [1:0]            sector_new,

  // Allocation
  input  logic                  alloc_valid,
  input  logic [6:0]            alloc_line,
  output logic                  alloc_take,

  // Line freed by its last beat
  input  logic                  free_valid,
  input  logic [6:0]            free_line,

  // Arrival of each stream's head line
  input  logic [3:0][6:0]       head_line,
  output logic [3:0][1:0]       head_arrived,

  // Poison of the beat being read
  input  logic [6:0]            poison_line,
  input  logic                  poison_half,
  output logic                  poison,

  // Stream links
  input  logic                  link_write,
  input  logic [6:0]            link_write_line,
  input  logic [6:0]            link_write_value,
  input  logic [6:0]            link_read_line,
  output logic [6:0]            link_read_value,

  // Error counts
  output logic [1:0]            err_unalloc,
  output logic [1:0]            err_duplicate,
  output logic [1:0]            err_busy,
  output logic [1:0]            err_poison,
  output logic [1:0]            err_status
);

  // Lines at or above LINES do not exist: their bits are constant zero.
  logic [127:0]      allocated;
  logic [127:0][1:0] arrived;
  logic [127:0][1:0] poisoned;
  logic [6:0]        link [128];

  // Arrival check with forwarding
  // Both leaving sectors read the same flops, so the younger one is also
  // compared with the older one. Equal halves make it a duplicate. A sector
  // of an earlier use finds its line freed, whether or not it is allocated
  // again.
  logic [1:0] present;
  logic [1:0] seen;
  logic       same_half;
  logic [1:0] accept;

  assign present[0] = allocated[sector_line[0]] & ~sector_stale[0];
  assign present[1] = allocated[sector_line[1]] & ~sector_stale[1];
  assign seen[0]    = arrived[sector_line[0]][sector_half[0]];
  assign seen[1]    = arrived[sector_line[1]][sector_half[1]];
  assign same_half  = (sector_line[0] == sector_line[1]) && (sector_half[0] == sector_half[1]);

  assign sector_new[0] = present[0] & ~seen[0];
  assign sector_new[1] = present[1] & ~seen[1] & ~(sector_new[0] & same_half);
  assign accept        = leave & sector_new;

  // Allocation check
  logic in_range;

  assign in_range   = ({25'd0, alloc_line} < LINES);
  assign alloc_take = alloc_valid & in_range & ~allocated[alloc_line];

  // Group enables
  // Groups of four lines (20 flops) are the largest that fit one gate of at
  // most 32 bits, so 32 gates and 32 enables gate all 640 flops, where pairs
  // of lines would cost 64 of each.
  // The allocation term takes the valid, not alloc_take, which keeps the
  // 128-way read of allocated off the gates' enables.
  localparam int GROUP_BITS = 2;
  localparam int GROUPS     = 128 >> GROUP_BITS;

  logic [GROUPS-1:0] group_enable;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = !rst_n
                           || (alloc_valid && alloc_line[6:GROUP_BITS] == g[6-GROUP_BITS:0])
                           || (free_valid && free_line[6:GROUP_BITS] == g[6-GROUP_BITS:0])
                           || (leave[0] && sector_line[0][6:GROUP_BITS] == g[6-GROUP_BITS:0])
                           || (leave[1] && sector_line[1][6:GROUP_BITS] == g[6-GROUP_BITS:0]);
  end

  // Per-line state
  for (genvar l = 0; l < 128; l++) begin : g_line
    if (l < LINES) begin : g_used
      logic       sector0_select;
      logic       sector1_select;
      logic       alloc_select;
      logic       free_select;
      logic       link_select;
      logic [1:0] set0;
      logic [1:0] set1;
      logic [1:0] fresh0;
      logic [1:0] fresh1;

      assign sector0_select = leave[0] && !sector_stale[0] && (sector_line[0] == l[6:0]);
      assign sector1_select = leave[1] && !sector_stale[1] && (sector_line[1] == l[6:0]);
      assign alloc_select   = alloc_take && (alloc_line == l[6:0]);
      assign free_select    = free_valid && (free_line == l[6:0]);
      assign link_select    = link_write && (link_write_line == l[6:0]);

      assign set0 = {sector0_select & sector_half[0], sector0_select & ~sector_half[0]};
      assign set1 = {sector1_select & sector_half[1], sector1_select & ~sector_half[1]};

      // Arrival loop
      // Each line looks only at its own bits and the decoded sector lines.
      // Setting a bit twice is harmless, and an unallocated line stays clear.
      // A marked sector is left out, since its line may be allocated again.
      // Without an event in its group a line's next state is its present one.
      always_ff @(posedge clk) begin
        if (group_enable[l >> GROUP_BITS]) begin
          if (!rst_n) begin
            allocated[l] <= 1'b0;
            arrived[l]   <= 2'b00;
          end else begin
            allocated[l] <= (allocated[l] & ~free_select) | alloc_select;
            arrived[l]   <= (arrived[l] | ((set0 | set1) & {2{allocated[l]}})) & ~{2{free_select}};
          end
        end
      end

      // Poison of a half that has not arrived; the older sector wins.
      assign fresh0 = set0 & ~arrived[l];
      assign fresh1 = set1 & ~arrived[l];

      // The hold term is written as logic, not as a branch, so that the poison
      // bits share their group's enable instead of taking one each.
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic poison_next;

        assign poison_next = (fresh0[h] & (sector_status[0] != 2'd0))
                           | (~fresh0[h] & fresh1[h] & (sector_status[1] != 2'd0))
                           | (~fresh0[h] & ~fresh1[h] & poisoned[l][h]);

        always_ff @(posedge clk) begin
          if (group_enable[l >> GROUP_BITS]) begin
            poisoned[l][h] <= poison_next;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (link_select) begin
          link[l] <= link_write_value;
        end
      end
    end else begin : g_absent
      assign allocated[l] = 1'b0;
      assign arrived[l]   = 2'b00;
      assign poisoned[l]  = 2'b00;
      assign link[l]      = 7'd0;
    end
  end

  // Read ports
  for (genvar s = 0; s < 4; s++) begin : g_head
    assign head_arrived[s] = arrived[head_line[s]];
  end

  assign poison          = poisoned[poison_line][poison_half];
  assign link_read_value = link[link_read_line];

  // Error counts
  logic [1:0] unalloc;
  logic [1:0] duplicate;
  logic [1:0] poison_status;
  logic [1:0] reserved_status;

  assign unalloc         = leave & ~present;
  assign duplicate       = leave & present & ~sector_new;
  assign poison_status   = accept & {sector_status[1] == 2'd1, sector_status[0] == 2'd1};
  assign reserved_status = accept & {sector_status[1][1], sector_status[0][1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_unalloc   <= '0;
      err_duplicate <= '0;
      err_busy      <= '0;
      err_poison    <= '0;
      err_status    <= '0;
    end else begin
      err_unalloc   <= {1'b0, unalloc[0]} + {1'b0, unalloc[1]};
      err_duplicate <= {1'b0, duplicate[0]} + {1'b0, duplicate[1]};
      err_busy      <= {1'b0, alloc_valid & ~alloc_take};
      err_poison    <= {1'b0, poison_status[0]} + {1'b0, poison_status[1]};
      err_status    <= {1'b0, reserved_status[0]} + {1'b0, reserved_status[1]};
    end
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

  // A line being freed has both halves in, so no sector can be taken for it.
  for (genvar slot = 0; slot < 2; slot++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) ~(accept[slot] & free_valid & (free_line == sector_line[slot])));
  end

endmodule
