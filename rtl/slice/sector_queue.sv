// ============================================================================
// sector_queue.sv  eight-entry in-order sector queue
// ============================================================================

module sector_queue (
  input  logic                  clk,
  input  logic                  rst_n,

  // Entry from the input register
  input  logic [1:0]            in_valid,
  input  logic [1:0][6:0]       in_line,
  input  logic [1:0]            in_half,
  input  logic [1:0][1:0]       in_status,
  input  logic [1:0][255:0]     in_data,

  // Two oldest sectors
  output logic [1:0]            head_valid,
  output logic [1:0][6:0]       head_line,
  output logic [1:0]            head_half,
  output logic [1:0][1:0]       head_status,
  output logic                  head_lane,
  output logic [1:0][255:0]     lane_data,

  // Sectors leaving this cycle, oldest first
  input  logic [1:0]            leave,
  output logic [1:0]            credit
);

  localparam int META = 10;

  // Positions 0 to 7 alternate between two lanes of four rows, so that the
  // two oldest sectors always sit in different lanes.
  logic [META-1:0] lane_meta [2][4];
  logic [255:0]    lane_store [2][4];

  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  logic [1:0] read_next_row;
  logic [1:0] write_next_row;
  logic [1:0] incoming;
  logic [1:0] leaving;

  assign read_next_row  = read_pointer[2:1] + {1'b0, read_pointer[0]};
  assign write_next_row = write_pointer[2:1] + {1'b0, write_pointer[0]};
  assign incoming       = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  assign leaving        = {1'b0, leave[0]} + {1'b0, leave[1]};

  // Lane writes
  // The older incoming sector goes to the lane of the write pointer and the
  // other one, if any, to the opposite lane.
  logic [1:0]           lane_write;
  logic [1:0][1:0]      lane_write_row;
  logic [1:0][META-1:0] lane_in_meta;
  logic [1:0][255:0]    lane_in_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_write
    logic first;
    logic from_slot0;

    assign first                = (write_pointer[0] == lane[0]);
    assign from_slot0           = first & in_valid[0];
    assign lane_write[lane]     = first ? |in_valid : &in_valid;
    assign lane_write_row[lane] = first ? write_pointer[2:1] : write_next_row;
    assign lane_in_meta[lane]   = from_slot0 ? {in_status[0], in_half[0], in_line[0]} : {in_status[1], in_half[1], in_line[1]};
    assign lane_in_data[lane]   = from_slot0 ? in_data[0] : in_data[1];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (lane_write[lane] && lane_write_row[lane] == entry[1:0]) begin
          lane_meta[lane][entry]  <= lane_in_meta[lane];
          lane_store[lane][entry] <= lane_in_data[lane];
        end
      end
    end
  end

  // Lane reads
  logic [1:0][1:0]      lane_row;
  logic [1:0][META-1:0] lane_head;

  assign lane_row[0] = read_next_row;
  assign lane_row[1] = read_pointer[2:1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_read
    assign lane_head[lane] = lane_meta[lane][lane_row[lane]];
    assign lane_data[lane] = lane_store[lane][lane_row[lane]];
  end

  // Oldest two
  assign head_lane     = read_pointer[0];
  assign head_valid[0] = (count != 4'd0);
  assign head_valid[1] = (count > 4'd1);

  for (genvar slot = 0; slot < 2; slot++) begin : g_head
    logic [META-1:0] meta;

    assign meta              = lane_head[head_lane ^ slot[0]];
    assign head_line[slot]   = meta[6:0];
    assign head_half[slot]   = meta[7];
    assign head_status[slot] = meta[9:8];
  end

  // Pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      credit        <= '0;
    end else begin
      read_pointer  <= read_pointer + {1'b0, leaving};
      write_pointer <= write_pointer + {1'b0, incoming};
      count         <= count + {2'b0, incoming} - {2'b0, leaving};
      credit        <= leaving;
    end
  end

  // Queue bounds
  // The strip sends only against credits, so the queue never overflows.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count + {2'b0, incoming} - {2'b0, leaving} <= 4'd8);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) leave[1] |-> leave[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) {2'b0, leaving} <= count);

endmodule
