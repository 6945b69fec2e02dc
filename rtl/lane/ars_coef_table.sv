// ============================================================================
// ars_coef_table.sv : u and v coefficient tables
// ============================================================================

module ars_coef_table
  import ars_pkg::*;
(
  input  logic                        clk,

  // configuration access, ahead of the pipeline
  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic                        coef_axis,
  input  logic [PHASE_W-1:0]          coef_addr,
  input  logic [63:0]                 coef_wdata,
  output logic [63:0]                 coef_rdata,

  // pipeline reads
  input  logic                        u_read,
  input  logic [PHASE_W-1:0]          u_phase,
  input  logic                        v_read,
  input  logic [PHASE_W-1:0]          v_phase,

  // taps, two edges after the read
  output logic [TAPS-1:0][COEF_W-1:0] u_taps,
  output logic [TAPS-1:0][COEF_W-1:0] v_taps
);

  logic                        axis_held;
  logic [1:0]                  access;
  logic [1:0]                  read;
  logic [1:0][PHASE_W-1:0]     phase;
  logic [1:0][63:0]            word;
  logic [1:0][TAPS*COEF_W-1:0] taps_near;
  logic [1:0][TAPS*COEF_W-1:0] taps_far;

  // table 0 holds u, table 1 holds v
  assign access = {coef_req && coef_axis, coef_req && !coef_axis};
  assign read   = {v_read, u_read};
  assign phase  = {v_phase, u_phase};

  for (genvar k = 0; k < 2; k++) begin : g_table
    logic               ce;
    logic               we;
    logic [PHASE_W-1:0] addr;

    assign ce   = access[k] || read[k];
    assign we   = access[k] && coef_write;
    assign addr = access[k] ? coef_addr : phase[k];

    ars_sram_128x64 u_sram (
      .clk    (clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (coef_wdata),
      .rd_out (word[k])
    );

    // The first register stays beside the macro to keep its outputs
    // lightly loaded; the second sits at the multipliers.
    always_ff @(posedge clk) begin
      taps_near[k] <= word[k][TAPS*COEF_W-1:0];
      taps_far[k]  <= taps_near[k];
    end
  end

  assign u_taps = taps_far[0];
  assign v_taps = taps_far[1];

  // configuration read data
  always_ff @(posedge clk) begin
    if (coef_req) begin
      axis_held <= coef_axis;
    end
  end

  assign coef_rdata = word[axis_held];

endmodule
