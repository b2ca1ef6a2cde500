// =============================================================================
// scan_flop_cell.sv : scan flop cell model for local simulation
// =============================================================================

module SDFHx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  // Only the inverted output exists
  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
