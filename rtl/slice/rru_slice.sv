// ============================================================================
// rru_slice.sv  reorder slice, hardened eight times
// ============================================================================

module rru_slice #(
  parameter int LINES = 128
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // Ingress sectors from the strip
  input  logic [1:0]            in_valid,
  input  logic [1:0][6:0]       in_line,
  input  logic [1:0]            in_half,
  input  logic [1:0][1:0]       in_status,
  input  logic [1:0][255:0]     in_data,
  input  logic [1:0]            in_stale,
  output logic [1:0]            in_credit,

  // Tag allocation
  input  logic                  alloc_valid,
  input  logic [6:0]            alloc_line,
  input  logic [1:0]            alloc_stream,
  input  logic [1:0]            alloc_crit,
  input  logic [51:0]           alloc_addr,

  // Control and error counts
  input  logic                  cfg_crit_first,
  output logic [1:0]            err_unalloc,
  output logic [1:0]            err_duplicate,
  output logic [1:0]            err_busy,
  output logic [1:0]            err_poison,
  output logic [1:0]            err_status,

  // Scan
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out,

  // Return bus to the core cluster
  output logic                  ret_valid,
  input  logic                  ret_ready,
  output logic [255:0]          ret_data,
  output logic [6:0]            ret_line,
  output logic [1:0]            ret_stream,
  output logic [7:0]            ret_seq,
  output logic [51:0]           ret_addr,
  output logic                  ret_half,
  output logic [1:0]            ret_chunk,
  output logic                  ret_last,
  output logic                  ret_error
);

  // Reset copy
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = 4'b0000;

  // ==========================================================================
  // S1 input registers
  // ==========================================================================

  logic [1:0]        sector_valid;
  logic [1:0][6:0]   sector_line;
  logic [1:0]        sector_half;
  logic [1:0][1:0]   sector_status;
  logic [1:0][255:0] sector_data;
  logic [1:0]        sector_stale;
  logic              take_valid;
  logic [6:0]        take_line;
  logic [1:0]        take_stream;
  logic [1:0]        take_crit;
  logic [51:0]       take_addr;
  logic              crit_first;

  slice_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_line        (in_line),
    .in_half        (in_half),
    .in_status      (in_status),
    .in_data        (in_data),
    .in_stale       (in_stale),
    .alloc_valid    (alloc_valid),
    .alloc_line     (alloc_line),
    .alloc_stream   (alloc_stream),
    .alloc_crit     (alloc_crit),
    .alloc_addr     (alloc_addr),
    .cfg_crit_first (cfg_crit_first),
    .sector_valid   (sector_valid),
    .sector_line    (sector_line),
    .sector_half    (sector_half),
    .sector_status  (sector_status),
    .sector_data    (sector_data),
    .sector_stale   (sector_stale),
    .take_valid     (take_valid),
    .take_line      (take_line),
    .take_stream    (take_stream),
    .take_crit      (take_crit),
    .take_addr      (take_addr),
    .crit_first     (crit_first)
  );

  // ==========================================================================
  // Last beats taken
  // ==========================================================================

  // A sector that was sent before the beat with ret_last of its line was
  // taken belongs to that use of the line, and must not be taken into the
  // next one. The strip marks such sectors up to two cycles before they
  // reach the slice's port, and the slice marks them from there on, by the
  // taken last beats of the last two cycles at S1 and of the last cycle in
  // the queue and at S3.
  logic       last_taken;
  logic [6:0] last_taken_line;
  logic       last_taken_before;
  logic [6:0] last_taken_before_line;
  logic       beat_taken;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_taken        <= 1'b0;
      last_taken_before <= 1'b0;
    end else begin
      last_taken        <= beat_taken & ret_last;
      last_taken_before <= last_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_taken & ret_last) begin
      last_taken_line <= ret_line;
    end
    if (last_taken) begin
      last_taken_before_line <= last_taken_line;
    end
  end

  logic [1:0] entry_stale;

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry_stale
    assign entry_stale[slot] = sector_stale[slot]
                             | (last_taken && last_taken_line == sector_line[slot])
                             | (last_taken_before && last_taken_before_line == sector_line[slot]);
  end

  // ==========================================================================
  // S2 sector queue
  // ==========================================================================

  logic [1:0]        leave;
  logic [1:0][6:0]   queue_line;
  logic [1:0]        queue_half;
  logic [1:0][1:0]   queue_status;
  logic [1:0][1:0]   queue_bank;
  logic [1:0][255:0] queue_data;
  logic [1:0]        queue_stale;
  logic [1:0]        leave_stale;
  logic              pick_valid;
  logic [1:0]        pick_bank;

  sector_queue u_queue (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .in_valid     (sector_valid),
    .in_line      (sector_line),
    .in_half      (sector_half),
    .in_status    (sector_status),
    .in_data      (sector_data),
    .in_stale     (entry_stale),
    .taken_valid  (last_taken),
    .taken_line   (last_taken_line),
    .read_valid   (pick_valid),
    .read_bank    (pick_bank),
    .leave        (leave),
    .leave_line   (queue_line),
    .leave_half   (queue_half),
    .leave_status (queue_status),
    .leave_bank   (queue_bank),
    .leave_data   (queue_data),
    .leave_stale  (queue_stale),
    .credit       (in_credit)
  );

  // ==========================================================================
  // S3 bank write and line state
  // ==========================================================================

  for (genvar slot = 0; slot < 2; slot++) begin : g_leave_stale
    assign leave_stale[slot] = queue_stale[slot] | (last_taken && last_taken_line == queue_line[slot]);
  end

  logic [1:0]        sector_new;
  logic              alloc_take;
  logic [1:0]        pick_stream;
  logic [6:0]        pick_line;
  logic              pick_half;
  logic              pick_last;
  logic [1:0]        pick_chunk;
  logic [7:0]        pick_seq;
  logic [51:0]       pick_addr;
  logic              pick_poison;
  logic [3:0]        head_loaded;
  logic [3:0][6:0]   head_line;
  logic [3:0][1:0]   head_crit;
  logic [3:0][7:0]   head_seq;
  logic [3:0][51:0]  head_addr;
  logic [3:0][1:0]   head_sent;
  logic [3:0][1:0]   head_arrived;
  logic              link_write;
  logic [6:0]        link_write_line;
  logic [6:0]        link_read_line;
  logic [6:0]        link_read_value;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][5:0]   bank_addr;
  logic [3:0][255:0] bank_wdata;
  logic [3:0][255:0] bank_rdata;

  bank_control u_bank_control (
    .leave       (leave),
    .leave_line  (queue_line),
    .leave_half  (queue_half),
    .leave_bank  (queue_bank),
    .leave_data  (queue_data),
    .sector_new  (sector_new),
    .pick_valid  (pick_valid),
    .pick_line   (pick_line),
    .pick_half   (pick_half),
    .read_bank   (pick_bank),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata)
  );

  data_bank u_bank0 (
    .clk     (core_clk),
    .test_en (scan_en),
    .enable  (bank_enable[0]),
    .write   (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  data_bank u_bank1 (
    .clk     (core_clk),
    .test_en (scan_en),
    .enable  (bank_enable[1]),
    .write   (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  data_bank u_bank2 (
    .clk     (core_clk),
    .test_en (scan_en),
    .enable  (bank_enable[2]),
    .write   (bank_write[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata[2]),
    .rdata   (bank_rdata[2])
  );

  data_bank u_bank3 (
    .clk     (core_clk),
    .test_en (scan_en),
    .enable  (bank_enable[3]),
    .write   (bank_write[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata[3]),
    .rdata   (bank_rdata[3])
  );

  line_state #(
    .LINES (LINES)
  ) u_line_state (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .leave            (leave),
    .sector_line      (queue_line),
    .sector_half      (queue_half),
    .sector_status    (queue_status),
    .sector_stale     (leave_stale),
    .sector_new       (sector_new),
    .alloc_valid      (take_valid),
    .alloc_line       (take_line),
    .alloc_take       (alloc_take),
    .free_valid       (pick_valid & pick_last),
    .free_line        (pick_line),
    .head_line        (head_line),
    .head_arrived     (head_arrived),
    .poison_line      (pick_line),
    .poison_half      (pick_half),
    .poison           (pick_poison),
    .link_write       (link_write),
    .link_write_line  (link_write_line),
    .link_write_value (take_line),
    .link_read_line   (link_read_line),
    .link_read_value  (link_read_value),
    .err_unalloc      (err_unalloc),
    .err_duplicate    (err_duplicate),
    .err_busy         (err_busy),
    .err_poison       (err_poison),
    .err_status       (err_status)
  );

  // ==========================================================================
  // Streams and tag table
  // ==========================================================================

  logic [3:0]        grant;
  logic              grant_half;
  logic              tag_write;
  logic [6:0]        tag_write_line;
  logic [63:0]       tag_write_data;
  logic [1:0]        tag_read;
  logic [1:0][6:0]   tag_read_line;
  logic [1:0][63:0]  tag_read_data;

  stream_table u_streams (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .alloc_take      (alloc_take),
    .alloc_line      (take_line),
    .alloc_stream    (take_stream),
    .alloc_crit      (take_crit),
    .alloc_addr      (take_addr),
    .grant           (grant),
    .grant_half      (grant_half),
    .pick_valid      (pick_valid),
    .pick_stream     (pick_stream),
    .pick_last       (pick_last),
    .link_write      (link_write),
    .link_write_line (link_write_line),
    .link_read_line  (link_read_line),
    .link_read_value (link_read_value),
    .tag_write       (tag_write),
    .tag_write_line  (tag_write_line),
    .tag_write_data  (tag_write_data),
    .tag_read        (tag_read),
    .tag_read_line   (tag_read_line),
    .tag_read_data   (tag_read_data),
    .head_loaded     (head_loaded),
    .head_line       (head_line),
    .head_crit       (head_crit),
    .head_seq        (head_seq),
    .head_addr       (head_addr),
    .head_sent       (head_sent)
  );

  tag_ram u_tag_a (
    .clk     (core_clk),
    .test_en (scan_en),
    .read    (tag_read[0]),
    .raddr   (tag_read_line[0]),
    .rdata   (tag_read_data[0]),
    .write   (tag_write),
    .waddr   (tag_write_line),
    .wdata   (tag_write_data)
  );

  tag_ram u_tag_b (
    .clk     (core_clk),
    .test_en (scan_en),
    .read    (tag_read[1]),
    .raddr   (tag_read_line[1]),
    .rdata   (tag_read_data[1]),
    .write   (tag_write),
    .waddr   (tag_write_line),
    .wdata   (tag_write_data)
  );

  // ==========================================================================
  // S4 release pick
  // ==========================================================================

  release_pick u_pick (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .crit_first   (crit_first),
    .head_loaded  (head_loaded),
    .head_line    (head_line),
    .head_crit    (head_crit),
    .head_seq     (head_seq),
    .head_addr    (head_addr),
    .head_sent    (head_sent),
    .head_arrived (head_arrived),
    .grant        (grant),
    .grant_half   (grant_half),
    .beat_taken   (beat_taken),
    .pick_valid   (pick_valid),
    .pick_stream  (pick_stream),
    .pick_line    (pick_line),
    .pick_half    (pick_half),
    .pick_last    (pick_last),
    .pick_chunk   (pick_chunk),
    .pick_seq     (pick_seq),
    .pick_addr    (pick_addr)
  );

  // ==========================================================================
  // S5 bank read and S6 output buffer
  // ==========================================================================

  return_buffer u_return (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .pick_valid  (pick_valid),
    .pick_stream (pick_stream),
    .pick_line   (pick_line),
    .pick_half   (pick_half),
    .pick_last   (pick_last),
    .pick_chunk  (pick_chunk),
    .pick_seq    (pick_seq),
    .pick_addr   (pick_addr),
    .pick_bank   (pick_bank),
    .pick_poison (pick_poison),
    .bank_rdata  (bank_rdata),
    .beat_taken  (beat_taken),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_data    (ret_data),
    .ret_line    (ret_line),
    .ret_stream  (ret_stream),
    .ret_seq     (ret_seq),
    .ret_addr    (ret_addr),
    .ret_half    (ret_half),
    .ret_chunk   (ret_chunk),
    .ret_last    (ret_last),
    .ret_error   (ret_error)
  );

endmodule
