// ============================================================================
// bank_map.sv  line and half to data bank and row
// ============================================================================

module bank_map (
  input  logic [6:0] line,
  input  logic       half,
  output logic [1:0] bank,
  output logic [5:0] row
);

  assign bank = line[1:0];
  assign row  = {line[6:2], half};

endmodule
