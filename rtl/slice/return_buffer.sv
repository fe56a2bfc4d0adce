// ============================================================================
// return_buffer.sv  bank read mux, chunk swap and output buffer
// ============================================================================

module return_buffer (
  input  logic                  clk,
  input  logic                  rst_n,

  // Pick register, read from its bank this cycle
  input  logic                  pick_valid,
  input  logic [1:0]            pick_stream,
  input  logic [6:0]            pick_line,
  input  logic                  pick_half,
  input  logic                  pick_last,
  input  logic [1:0]            pick_chunk,
  input  logic [7:0]            pick_seq,
  input  logic [51:0]           pick_addr,
  input  logic [1:0]            pick_bank,
  input  logic                  pick_poison,

  // Bank read data
  input  logic [3:0][255:0]     bank_rdata,

  // Slot freed
  output logic                  beat_taken,

  // Return bus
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

  localparam int META = 74;

  // Bank read stage
  logic            read_valid;
  logic [1:0]      read_bank;
  logic [META-1:0] read_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= pick_bank;
    read_meta <= {pick_poison, pick_last, pick_chunk, pick_half, pick_addr, pick_seq, pick_stream, pick_line};
  end

  // Read mux and chunk swap
  // Only these fit behind the macro's clock-to-output before the buffer.
  logic [255:0] read_data;
  logic [255:0] beat_data;

  assign read_data = bank_rdata[read_bank];
  assign beat_data = read_meta[70] ? {read_data[127:0], read_data[255:128]} : read_data;

  // Output register and three-beat skid buffer
  // The return ports are driven straight from the output register.
  logic            out_valid;
  logic [255:0]    out_data;
  logic [META-1:0] out_meta;
  logic [255:0]    skid_data [3];
  logic [META-1:0] skid_meta [3];
  logic [1:0]      skid_read;
  logic [1:0]      skid_write;
  logic [1:0]      skid_count;
  logic            out_load;
  logic            from_skid;
  logic            to_skid;

  logic [255:0]    skid_head_data;
  logic [META-1:0] skid_head_meta;

  assign skid_head_data = (skid_read == 2'd2) ? skid_data[2] : (skid_read[0] ? skid_data[1] : skid_data[0]);
  assign skid_head_meta = (skid_read == 2'd2) ? skid_meta[2] : (skid_read[0] ? skid_meta[1] : skid_meta[0]);

  assign beat_taken = out_valid & ret_ready;
  assign out_load   = ~out_valid | ret_ready;
  assign from_skid  = out_load & (skid_count != 2'd0);
  assign to_skid    = read_valid & ~(out_load & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_read  <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid <= from_skid | read_valid;
      end
      if (from_skid) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      if (to_skid) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      skid_count <= skid_count + {1'b0, to_skid} - {1'b0, from_skid};
    end
  end

  always_ff @(posedge clk) begin
    if (from_skid) begin
      out_data <= skid_head_data;
      out_meta <= skid_head_meta;
    end else if (out_load & read_valid) begin
      out_data <= beat_data;
      out_meta <= read_meta;
    end
  end

  // Every beat is copied into the free slot at skid_write, and the pointer
  // moves only for a beat that stays there. This keeps ret_ready off the
  // slot enables.
  for (genvar entry = 0; entry < 3; entry++) begin : g_skid
    always_ff @(posedge clk) begin
      if (read_valid && skid_write == entry[1:0]) begin
        skid_data[entry] <= beat_data;
        skid_meta[entry] <= read_meta;
      end
    end
  end

  // Return bus
  assign ret_valid  = out_valid;
  assign ret_data   = out_data;
  assign ret_line   = out_meta[6:0];
  assign ret_stream = out_meta[8:7];
  assign ret_seq    = out_meta[16:9];
  assign ret_addr   = out_meta[68:17];
  assign ret_half   = out_meta[69];
  assign ret_chunk  = out_meta[71:70];
  assign ret_last   = out_meta[72];
  assign ret_error  = out_meta[73];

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) ~(to_skid & (skid_count == 2'd3)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (ret_valid & ~ret_ready) |=> (ret_valid & $stable(ret_data)));

endmodule
