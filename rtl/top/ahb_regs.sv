// ============================================================================
// ahb_regs.sv  AHB-Lite register port and counter handshake
// ============================================================================

module ahb_regs (
  input  logic               fab_clk,
  input  logic               fab_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,

  // AHB-Lite slave, fabric clock
  // Accesses are whole words, and CTRL has a single bit.
  input  logic               ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [31:0]        ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // Core clock side
  input  logic [6:0][31:0]   count,
  output logic [6:0]         count_clear,
  output logic               cfg_crit_first
);

  localparam logic [9:0] WORD_CTRL        = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_COUNT_FIRST = 10'h004;
  localparam logic [9:0] WORD_COUNT_LAST  = 10'h00a;

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic ctrl_crit_first;
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_core;
  logic core_ready;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_crit_first_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ctrl_crit_first),
    .q     (cfg_crit_first)
  );

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge_core),
    .q     (acknowledge)
  );

  sync_2ff u_core_ready_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       accept;
  logic [9:0] word;
  logic       word_counter;
  logic [2:0] word_index;

  assign accept       = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word         = ahb_haddr[11:2];
  assign word_counter = word >= WORD_COUNT_FIRST && word <= WORD_COUNT_LAST;
  assign word_index   = word[2:0] - 3'd4;

  // --------------------------------------------------------------------------
  // Transfers, fabric clock
  // --------------------------------------------------------------------------

  logic        write_ctrl;
  logic        read_ctrl;
  logic        read_status;
  logic        counter_wait;
  logic        counter_write;
  logic [2:0]  counter_index;
  logic [31:0] counter_data;
  logic [31:0] held_count;

  // Counter accesses hold the data phase until the core side answers, or
  // until the core is seen in reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      write_ctrl   <= 1'b0;
      read_ctrl    <= 1'b0;
      read_status  <= 1'b0;
      counter_wait <= 1'b0;
      request      <= 1'b0;
      counter_data <= '0;
    end else if (counter_wait) begin
      if (request && acknowledge) begin
        counter_data <= counter_write ? 32'd0 : held_count;
        request      <= 1'b0;
        counter_wait <= 1'b0;
      end else if (!core_ready) begin
        counter_data <= '0;
        request      <= 1'b0;
        counter_wait <= 1'b0;
      end else if (!request && !acknowledge) begin
        request <= 1'b1;
      end
    end else if (ahb_hready) begin
      write_ctrl   <= accept && ahb_hwrite && word == WORD_CTRL;
      read_ctrl    <= accept && !ahb_hwrite && word == WORD_CTRL;
      read_status  <= accept && !ahb_hwrite && word == WORD_STATUS;
      counter_data <= '0;
      if (accept && word_counter && core_ready) begin
        counter_wait <= 1'b1;
        request      <= !acknowledge;
      end
    end
  end

  // Index and write flag have no reset. The core side can still sample them
  // in the cycles after a fabric reset abandons a request, and they must not
  // move under it.
  always_ff @(posedge fab_clk) begin
    if (!counter_wait && ahb_hready && accept && word_counter) begin
      counter_index <= word_index;
      counter_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_crit_first <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_crit_first <= ahb_hwdata[0];
    end
  end

  assign ahb_hreadyout = !counter_wait;
  assign ahb_hresp     = 1'b0;

  always_comb begin
    if (read_ctrl) begin
      ahb_hrdata = {31'd0, ctrl_crit_first};
    end else if (read_status) begin
      ahb_hrdata = {31'd0, core_ready};
    end else begin
      ahb_hrdata = counter_data;
    end
  end

  // --------------------------------------------------------------------------
  // Counter handshake, core clock
  // --------------------------------------------------------------------------

  logic counter_start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge_core <= 1'b0;
    end else begin
      acknowledge_core <= request_core;
    end
  end

  assign counter_start = request_core && !acknowledge_core;

  // The clear is registered to keep the handshake decode out of the counter
  // adders. It still lands long before the fabric side sees acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_clear <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        count_clear[k] <= counter_start && counter_write && counter_index == 3'(k);
      end
    end
  end

  // The holding register has no reset, so a read that meets a core reset
  // still returns one whole value.
  always_ff @(posedge core_clk) begin
    if (counter_start) begin
      case (counter_index)
        3'd0:    held_count <= count[0];
        3'd1:    held_count <= count[1];
        3'd2:    held_count <= count[2];
        3'd3:    held_count <= count[3];
        3'd4:    held_count <= count[4];
        3'd5:    held_count <= count[5];
        3'd6:    held_count <= count[6];
        default: held_count <= 32'd0;
      endcase
    end
  end

endmodule
