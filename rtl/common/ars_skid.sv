// ============================================================================
// ars_skid.sv : two-entry skid buffer with registered ready
// ============================================================================

module ars_skid #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic [W-1:0] main_data;
  logic [W-1:0] side_data;
  logic         main_full;
  logic         side_full;
  logic         take;
  logic         give;

  // Ready is a flop output gated by the reset flop, so no beat is taken
  // in a cycle that the reset then clears.
  assign in_ready  = !side_full && !rst;
  assign out_valid = main_full;
  assign out_data  = main_data;
  assign take      = in_valid && in_ready;
  assign give      = main_full && out_ready;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      main_full <= 1'b0;
      side_full <= 1'b0;
    end else if (take && !give) begin
      main_full <= 1'b1;
      side_full <= main_full;
    end else if (!take && give) begin
      main_full <= side_full;
      side_full <= 1'b0;
    end
  end

  // data
  // The data registers load without looking at in_valid, so the input pin
  // drives only the occupancy flops. A word loaded without a beat is never
  // marked valid.
  always_ff @(posedge clk) begin
    if (give) begin
      main_data <= side_full ? side_data : in_data;
    end else if (!main_full) begin
      main_data <= in_data;
    end
    if (main_full && !give && !side_full) begin
      side_data <= in_data;
    end
  end

endmodule
