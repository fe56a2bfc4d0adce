// ============================================================================
// longan_rru.sv  read-return unpacker top level
// ============================================================================

module longan_rru (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  fab_clk,
  input  logic                  fab_rst_n,

  // Link layer
  input  logic                  flit_valid,
  input  logic [543:0]          flit_data,
  output logic                  credit_return,

  // Request side
  input  logic                  alloc_valid,
  input  logic [9:0]            alloc_tag,
  input  logic [1:0]            alloc_stream,
  input  logic [1:0]            alloc_crit,
  input  logic [51:0]           alloc_addr,

  // Return buses, one for each slice
  output logic [7:0]            ret_valid,
  input  logic [7:0]            ret_ready,
  output logic [7:0][255:0]     ret_data,
  output logic [7:0][6:0]       ret_line,
  output logic [7:0][1:0]       ret_stream,
  output logic [7:0][7:0]       ret_seq,
  output logic [7:0][51:0]      ret_addr,
  output logic [7:0]            ret_half,
  output logic [7:0][1:0]       ret_chunk,
  output logic [7:0]            ret_last,
  output logic [7:0]            ret_error,

  // AHB-Lite configuration port
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // Scan
  input  logic                  scan_en,
  input  logic [36:0]           scan_in,
  output logic [36:0]           scan_out
);

  localparam int ERR_UNALLOC   = 0;
  localparam int ERR_DUPLICATE = 1;
  localparam int ERR_BUSY      = 2;
  localparam int ERR_POISON    = 3;
  localparam int ERR_STATUS    = 4;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // West end: flit ingress, issue and allocation
  // --------------------------------------------------------------------------

  logic                 issue;
  logic                 head_valid;
  logic [7:0]           head_hit0;
  logic [7:0]           head_hit1;
  logic                 head_unknown;
  logic [531:0]         head_bus;
  logic [1:0]           head_stale;
  logic [7:0]           last_taken;
  logic [7:0][6:0]      last_taken_line;
  logic                 nocredit_event;
  logic                 type_event;
  logic [7:0][1:0]      sector_valid;
  logic [531:0]         sector_bus;
  logic [1:0]           sector_stale;
  logic [7:0][1:0]      returned_credit;

  flit_ingress u_flit_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .credit_return  (credit_return),
    .issue          (issue),
    .head_valid     (head_valid),
    .head_hit0      (head_hit0),
    .head_hit1      (head_hit1),
    .head_unknown   (head_unknown),
    .head_bus       (head_bus),
    .head_stale     (head_stale),
    .last_taken     (last_taken),
    .last_taken_line (last_taken_line),
    .nocredit_event (nocredit_event)
  );

  slot_decode u_slot_decode (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .head_valid      (head_valid),
    .head_hit0       (head_hit0),
    .head_hit1       (head_hit1),
    .head_unknown    (head_unknown),
    .head_bus        (head_bus),
    .head_stale      (head_stale),
    .issue           (issue),
    .returned_credit (returned_credit),
    .sector_valid    (sector_valid),
    .sector_bus      (sector_bus),
    .sector_stale    (sector_stale),
    .type_event      (type_event)
  );

  logic [7:0]           slice_alloc;
  logic [6:0]           alloc_line_q;
  logic [1:0]           alloc_stream_q;
  logic [1:0]           alloc_crit_q;
  logic [51:0]          alloc_addr_q;

  tag_alloc u_tag_alloc (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .alloc_valid  (alloc_valid),
    .alloc_tag    (alloc_tag),
    .alloc_stream (alloc_stream),
    .alloc_crit   (alloc_crit),
    .alloc_addr   (alloc_addr),
    .slice_alloc  (slice_alloc),
    .line         (alloc_line_q),
    .stream       (alloc_stream_q),
    .crit         (alloc_crit_q),
    .addr         (alloc_addr_q)
  );

  // --------------------------------------------------------------------------
  // East end: register port and error counters
  // --------------------------------------------------------------------------

  logic [6:0][31:0]     error_count;
  logic [6:0]           error_clear;
  logic                 cfg_crit_first;
  logic [7:0][4:0][1:0] slice_errors;
  logic [7:0][4:0][1:0] returned_errors;

  ahb_regs u_ahb_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .count          (error_count),
    .count_clear    (error_clear),
    .cfg_crit_first (cfg_crit_first)
  );

  error_counters u_error_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .type_event     (type_event),
    .nocredit_event (nocredit_event),
    .slice_errors   (returned_errors),
    .clear          (error_clear),
    .count          (error_count)
  );

  // --------------------------------------------------------------------------
  // Column registers
  // --------------------------------------------------------------------------

  logic [3:0]                   column_rst_n;
  logic [3:0][1:0][6:0]         column_line;
  logic [3:0][1:0]              column_half;
  logic [3:0][1:0][1:0]         column_status;
  logic [3:0][1:0][255:0]       column_data;
  logic [3:0][1:0]              column_stale;
  logic [3:0][6:0]              column_alloc_line;
  logic [3:0][1:0]              column_alloc_stream;
  logic [3:0][1:0]              column_alloc_crit;
  logic [3:0][51:0]             column_alloc_addr;
  logic [3:0]                   column_crit_first;
  logic [7:0][1:0]              slice_in_valid;
  logic [7:0]                   slice_alloc_valid;
  logic [7:0][1:0]              slice_in_credit;

  sector_column u_column0 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .north_sector_valid (sector_valid[0]),
    .south_sector_valid (sector_valid[4]),
    .sector_bus         (sector_bus),
    .sector_stale       (sector_stale),
    .north_alloc        (slice_alloc[0]),
    .south_alloc        (slice_alloc[4]),
    .alloc_line         (alloc_line_q),
    .alloc_stream       (alloc_stream_q),
    .alloc_crit         (alloc_crit_q),
    .alloc_addr         (alloc_addr_q),
    .crit_first         (cfg_crit_first),
    .slice_rst_n        (column_rst_n[0]),
    .north_in_valid     (slice_in_valid[0]),
    .south_in_valid     (slice_in_valid[4]),
    .in_line            (column_line[0]),
    .in_half            (column_half[0]),
    .in_status          (column_status[0]),
    .in_data            (column_data[0]),
    .in_stale           (column_stale[0]),
    .north_alloc_valid  (slice_alloc_valid[0]),
    .south_alloc_valid  (slice_alloc_valid[4]),
    .slice_alloc_line   (column_alloc_line[0]),
    .slice_alloc_stream (column_alloc_stream[0]),
    .slice_alloc_crit   (column_alloc_crit[0]),
    .slice_alloc_addr   (column_alloc_addr[0]),
    .slice_crit_first   (column_crit_first[0]),
    .north_in_credit    (slice_in_credit[0]),
    .south_in_credit    (slice_in_credit[4]),
    .north_errors       (slice_errors[0]),
    .south_errors       (slice_errors[4]),
    .north_ret_valid    (ret_valid[0]),
    .north_ret_ready    (ret_ready[0]),
    .north_ret_last     (ret_last[0]),
    .north_ret_line     (ret_line[0]),
    .south_ret_valid    (ret_valid[4]),
    .south_ret_ready    (ret_ready[4]),
    .south_ret_last     (ret_last[4]),
    .south_ret_line     (ret_line[4]),
    .north_credit       (returned_credit[0]),
    .south_credit       (returned_credit[4]),
    .north_error_count  (returned_errors[0]),
    .south_error_count  (returned_errors[4]),
    .north_last_taken      (last_taken[0]),
    .north_last_taken_line (last_taken_line[0]),
    .south_last_taken      (last_taken[4]),
    .south_last_taken_line (last_taken_line[4])
  );

  sector_column u_column1 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .north_sector_valid (sector_valid[1]),
    .south_sector_valid (sector_valid[5]),
    .sector_bus         (sector_bus),
    .sector_stale       (sector_stale),
    .north_alloc        (slice_alloc[1]),
    .south_alloc        (slice_alloc[5]),
    .alloc_line         (alloc_line_q),
    .alloc_stream       (alloc_stream_q),
    .alloc_crit         (alloc_crit_q),
    .alloc_addr         (alloc_addr_q),
    .crit_first         (cfg_crit_first),
    .slice_rst_n        (column_rst_n[1]),
    .north_in_valid     (slice_in_valid[1]),
    .south_in_valid     (slice_in_valid[5]),
    .in_line            (column_line[1]),
    .in_half            (column_half[1]),
    .in_status          (column_status[1]),
    .in_data            (column_data[1]),
    .in_stale           (column_stale[1]),
    .north_alloc_valid  (slice_alloc_valid[1]),
    .south_alloc_valid  (slice_alloc_valid[5]),
    .slice_alloc_line   (column_alloc_line[1]),
    .slice_alloc_stream (column_alloc_stream[1]),
    .slice_alloc_crit   (column_alloc_crit[1]),
    .slice_alloc_addr   (column_alloc_addr[1]),
    .slice_crit_first   (column_crit_first[1]),
    .north_in_credit    (slice_in_credit[1]),
    .south_in_credit    (slice_in_credit[5]),
    .north_errors       (slice_errors[1]),
    .south_errors       (slice_errors[5]),
    .north_ret_valid    (ret_valid[1]),
    .north_ret_ready    (ret_ready[1]),
    .north_ret_last     (ret_last[1]),
    .north_ret_line     (ret_line[1]),
    .south_ret_valid    (ret_valid[5]),
    .south_ret_ready    (ret_ready[5]),
    .south_ret_last     (ret_last[5]),
    .south_ret_line     (ret_line[5]),
    .north_credit       (returned_credit[1]),
    .south_credit       (returned_credit[5]),
    .north_error_count  (returned_errors[1]),
    .south_error_count  (returned_errors[5]),
    .north_last_taken      (last_taken[1]),
    .north_last_taken_line (last_taken_line[1]),
    .south_last_taken      (last_taken[5]),
    .south_last_taken_line (last_taken_line[5])
  );

  sector_column u_column2 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .north_sector_valid (sector_valid[2]),
    .south_sector_valid (sector_valid[6]),
    .sector_bus         (sector_bus),
    .sector_stale       (sector_stale),
    .north_alloc        (slice_alloc[2]),
    .south_alloc        (slice_alloc[6]),
    .alloc_line         (alloc_line_q),
    .alloc_stream       (alloc_stream_q),
    .alloc_crit         (alloc_crit_q),
    .alloc_addr         (alloc_addr_q),
    .crit_first         (cfg_crit_first),
    .slice_rst_n        (column_rst_n[2]),
    .north_in_valid     (slice_in_valid[2]),
    .south_in_valid     (slice_in_valid[6]),
    .in_line            (column_line[2]),
    .in_half            (column_half[2]),
    .in_status          (column_status[2]),
    .in_data            (column_data[2]),
    .in_stale           (column_stale[2]),
    .north_alloc_valid  (slice_alloc_valid[2]),
    .south_alloc_valid  (slice_alloc_valid[6]),
    .slice_alloc_line   (column_alloc_line[2]),
    .slice_alloc_stream (column_alloc_stream[2]),
    .slice_alloc_crit   (column_alloc_crit[2]),
    .slice_alloc_addr   (column_alloc_addr[2]),
    .slice_crit_first   (column_crit_first[2]),
    .north_in_credit    (slice_in_credit[2]),
    .south_in_credit    (slice_in_credit[6]),
    .north_errors       (slice_errors[2]),
    .south_errors       (slice_errors[6]),
    .north_ret_valid    (ret_valid[2]),
    .north_ret_ready    (ret_ready[2]),
    .north_ret_last     (ret_last[2]),
    .north_ret_line     (ret_line[2]),
    .south_ret_valid    (ret_valid[6]),
    .south_ret_ready    (ret_ready[6]),
    .south_ret_last     (ret_last[6]),
    .south_ret_line     (ret_line[6]),
    .north_credit       (returned_credit[2]),
    .south_credit       (returned_credit[6]),
    .north_error_count  (returned_errors[2]),
    .south_error_count  (returned_errors[6]),
    .north_last_taken      (last_taken[2]),
    .north_last_taken_line (last_taken_line[2]),
    .south_last_taken      (last_taken[6]),
    .south_last_taken_line (last_taken_line[6])
  );

  sector_column u_column3 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .north_sector_valid (sector_valid[3]),
    .south_sector_valid (sector_valid[7]),
    .sector_bus         (sector_bus),
    .sector_stale       (sector_stale),
    .north_alloc        (slice_alloc[3]),
    .south_alloc        (slice_alloc[7]),
    .alloc_line         (alloc_line_q),
    .alloc_stream       (alloc_stream_q),
    .alloc_crit         (alloc_crit_q),
    .alloc_addr         (alloc_addr_q),
    .crit_first         (cfg_crit_first),
    .slice_rst_n        (column_rst_n[3]),
    .north_in_valid     (slice_in_valid[3]),
    .south_in_valid     (slice_in_valid[7]),
    .in_line            (column_line[3]),
    .in_half            (column_half[3]),
    .in_status          (column_status[3]),
    .in_data            (column_data[3]),
    .in_stale           (column_stale[3]),
    .north_alloc_valid  (slice_alloc_valid[3]),
    .south_alloc_valid  (slice_alloc_valid[7]),
    .slice_alloc_line   (column_alloc_line[3]),
    .slice_alloc_stream (column_alloc_stream[3]),
    .slice_alloc_crit   (column_alloc_crit[3]),
    .slice_alloc_addr   (column_alloc_addr[3]),
    .slice_crit_first   (column_crit_first[3]),
    .north_in_credit    (slice_in_credit[3]),
    .south_in_credit    (slice_in_credit[7]),
    .north_errors       (slice_errors[3]),
    .south_errors       (slice_errors[7]),
    .north_ret_valid    (ret_valid[3]),
    .north_ret_ready    (ret_ready[3]),
    .north_ret_last     (ret_last[3]),
    .north_ret_line     (ret_line[3]),
    .south_ret_valid    (ret_valid[7]),
    .south_ret_ready    (ret_ready[7]),
    .south_ret_last     (ret_last[7]),
    .south_ret_line     (ret_line[7]),
    .north_credit       (returned_credit[3]),
    .south_credit       (returned_credit[7]),
    .north_error_count  (returned_errors[3]),
    .south_error_count  (returned_errors[7]),
    .north_last_taken      (last_taken[3]),
    .north_last_taken_line (last_taken_line[3]),
    .south_last_taken      (last_taken[7]),
    .south_last_taken_line (last_taken_line[7])
  );

  // --------------------------------------------------------------------------
  // Slices, north row 0 to 3 and south row 4 to 7
  // --------------------------------------------------------------------------

  rru_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[0]),
    .in_valid       (slice_in_valid[0]),
    .in_line        (column_line[0]),
    .in_half        (column_half[0]),
    .in_status      (column_status[0]),
    .in_data        (column_data[0]),
    .in_stale       (column_stale[0]),
    .in_credit      (slice_in_credit[0]),
    .alloc_valid    (slice_alloc_valid[0]),
    .alloc_line     (column_alloc_line[0]),
    .alloc_stream   (column_alloc_stream[0]),
    .alloc_crit     (column_alloc_crit[0]),
    .alloc_addr     (column_alloc_addr[0]),
    .cfg_crit_first (column_crit_first[0]),
    .err_unalloc    (slice_errors[0][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[0][ERR_DUPLICATE]),
    .err_busy       (slice_errors[0][ERR_BUSY]),
    .err_poison     (slice_errors[0][ERR_POISON]),
    .err_status     (slice_errors[0][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .ret_valid      (ret_valid[0]),
    .ret_ready      (ret_ready[0]),
    .ret_data       (ret_data[0]),
    .ret_line       (ret_line[0]),
    .ret_stream     (ret_stream[0]),
    .ret_seq        (ret_seq[0]),
    .ret_addr       (ret_addr[0]),
    .ret_half       (ret_half[0]),
    .ret_chunk      (ret_chunk[0]),
    .ret_last       (ret_last[0]),
    .ret_error      (ret_error[0])
  );

  rru_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[1]),
    .in_valid       (slice_in_valid[1]),
    .in_line        (column_line[1]),
    .in_half        (column_half[1]),
    .in_status      (column_status[1]),
    .in_data        (column_data[1]),
    .in_stale       (column_stale[1]),
    .in_credit      (slice_in_credit[1]),
    .alloc_valid    (slice_alloc_valid[1]),
    .alloc_line     (column_alloc_line[1]),
    .alloc_stream   (column_alloc_stream[1]),
    .alloc_crit     (column_alloc_crit[1]),
    .alloc_addr     (column_alloc_addr[1]),
    .cfg_crit_first (column_crit_first[1]),
    .err_unalloc    (slice_errors[1][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[1][ERR_DUPLICATE]),
    .err_busy       (slice_errors[1][ERR_BUSY]),
    .err_poison     (slice_errors[1][ERR_POISON]),
    .err_status     (slice_errors[1][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ret_valid      (ret_valid[1]),
    .ret_ready      (ret_ready[1]),
    .ret_data       (ret_data[1]),
    .ret_line       (ret_line[1]),
    .ret_stream     (ret_stream[1]),
    .ret_seq        (ret_seq[1]),
    .ret_addr       (ret_addr[1]),
    .ret_half       (ret_half[1]),
    .ret_chunk      (ret_chunk[1]),
    .ret_last       (ret_last[1]),
    .ret_error      (ret_error[1])
  );

  rru_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[2]),
    .in_valid       (slice_in_valid[2]),
    .in_line        (column_line[2]),
    .in_half        (column_half[2]),
    .in_status      (column_status[2]),
    .in_data        (column_data[2]),
    .in_stale       (column_stale[2]),
    .in_credit      (slice_in_credit[2]),
    .alloc_valid    (slice_alloc_valid[2]),
    .alloc_line     (column_alloc_line[2]),
    .alloc_stream   (column_alloc_stream[2]),
    .alloc_crit     (column_alloc_crit[2]),
    .alloc_addr     (column_alloc_addr[2]),
    .cfg_crit_first (column_crit_first[2]),
    .err_unalloc    (slice_errors[2][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[2][ERR_DUPLICATE]),
    .err_busy       (slice_errors[2][ERR_BUSY]),
    .err_poison     (slice_errors[2][ERR_POISON]),
    .err_status     (slice_errors[2][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ret_valid      (ret_valid[2]),
    .ret_ready      (ret_ready[2]),
    .ret_data       (ret_data[2]),
    .ret_line       (ret_line[2]),
    .ret_stream     (ret_stream[2]),
    .ret_seq        (ret_seq[2]),
    .ret_addr       (ret_addr[2]),
    .ret_half       (ret_half[2]),
    .ret_chunk      (ret_chunk[2]),
    .ret_last       (ret_last[2]),
    .ret_error      (ret_error[2])
  );

  rru_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[3]),
    .in_valid       (slice_in_valid[3]),
    .in_line        (column_line[3]),
    .in_half        (column_half[3]),
    .in_status      (column_status[3]),
    .in_data        (column_data[3]),
    .in_stale       (column_stale[3]),
    .in_credit      (slice_in_credit[3]),
    .alloc_valid    (slice_alloc_valid[3]),
    .alloc_line     (column_alloc_line[3]),
    .alloc_stream   (column_alloc_stream[3]),
    .alloc_crit     (column_alloc_crit[3]),
    .alloc_addr     (column_alloc_addr[3]),
    .cfg_crit_first (column_crit_first[3]),
    .err_unalloc    (slice_errors[3][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[3][ERR_DUPLICATE]),
    .err_busy       (slice_errors[3][ERR_BUSY]),
    .err_poison     (slice_errors[3][ERR_POISON]),
    .err_status     (slice_errors[3][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ret_valid      (ret_valid[3]),
    .ret_ready      (ret_ready[3]),
    .ret_data       (ret_data[3]),
    .ret_line       (ret_line[3]),
    .ret_stream     (ret_stream[3]),
    .ret_seq        (ret_seq[3]),
    .ret_addr       (ret_addr[3]),
    .ret_half       (ret_half[3]),
    .ret_chunk      (ret_chunk[3]),
    .ret_last       (ret_last[3]),
    .ret_error      (ret_error[3])
  );

  rru_slice u_slice4 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[0]),
    .in_valid       (slice_in_valid[4]),
    .in_line        (column_line[0]),
    .in_half        (column_half[0]),
    .in_status      (column_status[0]),
    .in_data        (column_data[0]),
    .in_stale       (column_stale[0]),
    .in_credit      (slice_in_credit[4]),
    .alloc_valid    (slice_alloc_valid[4]),
    .alloc_line     (column_alloc_line[0]),
    .alloc_stream   (column_alloc_stream[0]),
    .alloc_crit     (column_alloc_crit[0]),
    .alloc_addr     (column_alloc_addr[0]),
    .cfg_crit_first (column_crit_first[0]),
    .err_unalloc    (slice_errors[4][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[4][ERR_DUPLICATE]),
    .err_busy       (slice_errors[4][ERR_BUSY]),
    .err_poison     (slice_errors[4][ERR_POISON]),
    .err_status     (slice_errors[4][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ret_valid      (ret_valid[4]),
    .ret_ready      (ret_ready[4]),
    .ret_data       (ret_data[4]),
    .ret_line       (ret_line[4]),
    .ret_stream     (ret_stream[4]),
    .ret_seq        (ret_seq[4]),
    .ret_addr       (ret_addr[4]),
    .ret_half       (ret_half[4]),
    .ret_chunk      (ret_chunk[4]),
    .ret_last       (ret_last[4]),
    .ret_error      (ret_error[4])
  );

  rru_slice u_slice5 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[1]),
    .in_valid       (slice_in_valid[5]),
    .in_line        (column_line[1]),
    .in_half        (column_half[1]),
    .in_status      (column_status[1]),
    .in_data        (column_data[1]),
    .in_stale       (column_stale[1]),
    .in_credit      (slice_in_credit[5]),
    .alloc_valid    (slice_alloc_valid[5]),
    .alloc_line     (column_alloc_line[1]),
    .alloc_stream   (column_alloc_stream[1]),
    .alloc_crit     (column_alloc_crit[1]),
    .alloc_addr     (column_alloc_addr[1]),
    .cfg_crit_first (column_crit_first[1]),
    .err_unalloc    (slice_errors[5][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[5][ERR_DUPLICATE]),
    .err_busy       (slice_errors[5][ERR_BUSY]),
    .err_poison     (slice_errors[5][ERR_POISON]),
    .err_status     (slice_errors[5][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .ret_valid      (ret_valid[5]),
    .ret_ready      (ret_ready[5]),
    .ret_data       (ret_data[5]),
    .ret_line       (ret_line[5]),
    .ret_stream     (ret_stream[5]),
    .ret_seq        (ret_seq[5]),
    .ret_addr       (ret_addr[5]),
    .ret_half       (ret_half[5]),
    .ret_chunk      (ret_chunk[5]),
    .ret_last       (ret_last[5]),
    .ret_error      (ret_error[5])
  );

  rru_slice u_slice6 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[2]),
    .in_valid       (slice_in_valid[6]),
    .in_line        (column_line[2]),
    .in_half        (column_half[2]),
    .in_status      (column_status[2]),
    .in_data        (column_data[2]),
    .in_stale       (column_stale[2]),
    .in_credit      (slice_in_credit[6]),
    .alloc_valid    (slice_alloc_valid[6]),
    .alloc_line     (column_alloc_line[2]),
    .alloc_stream   (column_alloc_stream[2]),
    .alloc_crit     (column_alloc_crit[2]),
    .alloc_addr     (column_alloc_addr[2]),
    .cfg_crit_first (column_crit_first[2]),
    .err_unalloc    (slice_errors[6][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[6][ERR_DUPLICATE]),
    .err_busy       (slice_errors[6][ERR_BUSY]),
    .err_poison     (slice_errors[6][ERR_POISON]),
    .err_status     (slice_errors[6][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .ret_valid      (ret_valid[6]),
    .ret_ready      (ret_ready[6]),
    .ret_data       (ret_data[6]),
    .ret_line       (ret_line[6]),
    .ret_stream     (ret_stream[6]),
    .ret_seq        (ret_seq[6]),
    .ret_addr       (ret_addr[6]),
    .ret_half       (ret_half[6]),
    .ret_chunk      (ret_chunk[6]),
    .ret_last       (ret_last[6]),
    .ret_error      (ret_error[6])
  );

  rru_slice u_slice7 (
    .core_clk       (core_clk),
    .core_rst_n     (column_rst_n[3]),
    .in_valid       (slice_in_valid[7]),
    .in_line        (column_line[3]),
    .in_half        (column_half[3]),
    .in_status      (column_status[3]),
    .in_data        (column_data[3]),
    .in_stale       (column_stale[3]),
    .in_credit      (slice_in_credit[7]),
    .alloc_valid    (slice_alloc_valid[7]),
    .alloc_line     (column_alloc_line[3]),
    .alloc_stream   (column_alloc_stream[3]),
    .alloc_crit     (column_alloc_crit[3]),
    .alloc_addr     (column_alloc_addr[3]),
    .cfg_crit_first (column_crit_first[3]),
    .err_unalloc    (slice_errors[7][ERR_UNALLOC]),
    .err_duplicate  (slice_errors[7][ERR_DUPLICATE]),
    .err_busy       (slice_errors[7][ERR_BUSY]),
    .err_poison     (slice_errors[7][ERR_POISON]),
    .err_status     (slice_errors[7][ERR_STATUS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .ret_valid      (ret_valid[7]),
    .ret_ready      (ret_ready[7]),
    .ret_data       (ret_data[7]),
    .ret_line       (ret_line[7]),
    .ret_stream     (ret_stream[7]),
    .ret_seq        (ret_seq[7]),
    .ret_addr       (ret_addr[7]),
    .ret_half       (ret_half[7]),
    .ret_chunk      (ret_chunk[7]),
    .ret_last       (ret_last[7]),
    .ret_error      (ret_error[7])
  );

  // --------------------------------------------------------------------------
  // Strip scan chains
  // --------------------------------------------------------------------------

  // The strip's own chains are stitched after placement, so their inputs
  // have no reader here and their outputs are tied low until then.
  assign scan_out[36:32] = 5'd0;

  // Transfer size is not decoded, since every access is a word access.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{ahb_hsize, scan_in[36:32]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
