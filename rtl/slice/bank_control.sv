// ============================================================================
// bank_control.sv  bank read map and sector write crossbar
// ============================================================================

module bank_control (
  // Sectors leaving the queue
  input  logic [1:0]            leave,
  input  logic [1:0][6:0]       leave_line,
  input  logic [1:0]            leave_half,
  input  logic [1:0][1:0]       leave_bank,
  input  logic [1:0][255:0]     leave_data,
  input  logic [1:0]            sector_new,

  // Beat read of the pick register
  input  logic                  pick_valid,
  input  logic [6:0]            pick_line,
  input  logic                  pick_half,
  output logic [1:0]            read_bank,

  // Bank ports
  output logic [3:0]            bank_enable,
  output logic [3:0]            bank_write,
  output logic [3:0][5:0]       bank_addr,
  output logic [3:0][255:0]     bank_wdata
);

  // Rows of each access
  logic [1:0][1:0] unused_bank;
  logic [1:0][5:0] sector_row;
  logic [5:0]      read_row;

  for (genvar slot = 0; slot < 2; slot++) begin : g_map
    bank_map u_map (
      .line (leave_line[slot]),
      .half (leave_half[slot]),
      .bank (unused_bank[slot]),
      .row  (sector_row[slot])
    );
  end

  bank_map u_read_map (
    .line (pick_line),
    .half (pick_half),
    .bank (read_bank),
    .row  (read_row)
  );

  // Write crossbar
  // The queue never sends a sector to the bank being read. A dropped sector
  // still clocks its bank, as a read whose data is never used, so that the
  // clock gate enable does not wait for the arrival check.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read;
    logic older;
    logic younger;

    assign read    = pick_valid && (read_bank == b[1:0]);
    assign older   = leave[0] && (leave_bank[0] == b[1:0]);
    assign younger = leave[1] && (leave_bank[1] == b[1:0]);

    assign bank_enable[b] = read | older | younger;
    assign bank_write[b]  = ~read & (younger ? sector_new[1] : sector_new[0]);
    assign bank_addr[b]   = read ? read_row : (younger ? sector_row[1] : sector_row[0]);
    assign bank_wdata[b]  = leave_data[younger];
  end

endmodule
