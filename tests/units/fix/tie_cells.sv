// ============================================================================
// tie_cells.sv : behavioural tie cells for the revision bits
// ============================================================================

module TIEHIx1_ASAP7_75t_L (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);
  assign L = 1'b0;
endmodule
