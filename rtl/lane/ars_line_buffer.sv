// ============================================================================
// ars_line_buffer.sv : twelve single-port source row banks
// ============================================================================

module ars_line_buffer
  import ars_pkg::*;
(
  input  logic                   clk,

  // writer
  input  logic [BANKS-1:0]       wr_sel,
  input  logic [WORD_AW-1:0]     wr_addr,
  input  logic [31:0]            wr_data,

  // reader
  input  logic [BANKS-1:0]       filling,
  input  logic                   rd_en,
  input  logic [WORD_AW-1:0]     rd_addr,
  output logic [BANKS-1:0][31:0] rd_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic               ce;
    logic [WORD_AW-1:0] addr;

    assign ce   = wr_sel[b] || (rd_en && !filling[b]);
    assign addr = wr_sel[b] ? wr_addr : rd_addr;

    ars_sram_256x32 u_sram (
      .clk    (clk),
      .ce_in  (ce),
      .we_in  (wr_sel[b]),
      .addr_in(addr),
      .wd_in  (wr_data),
      .rd_out (rd_data[b])
    );
  end

endmodule
