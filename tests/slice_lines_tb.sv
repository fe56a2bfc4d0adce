// ============================================================================
// slice_lines_tb.sv  reorder slice testbench at 64 lines
// ============================================================================

module slice_lines_tb;

  timeunit      1ns;
  timeprecision 1ps;

  localparam int LINES    = 64;
  localparam int CREDITS  = 8;
  localparam int WINDOW   = 40;
  localparam int DRAIN    = 2000;
  localparam int TIMEOUT  = 20000;
  localparam int PRINTED  = 40;

  // ==========================================================================
  // Slice and its ports
  // ==========================================================================

  logic                  core_clk   = 1'b0;
  logic                  core_rst_n = 1'b0;

  logic [1:0]            in_valid  = '0;
  logic [1:0][6:0]       in_line   = '0;
  logic [1:0]            in_half   = '0;
  logic [1:0][1:0]       in_status = '0;
  logic [1:0][255:0]     in_data   = '0;
  logic [1:0]            in_stale  = '0;
  logic [1:0]            in_credit;

  logic                  alloc_valid  = 1'b0;
  logic [6:0]            alloc_line   = '0;
  logic [1:0]            alloc_stream = '0;
  logic [1:0]            alloc_crit   = '0;
  logic [51:0]           alloc_addr   = '0;

  logic                  cfg_crit_first = 1'b1;
  logic [1:0]            err_unalloc;
  logic [1:0]            err_duplicate;
  logic [1:0]            err_busy;
  logic [1:0]            err_poison;
  logic [1:0]            err_status;

  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [3:0]            scan_out;

  logic                  ret_valid;
  logic                  ret_ready = 1'b0;
  logic [255:0]          ret_data;
  logic [6:0]            ret_line;
  logic [1:0]            ret_stream;
  logic [7:0]            ret_seq;
  logic [51:0]           ret_addr;
  logic                  ret_half;
  logic [1:0]            ret_chunk;
  logic                  ret_last;
  logic                  ret_error;

  rru_slice #(.LINES(LINES)) dut (.*);

  always #0.5 core_clk = ~core_clk;

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef enum int {UNALLOC, DUPLICATE, BUSY, POISON, STATUS} event_kind_t;

  typedef struct {
    int          line;
    int          seq;
    logic [1:0]  crit;
    logic [51:0] addr;
    int          epoch;
  } line_record_t;

  typedef struct {
    int          line;
    int          half;
    logic [1:0]  status;
    int          epoch;
  } sector_t;

  string        event_names [5] = '{"err_unalloc", "err_duplicate", "err_busy",
                                    "err_poison", "err_status"};
  int           events_wanted [5];
  int           events_seen   [5];
  int           wanted_before [5];
  int           seen_before   [5];

  line_record_t pending       [4][$];
  int           head_beats    [4];
  int           next_seq      [4];
  bit           line_busy     [128];
  bit           half_arrived  [128][2];
  logic [1:0]   half_status   [128][2];

  int           cycle;
  int           failures;
  int           beats_taken;
  int           sectors_sent;
  int           credits_returned;
  bit           running;
  bit           ready_stall;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string check, string wanted, string seen);
    failures++;
    if (failures <= PRINTED) begin
      $display("slice_lines: FAIL %s: expected %s, seen %s (cycle %0d)",
               check, wanted, seen, cycle);
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("slice_lines: PASS");
      $finish;
    end else begin
      $display("slice_lines: FAIL %0d mismatches", failures);
      $fatal(1);
    end
  endtask

  // ==========================================================================
  // Data patterns
  // ==========================================================================

  function automatic logic [127:0] chunk_value(int line, int chunk, int epoch);
    logic [31:0] mix;
    mix = 32'(line) * 32'h9E37_79B1 ^ 32'(chunk) * 32'h85EB_CA6B ^ 32'(epoch) * 32'hC2B2_AE35;
    return {8'(epoch), 8'(line), 8'(chunk), 8'hA5, mix, ~mix, mix ^ 32'h5A5A_0F0F};
  endfunction

  function automatic logic [255:0] sector_value(int line, int half, int epoch);
    return {chunk_value(line, 2 * half + 1, epoch), chunk_value(line, 2 * half, epoch)};
  endfunction

  function automatic logic [51:0] address_of(int line, int epoch);
    return {4'(epoch), 16'(line * 977 + 3), 32'(line) * 32'h0101_0101 ^ 32'hF00D_0000};
  endfunction

  // ==========================================================================
  // Return bus check
  // ==========================================================================

  task automatic check_beat();
    line_record_t head;
    int           stream;
    int           second;
    int           half;
    int           chunk;
    logic [255:0] data;

    stream = int'(ret_stream);
    if (ret_line >= LINES) begin
      fail("beat line in range", $sformatf("below %0d", LINES), $sformatf("line %0d", ret_line));
    end
    if (pending[stream].size() == 0) begin
      fail("beat expected", $sformatf("no beat on stream %0d", stream),
           $sformatf("line %0d half %0d", ret_line, ret_half));
      return;
    end

    head   = pending[stream][0];
    second = head_beats[stream];
    if (second == 0) begin
      half  = head.crit[1];
      chunk = head.crit;
      data  = sector_value(head.line, half, head.epoch);
      if (head.crit[0]) begin
        data = {data[127:0], data[255:128]};
      end
    end else begin
      half  = 1 - head.crit[1];
      chunk = 2 * half;
      data  = sector_value(head.line, half, head.epoch);
    end

    if (ret_line != head.line) begin
      fail($sformatf("stream %0d line order", stream), $sformatf("%0d", head.line),
           $sformatf("%0d", ret_line));
    end
    if (ret_seq != 8'(head.seq)) begin
      fail($sformatf("line %0d ret_seq", head.line), $sformatf("%0d", 8'(head.seq)),
           $sformatf("%0d", ret_seq));
    end
    if (ret_addr != head.addr) begin
      fail($sformatf("line %0d ret_addr", head.line), $sformatf("%h", head.addr),
           $sformatf("%h", ret_addr));
    end
    if (ret_half != 1'(half)) begin
      fail($sformatf("line %0d beat %0d ret_half", head.line, second), $sformatf("%0d", half),
           $sformatf("%0d", ret_half));
    end
    if (ret_chunk != 2'(chunk)) begin
      fail($sformatf("line %0d beat %0d ret_chunk", head.line, second), $sformatf("%0d", chunk),
           $sformatf("%0d", ret_chunk));
    end
    if (ret_last != 1'(second)) begin
      fail($sformatf("line %0d beat %0d ret_last", head.line, second), $sformatf("%0d", second),
           $sformatf("%0d", ret_last));
    end
    if (ret_error != (half_status[head.line][half] != 2'd0)) begin
      fail($sformatf("line %0d half %0d ret_error", head.line, half),
           $sformatf("%0d", half_status[head.line][half] != 2'd0), $sformatf("%0d", ret_error));
    end
    if (ret_data != data) begin
      fail($sformatf("line %0d beat %0d ret_data", head.line, second), $sformatf("%h", data),
           $sformatf("%h", ret_data));
    end

    beats_taken++;
    if (second == 0) begin
      head_beats[stream] = 1;
    end else begin
      head_beats[stream]           = 0;
      line_busy[head.line]         = 1'b0;
      half_arrived[head.line][0]   = 1'b0;
      half_arrived[head.line][1]   = 1'b0;
      void'(pending[stream].pop_front());
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  logic [329:0] held_beat;
  bit           holding;

  always @(posedge core_clk) begin
    if (running) begin
      cycle++;

      if ($isunknown({ret_valid, in_credit, err_unalloc, err_duplicate, err_busy,
                      err_poison, err_status})) begin
        fail("known control outputs", "no X or Z", $sformatf("ret_valid %b in_credit %b err %b %b %b %b %b",
             ret_valid, in_credit, err_unalloc, err_duplicate, err_busy, err_poison, err_status));
      end

      // Slice credits
      if (in_credit > 2'd2) begin
        fail("in_credit range", "0 to 2", $sformatf("%0d", in_credit));
      end
      credits_returned += in_credit;
      if (credits_returned > sectors_sent) begin
        fail("credits returned against sectors sent", $sformatf("at most %0d", sectors_sent),
             $sformatf("%0d", credits_returned));
      end

      // Error counts
      if (err_busy > 2'd1) begin
        fail("err_busy in one cycle", "0 or 1", $sformatf("%0d", err_busy));
      end
      events_seen[UNALLOC]   += err_unalloc;
      events_seen[DUPLICATE] += err_duplicate;
      events_seen[BUSY]      += err_busy;
      events_seen[POISON]    += err_poison;
      events_seen[STATUS]    += err_status;

      // Hold while not taken
      if (holding) begin
        if (!ret_valid) begin
          fail("ret_valid held until taken", "1", "0");
        end else if ({ret_data, ret_line, ret_stream, ret_seq, ret_addr, ret_half, ret_chunk,
                      ret_last, ret_error} != held_beat) begin
          fail("beat held until taken", $sformatf("line %0d half %0d", held_beat[73:67], held_beat[4]),
               $sformatf("line %0d half %0d", ret_line, ret_half));
        end
      end
      holding   = ret_valid && !ret_ready;
      held_beat = {ret_data, ret_line, ret_stream, ret_seq, ret_addr, ret_half, ret_chunk,
                   ret_last, ret_error};

      if (ret_valid && ret_ready) begin
        check_beat();
      end
    end
  end

  // Ready pattern
  always @(negedge core_clk) begin
    ret_ready <= !ready_stall && !(cycle % 7 == 3 || cycle % 11 == 5 || cycle % 11 == 6);
  end

  // Watchdog
  initial begin
    repeat (TIMEOUT) @(posedge core_clk);
    fail("timeout", $sformatf("end within %0d cycles", TIMEOUT), "still running");
    finish_run();
  end

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  task automatic next_cycle();
    @(negedge core_clk);
    in_valid    = '0;
    in_status   = '0;
    alloc_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic allocate(int line, int stream, int crit, int epoch);
    line_record_t record;

    next_cycle();
    alloc_valid  = 1'b1;
    alloc_line   = 7'(line);
    alloc_stream = 2'(stream);
    alloc_crit   = 2'(crit);
    alloc_addr   = address_of(line, epoch);

    if (line >= LINES || line_busy[line]) begin
      events_wanted[BUSY]++;
    end else begin
      record.line        = line;
      record.seq         = next_seq[stream];
      record.crit        = 2'(crit);
      record.addr        = address_of(line, epoch);
      record.epoch       = epoch;
      next_seq[stream]   = (next_seq[stream] + 1) % 256;
      line_busy[line]    = 1'b1;
      pending[stream].push_back(record);
    end
  endtask

  // Outcome of one sector at the check, in slot order
  function automatic void expect_sector(sector_t sector);
    if (sector.line >= LINES || !line_busy[sector.line]) begin
      events_wanted[UNALLOC]++;
    end else if (half_arrived[sector.line][sector.half]) begin
      events_wanted[DUPLICATE]++;
    end else begin
      half_arrived[sector.line][sector.half] = 1'b1;
      half_status[sector.line][sector.half]  = sector.status;
      if (sector.status == 2'd1) begin
        events_wanted[POISON]++;
      end else if (sector.status != 2'd0) begin
        events_wanted[STATUS]++;
      end
    end
  endfunction

  task automatic send(sector_t sectors [$]);
    int needed;

    needed = sectors.size();
    do begin
      next_cycle();
    end while (CREDITS - (sectors_sent - credits_returned) < needed);

    foreach (sectors[k]) begin
      in_valid[k]  = 1'b1;
      in_line[k]   = 7'(sectors[k].line);
      in_half[k]   = 1'(sectors[k].half);
      in_status[k] = sectors[k].status;
      in_data[k]   = sector_value(sectors[k].line, sectors[k].half, sectors[k].epoch);
      expect_sector(sectors[k]);
    end
    sectors_sent += needed;
  endtask

  function automatic sector_t sector(int line, int half, int status, int epoch);
    sector_t result;
    result.line   = line;
    result.half   = half;
    result.status = 2'(status);
    result.epoch  = epoch;
    return result;
  endfunction

  // ==========================================================================
  // Checkpoints
  // ==========================================================================

  task automatic drain(string part);
    int waited;

    waited = 0;
    while ((pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0
            || sectors_sent != credits_returned) && waited < DRAIN) begin
      next_cycle();
      waited++;
    end
    if (waited == DRAIN) begin
      foreach (pending[s]) begin
        if (pending[s].size() != 0) begin
          fail($sformatf("%s stream %0d drained", part, s), "no line pending",
               $sformatf("%0d lines from line %0d", pending[s].size(), pending[s][0].line));
        end
      end
    end
    idle(WINDOW);
  endtask

  task automatic check_counts(string part);
    foreach (events_wanted[i]) begin
      if (events_seen[i] - seen_before[i] != events_wanted[i] - wanted_before[i]) begin
        fail($sformatf("%s %s sum", part, event_names[i]),
             $sformatf("%0d", events_wanted[i] - wanted_before[i]),
             $sformatf("%0d", events_seen[i] - seen_before[i]));
      end
    end
    wanted_before = events_wanted;
    seen_before   = events_seen;
    if (CREDITS - (sectors_sent - credits_returned) != CREDITS) begin
      fail($sformatf("%s slice credits when idle", part), $sformatf("%0d", CREDITS),
           $sformatf("%0d", CREDITS - (sectors_sent - credits_returned)));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  sector_t batch [$];

  initial begin

    // Reset
    repeat (20) @(negedge core_clk);
    if (ret_valid !== 1'b0 || in_credit !== 2'd0
        || {err_unalloc, err_duplicate, err_busy, err_poison, err_status} !== '0) begin
      fail("outputs in reset", "ret_valid 0, in_credit 0, err_ counts 0",
           $sformatf("ret_valid %b in_credit %b err %b %b %b %b %b", ret_valid, in_credit,
                     err_unalloc, err_duplicate, err_busy, err_poison, err_status));
    end
    core_rst_n = 1'b1;
    running    = 1'b1;

    // ------------------------------------------------------------------------
    // Lines below LINES
    // ------------------------------------------------------------------------

    // The first allocation is on the port in the first cycle allowed after reset.
    allocate( 0, 0, 0, 1);
    allocate(63, 1, 1, 1);
    allocate( 1, 2, 2, 1);
    allocate(62, 3, 3, 1);
    allocate( 5, 0, 3, 1);
    allocate(32, 1, 2, 1);
    allocate(17, 2, 1, 1);
    allocate(40, 3, 0, 1);
    allocate( 8, 0, 1, 1);
    allocate(48, 1, 0, 1);
    allocate(33, 2, 3, 1);
    allocate(12, 3, 2, 1);

    // Out of order, halves apart
    send('{sector( 5, 1, 0, 1), sector(63, 0, 0, 1)});
    send('{sector(12, 0, 0, 1), sector(12, 1, 0, 1)});
    send('{sector( 0, 1, 0, 1)});
    send('{sector(62, 1, 0, 1), sector(40, 0, 0, 1)});
    send('{sector(33, 1, 0, 1), sector( 1, 0, 0, 1)});
    send('{sector( 8, 0, 0, 1), sector(48, 1, 0, 1)});
    send('{sector( 0, 0, 0, 1), sector(63, 1, 0, 1)});
    send('{sector(17, 0, 0, 1)});
    send('{sector(32, 0, 0, 1), sector(32, 1, 0, 1)});
    send('{sector( 1, 1, 0, 1), sector(62, 0, 0, 1)});
    send('{sector( 5, 0, 0, 1), sector(40, 1, 0, 1)});
    send('{sector(48, 0, 0, 1), sector(17, 1, 0, 1)});
    send('{sector( 8, 1, 0, 1), sector(33, 0, 0, 1)});
    drain("part 1");

    // Sectors go on while the cluster stalls, so the output buffer fills.
    ready_stall = 1'b1;
    allocate( 2, 0, 2, 1);
    allocate(61, 1, 3, 1);
    allocate(16, 2, 0, 1);
    allocate(47, 3, 1, 1);
    allocate(24, 0, 1, 1);
    allocate(55, 1, 0, 1);
    send('{sector(61, 1, 0, 1), sector(61, 0, 0, 1)});
    send('{sector( 2, 0, 0, 1), sector(47, 1, 0, 1)});
    send('{sector(16, 1, 0, 1), sector(55, 0, 0, 1)});
    send('{sector(24, 0, 0, 1), sector(24, 1, 0, 1)});
    send('{sector( 2, 1, 0, 1), sector(16, 0, 0, 1)});
    send('{sector(47, 0, 0, 1), sector(55, 1, 0, 1)});
    idle(60);
    ready_stall = 1'b0;
    drain("part 1 stalled");
    check_counts("part 1");

    // ------------------------------------------------------------------------
    // Lines at or above LINES
    // ------------------------------------------------------------------------

    // Each refused allocation sits between two taken ones on its stream.
    allocate( 4, 1, 0, 2);
    allocate(64, 1, 2, 2);
    idle(WINDOW);
    check_counts("part 2 allocation of line 64");
    allocate( 9, 1, 3, 2);
    allocate(95, 2, 1, 2);
    idle(WINDOW);
    check_counts("part 2 allocation of line 95");
    allocate(20, 2, 2, 2);
    allocate(127, 3, 0, 2);
    idle(WINDOW);
    check_counts("part 2 allocation of line 127");
    allocate(60, 3, 1, 2);
    allocate(64, 0, 3, 2);
    idle(WINDOW);
    check_counts("part 2 second allocation of line 64");
    allocate(30, 0, 0, 2);

    // Sectors of absent lines, mixed with those of taken lines
    send('{sector( 64, 0, 0, 2), sector( 64, 1, 1, 2)});
    send('{sector(  4, 1, 0, 2), sector( 95, 0, 2, 2)});
    send('{sector(100, 1, 0, 2), sector(100, 1, 0, 2)});
    send('{sector(127, 0, 3, 2), sector(  9, 0, 0, 2)});
    send('{sector(  9, 1, 0, 2), sector(127, 1, 1, 2)});
    send('{sector( 65, 0, 0, 2)});
    send('{sector(  4, 0, 0, 2), sector( 20, 1, 0, 2)});
    send('{sector(126, 1, 2, 2), sector( 20, 0, 0, 2)});
    send('{sector( 60, 1, 0, 2), sector( 60, 0, 0, 2)});
    send('{sector( 30, 0, 0, 2), sector( 64, 0, 2, 2)});
    send('{sector( 30, 1, 0, 2), sector(113, 1, 1, 2)});
    drain("part 2");
    check_counts("part 2");

    // ------------------------------------------------------------------------
    // Lines below LINES after the refusals
    // ------------------------------------------------------------------------

    // Lines 0 and 63 take their second use here.
    allocate( 0, 2, 1, 3);
    allocate(63, 0, 2, 3);
    allocate( 7, 1, 3, 3);
    allocate(36, 3, 0, 3);
    allocate(50, 2, 2, 3);
    allocate(21, 0, 1, 3);
    send('{sector(63, 1, 0, 3), sector( 0, 0, 0, 3)});
    send('{sector(36, 1, 1, 3), sector( 7, 1, 0, 3)});
    send('{sector(50, 0, 2, 3), sector(21, 1, 0, 3)});
    send('{sector( 0, 1, 0, 3), sector(36, 0, 0, 3)});
    send('{sector( 7, 0, 0, 3), sector(50, 1, 0, 3)});
    send('{sector(21, 0, 0, 3), sector(63, 0, 0, 3)});
    drain("part 3");
    check_counts("part 3");

    if (beats_taken != 2 * (12 + 6 + 5 + 6)) begin
      fail("beats taken", $sformatf("%0d", 2 * (12 + 6 + 5 + 6)), $sformatf("%0d", beats_taken));
    end
    finish_run();
  end

endmodule
