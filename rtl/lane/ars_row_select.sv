// ============================================================================
// ars_row_select.sv : row-set lookup and tap row select
// ============================================================================

module ars_row_select
  import ars_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // row set, taken with the row's first pixel
  input  logic                                  row_start,
  input  logic signed [ROWS_W-1:0]              set_lo,
  input  logic signed [ROWS_W-1:0]              set_hi,
  input  logic [MAX_SPAN-1:0][3:0]              slot_bank,

  // pixel in the position register
  input  logic                                  valid,
  input  logic [POS_W-POS_FRAC-1:0]             row,

  // column-shifted banks in, tap rows out
  input  logic [BANKS-1:0][TAPS-1:0][PIX_W-1:0] bank_pixels,
  output logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0]  tap_pixels,

  // error pulse
  output logic                                  row_err
);

  localparam int INT_W = POS_W - POS_FRAC;

  logic signed [ROWS_W-1:0]        row_lo;
  logic signed [ROWS_W-1:0]        row_hi;
  logic [MAX_SPAN-1:0][3:0]        row_banks;

  logic signed [INT_W+1:0]         slot;
  logic signed [INT_W:0]           bottom;
  logic [TAPS-1:0][3:0]            tap_bank_17;
  logic [TAPS-1:0][3:0]            tap_bank_18;
  logic [TAPS-1:0][3:0]            tap_bank_19;
  logic [TAPS-1:0][3:0]            tap_bank_20;
  logic [TAPS-1:0][3:0]            tap_bank_21;
  logic [TAPS-1:0][BANKS-1:0]      select;
  logic [TAPS-1:0][TAPS*PIX_W-1:0] picked;

  // row set of the row in the position stage
  always_ff @(posedge clk) begin
    if (row_start) begin
      row_lo    <= set_lo;
      row_hi    <= set_hi;
      row_banks <= slot_bank;
    end
  end

  // slot of tap 0 and the row check
  assign slot   = (INT_W+2)'(signed'(row)) - (INT_W+2)'(LEFT) - (INT_W+2)'(row_lo);
  assign bottom = (INT_W+1)'(signed'(row)) + (INT_W+1)'(RIGHT);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_err <= 1'b0;
    end else begin
      row_err <= valid && (slot < 0 || bottom > (INT_W+1)'(row_hi));
    end
  end

  // A legal tap 0 lies in slots 0 to 3, because a row set holds at most
  // TAPS + 3 rows, so two bits of the slot pick each tap's bank.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      tap_bank_17[t] <= row_banks[4'(slot[1:0]) + 4'(t)];
    end
    tap_bank_18 <= tap_bank_17;
    tap_bank_19 <= tap_bank_18;
    tap_bank_20 <= tap_bank_19;
    tap_bank_21 <= tap_bank_20;
  end

  // bank selects, one-hot per tap
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        select[t][b] <= tap_bank_21[t] == 4'(b);
      end
    end
  end

  // row select
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      picked[t] = '0;
      for (int b = 0; b < BANKS; b++) begin
        picked[t] = picked[t] | ({(TAPS*PIX_W){select[t][b]}} & bank_pixels[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_pixels <= picked;
  end

endmodule
