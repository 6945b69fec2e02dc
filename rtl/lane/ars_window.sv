// ============================================================================
// ars_window.sv : five-word window per bank and column shift
// ============================================================================

module ars_window
  import ars_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  // line-buffer data of the previous slot
  input  logic                                  load,
  input  logic [BANKS-1:0][31:0]                rd_data,

  // column shift
  input  logic [4:0]                            start,
  output logic [BANKS-1:0][TAPS-1:0][PIX_W-1:0] bank_pixels
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                        gclk;
    logic [WIN_WORDS-1:0][31:0]  words;
    logic [31:0][PIX_W-1:0]      pixels;

    ars_clock_gate u_gate (
      .clk    (clk),
      .enable (load),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    // window, oldest word in the low bits
    always_ff @(posedge gclk) begin
      words <= {rd_data[b], words[WIN_WORDS-1:1]};
    end

    // column shift, over a window padded to the reach of the 5-bit index
    assign pixels = (32*PIX_W)'(words);

    always_ff @(posedge clk) begin
      for (int c = 0; c < TAPS; c++) begin
        bank_pixels[b][c] <= pixels[start + 5'(c)];
      end
    end
  end

endmodule
