// ============================================================================
// credit_loop.sv  sector credit loop of one slice
// ============================================================================

module credit_loop #(
  parameter int SLICE = 0,
  parameter int LIMIT = 8
) (
  input  logic                  clk,
  input  logic                  core_rst_n,

  // Oldest flit held
  input  logic                  head_valid,
  input  logic [7:0]            head_hit0,
  input  logic [7:0]            head_hit1,
  input  logic                  head_unknown,
  input  logic [531:0]          head_bus,

  // Other slices
  input  logic [7:0][1:0]       other_credit,
  input  logic [1:0]            sibling_credit,

  // Column side inputs
  input  logic                  north_alloc,
  input  logic                  south_alloc,
  input  logic [6:0]            alloc_line,
  input  logic [1:0]            alloc_stream,
  input  logic [1:0]            alloc_crit,
  input  logic [51:0]           alloc_addr,
  input  logic                  crit_first,
  input  logic [4:0][1:0]       north_errors,
  input  logic [4:0][1:0]       south_errors,

  // Bank taken by the beat read
  input  logic                  read_valid,
  input  logic [1:0]            read_bank
);

  localparam int  COLUMN = SLICE % 4;
  localparam bit  NORTH  = SLICE < 4;

  // ==========================================================================
  // Core reset synchronizer
  // ==========================================================================

  logic core_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // ==========================================================================
  // Issue and slice credit counters
  // ==========================================================================

  logic                 issue;
  logic [7:0][1:0]      sector_valid;
  logic [531:0]         sector_bus;
  logic                 type_event;
  logic [7:0][1:0]      returned_credit;

  slot_decode u_slot_decode (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .head_valid      (head_valid),
    .head_hit0       (head_hit0),
    .head_hit1       (head_hit1),
    .head_unknown    (head_unknown),
    .head_bus        (head_bus),
    .issue           (issue),
    .returned_credit (returned_credit),
    .sector_valid    (sector_valid),
    .sector_bus      (sector_bus),
    .type_event      (type_event)
  );

  // ==========================================================================
  // Column of the slice
  // ==========================================================================

  logic                 column_rst_n;
  logic [1:0]           north_in_valid;
  logic [1:0]           south_in_valid;
  logic [1:0][6:0]      column_line;
  logic [1:0]           column_half;
  logic [1:0][1:0]      column_status;
  logic [1:0][255:0]    column_data;
  logic                 north_alloc_valid;
  logic                 south_alloc_valid;
  logic [6:0]           column_alloc_line;
  logic [1:0]           column_alloc_stream;
  logic [1:0]           column_alloc_crit;
  logic [51:0]          column_alloc_addr;
  logic                 column_crit_first;
  logic [1:0]           in_credit;
  logic [1:0]           north_credit;
  logic [1:0]           south_credit;
  logic [4:0][1:0]      north_error_count;
  logic [4:0][1:0]      south_error_count;

  sector_column u_column (
    .clk                (clk),
    .rst_n              (core_rst_sync_n),
    .north_sector_valid (sector_valid[COLUMN]),
    .south_sector_valid (sector_valid[COLUMN + 4]),
    .sector_bus         (sector_bus),
    .north_alloc        (north_alloc),
    .south_alloc        (south_alloc),
    .alloc_line         (alloc_line),
    .alloc_stream       (alloc_stream),
    .alloc_crit         (alloc_crit),
    .alloc_addr         (alloc_addr),
    .crit_first         (crit_first),
    .slice_rst_n        (column_rst_n),
    .north_in_valid     (north_in_valid),
    .south_in_valid     (south_in_valid),
    .in_line            (column_line),
    .in_half            (column_half),
    .in_status          (column_status),
    .in_data            (column_data),
    .north_alloc_valid  (north_alloc_valid),
    .south_alloc_valid  (south_alloc_valid),
    .slice_alloc_line   (column_alloc_line),
    .slice_alloc_stream (column_alloc_stream),
    .slice_alloc_crit   (column_alloc_crit),
    .slice_alloc_addr   (column_alloc_addr),
    .slice_crit_first   (column_crit_first),
    .north_in_credit    (NORTH ? in_credit : sibling_credit),
    .south_in_credit    (NORTH ? sibling_credit : in_credit),
    .north_errors       (north_errors),
    .south_errors       (south_errors),
    .north_credit       (north_credit),
    .south_credit       (south_credit),
    .north_error_count  (north_error_count),
    .south_error_count  (south_error_count)
  );

  always_comb begin
    returned_credit             = other_credit;
    returned_credit[COLUMN]     = north_credit;
    returned_credit[COLUMN + 4] = south_credit;
  end

  // ==========================================================================
  // Slice input register and sector queue
  // ==========================================================================

  // The slice's reset register, the one line of rru_slice between its port
  // and these two modules, is repeated here because the rest of the slice
  // is left out.
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= column_rst_n;
  end

  logic [1:0]           slice_in_valid;
  logic [1:0]           ingress_valid;
  logic [1:0][6:0]      ingress_line;
  logic [1:0]           ingress_half;
  logic [1:0][1:0]      ingress_status;
  logic [1:0][255:0]    ingress_data;
  logic                 take_valid;
  logic [6:0]           take_line;
  logic [1:0]           take_stream;
  logic [1:0]           take_crit;
  logic [51:0]          take_addr;
  logic                 slice_crit_first;

  assign slice_in_valid = NORTH ? north_in_valid : south_in_valid;

  slice_ingress u_ingress (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .in_valid       (slice_in_valid),
    .in_line        (column_line),
    .in_half        (column_half),
    .in_status      (column_status),
    .in_data        (column_data),
    .alloc_valid    (NORTH ? north_alloc_valid : south_alloc_valid),
    .alloc_line     (column_alloc_line),
    .alloc_stream   (column_alloc_stream),
    .alloc_crit     (column_alloc_crit),
    .alloc_addr     (column_alloc_addr),
    .cfg_crit_first (column_crit_first),
    .sector_valid   (ingress_valid),
    .sector_line    (ingress_line),
    .sector_half    (ingress_half),
    .sector_status  (ingress_status),
    .sector_data    (ingress_data),
    .take_valid     (take_valid),
    .take_line      (take_line),
    .take_stream    (take_stream),
    .take_crit      (take_crit),
    .take_addr      (take_addr),
    .crit_first     (slice_crit_first)
  );

  logic [1:0]           leave;
  logic [1:0][6:0]      leave_line;
  logic [1:0]           leave_half;
  logic [1:0][1:0]      leave_status;
  logic [1:0][1:0]      leave_bank;
  logic [1:0][255:0]    leave_data;

  sector_queue u_queue (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .in_valid     (ingress_valid),
    .in_line      (ingress_line),
    .in_half      (ingress_half),
    .in_status    (ingress_status),
    .in_data      (ingress_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .leave        (leave),
    .leave_line   (leave_line),
    .leave_half   (leave_half),
    .leave_status (leave_status),
    .leave_bank   (leave_bank),
    .leave_data   (leave_data),
    .credit       (in_credit)
  );

  // ==========================================================================
  // Reset from power-up
  // ==========================================================================

  // Cycles since power-up, saturating at 3
  logic [1:0] settle = 2'd0;

  always_ff @(posedge clk) begin
    if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  logic armed;

  assign armed = (settle == 2'd3);

  // Every register of the RTL powers up free. The core reset is low in the
  // first cycle and free after it, so a reset may be as short as one clock
  // edge and may come again at any time.
  always_comb begin
    if (settle == 2'd0) begin
      assume (!core_rst_n);
    end
  end

  // ==========================================================================
  // Loop stages
  // ==========================================================================

  logic [5:0] strip_credit;
  logic [5:0] column_credit;
  logic [5:0] issued;
  logic [5:0] column_sectors;
  logic [5:0] incoming;
  logic [5:0] queued;
  logic [5:0] queue_credit;
  logic [5:0] loop_total;
  logic [5:0] queue_total;

  assign strip_credit   = {2'b0, u_slot_decode.sector_credit[SLICE]};
  assign column_credit  = {4'b0, returned_credit[SLICE]};
  assign issued         = {5'b0, sector_valid[SLICE][0]} + {5'b0, sector_valid[SLICE][1]};
  assign column_sectors = {5'b0, slice_in_valid[0]} + {5'b0, slice_in_valid[1]};
  assign incoming       = {4'b0, u_queue.incoming};
  assign queued         = {2'b0, u_queue.count};
  assign queue_credit   = {4'b0, in_credit};
  assign queue_total    = queued + incoming + queue_credit;

`ifdef DROP_COLUMN_CREDIT
  assign loop_total = strip_credit + issued + column_sectors + queue_total;
`else
  assign loop_total = strip_credit + column_credit + issued + column_sectors + queue_total;
`endif

  // Reset phase: synchronizer stages, column reset and slice reset. The
  // stages read low in every cycle in which the port is low, since the
  // synchronizer's reset is asynchronous.
  logic [3:0] phase;

  assign phase = {u_core_reset_sync.stage1, u_core_reset_sync.stage2, column_rst_n, slice_rst_n};

  logic top_clear;
  logic slice_clear;

  assign top_clear   = strip_credit == 6'd8 && column_credit == 6'd0 && issued == 6'd0 && column_sectors == 6'd0;
  assign slice_clear = queue_total == 6'd0;

  // ==========================================================================
  // Credit bound
  // ==========================================================================

  // A reset edge of the slice clears the queue, so the first cycle after
  // one is covered before the loop has settled.
  logic slice_rst_n_before;

  always_ff @(posedge clk) begin
    slice_rst_n_before <= slice_rst_n;
  end

  always_comb begin
    if (slice_rst_n && (armed || (settle != 2'd0 && !slice_rst_n_before))) begin
      assert (queue_total <= LIMIT);
    end
  end

`ifndef BOUND_ONLY

  // slot_decode's credit_in_range for this slice
  always_comb begin
    if (armed) begin
      assert (u_slot_decode.credit_kept[SLICE] <= 4'd8);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Power-up: the top is cleared by the first edge, the slice by the third
  always_comb begin
    if (settle == 2'd1) begin
      assert (!u_core_reset_sync.stage1 && !u_core_reset_sync.stage2 && !column_rst_n);
      assert (top_clear);
    end
    if (settle == 2'd2) begin
      assert (!u_core_reset_sync.stage2 && !column_rst_n && !slice_rst_n);
      assert (top_clear && incoming == 6'd0);
    end
  end

  // Each phase and the loop in it. The slice leaves reset two cycles after
  // the top, so the top can only issue into a slice that has been cleared,
  // and a reset that begins holds the column's credit register clear until
  // the queue's credits are gone.
  always_comb begin
    if (armed) begin
      case (phase)
        // The phases with both stages low and the column reset high are the
        // first cycle of a reset, which the port alone shows.
        4'b1111, 4'b0011: begin
          assert (core_rst_n == phase[3]);
          assert (loop_total == 6'd8);
        end
        4'b1110, 4'b0010: begin
          assert (core_rst_n == phase[3]);
          assert (strip_credit + issued == 6'd8);
          assert (column_credit == 6'd0 && column_sectors == 6'd0 && slice_clear);
        end
        4'b1100: begin
          assert (top_clear && slice_clear);
        end
        4'b1000, 4'b0000: begin
          assert (top_clear && incoming == 6'd0 && queue_total <= 6'd8);
        end
        4'b0001: begin
          assert (top_clear && queue_total <= 6'd8);
        end
        default: begin
          assert (1'b0);
        end
      endcase
    end
  end

`endif

endmodule
