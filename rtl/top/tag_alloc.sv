// ============================================================================
// tag_alloc.sv  allocate port register and slice decode
// ============================================================================

module tag_alloc (
  input  logic               clk,
  input  logic               rst_n,

  // Request side
  input  logic               alloc_valid,
  input  logic [9:0]         alloc_tag,
  input  logic [1:0]         alloc_stream,
  input  logic [1:0]         alloc_crit,
  input  logic [51:0]        alloc_addr,

  // To the column registers
  output logic [7:0]         slice_alloc,
  output logic [6:0]         line,
  output logic [1:0]         stream,
  output logic [1:0]         crit,
  output logic [51:0]        addr
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_alloc <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        slice_alloc[s] <= alloc_valid && alloc_tag[9:7] == 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      line   <= alloc_tag[6:0];
      stream <= alloc_stream;
      crit   <= alloc_crit;
      addr   <= alloc_addr;
    end
  end

endmodule
