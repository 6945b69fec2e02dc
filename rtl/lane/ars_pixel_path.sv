// ============================================================================
// ars_pixel_path.sv : lane pixel datapath from positions to pixels
// ============================================================================

module ars_pixel_path
  import ars_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // row control
  input  logic                          row_start,
  input  logic                          pix_valid,
  input  logic                          strip_first,
  input  logic [POS_W-1:0]              u_p_row,
  input  logic [POS_W-1:0]              u_d_row,
  input  logic [POS_W-1:0]              v_p_row,
  input  logic [POS_W-1:0]              v_d_row,
  input  logic [POS_W-1:0]              u_a,
  input  logic [POS_W-1:0]              v_a,
  input  logic                          delta_apply,
  input  logic [DELTA_W-1:0]            delta_u,
  input  logic [DELTA_W-1:0]            delta_v,

  // row set
  input  logic signed [ROWS_W-1:0]      set_lo,
  input  logic signed [ROWS_W-1:0]      set_hi,
  input  logic [MAX_SPAN-1:0][3:0]      slot_bank,

  // line-buffer read port
  output logic                          rd_en,
  output logic [WORD_AW-1:0]            rd_addr,
  input  logic [BANKS-1:0][31:0]        rd_data,

  // coefficient access
  input  logic                          coef_req,
  input  logic                          coef_write,
  input  logic                          coef_axis,
  input  logic [PHASE_W-1:0]            coef_addr,
  input  logic [63:0]                   coef_wdata,
  output logic [63:0]                   coef_rdata,

  // output pixel
  output logic                          out_valid,
  output logic                          out_row_start,
  output logic                          out_strip_start,
  output logic [OUT_W-1:0]              out_data,

  // error pulses
  output logic                          swath_err,
  output logic                          row_err,
  output logic                          window_err
);

  // edges after row_go
  localparam int EDGE_POS   = POS_START;
  localparam int EDGE_VREAD = POS_START + 5;
  localparam int EDGE_UREAD = POS_START + 7;
  localparam int EDGE_OUT   = POS_START + READ_LAG + LANE_LAT - 1;
  localparam int INT_W      = POS_W - POS_FRAC;
  localparam int KEPT_W     = INT_W + PHASE_W;

  logic [EDGE_OUT:EDGE_POS]                    valid_at;
  logic [EDGE_OUT:EDGE_POS]                    first_at;
  logic [EDGE_OUT:EDGE_POS]                    strip_at;

  logic [KEPT_W-1:0]                           u_position;
  logic [KEPT_W-1:0]                           v_position;
  logic [EDGE_UREAD-1:EDGE_POS+1][PHASE_W-1:0] u_phase_at;
  logic [EDGE_VREAD-1:EDGE_POS+1][PHASE_W-1:0] v_phase_at;

  logic                                        win_load;
  logic [4:0]                                  win_start;
  logic [BANKS-1:0][TAPS-1:0][PIX_W-1:0]       bank_pixels;
  logic [TAPS-1:0][TAPS-1:0][PIX_W-1:0]        tap_pixels;
  logic [TAPS-1:0][COEF_W-1:0]                 u_taps;
  logic [TAPS-1:0][COEF_W-1:0]                 v_taps;

  // pixel markers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
      first_at <= '0;
      strip_at <= '0;
    end else begin
      valid_at <= {valid_at[EDGE_OUT-1:EDGE_POS], pix_valid};
      first_at <= {first_at[EDGE_OUT-1:EDGE_POS], row_start};
      strip_at <= {strip_at[EDGE_OUT-1:EDGE_POS], row_start && strip_first};
    end
  end

  // positions, edge 16
  ars_position_gen u_u_position (
    .clk        (clk),
    .scan_en    (scan_en),
    .pix_valid  (pix_valid),
    .row_start  (row_start),
    .p_row      (u_p_row),
    .d_row      (u_d_row),
    .step       (u_a),
    .delta_apply(delta_apply),
    .delta      (delta_u),
    .position   (u_position)
  );

  ars_position_gen u_v_position (
    .clk        (clk),
    .scan_en    (scan_en),
    .pix_valid  (pix_valid),
    .row_start  (row_start),
    .p_row      (v_p_row),
    .d_row      (v_d_row),
    .step       (v_a),
    .delta_apply(delta_apply),
    .delta      (delta_v),
    .position   (v_position)
  );

  // word fetch, edges 17 to 21
  ars_fetch u_fetch (
    .clk       (clk),
    .rst       (rst),
    .valid     (valid_at[EDGE_POS]),
    .first     (first_at[EDGE_POS]),
    .more      (pix_valid && !row_start),
    .column    (u_position[KEPT_W-1:PHASE_W]),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .win_load  (win_load),
    .win_start (win_start),
    .swath_err (swath_err),
    .window_err(window_err)
  );

  // window and column shift, edges 21 and 22
  ars_window u_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (win_load),
    .rd_data    (rd_data),
    .start      (win_start),
    .bank_pixels(bank_pixels)
  );

  // row set and row select, edges 17 to 23
  ars_row_select u_row_select (
    .clk        (clk),
    .rst        (rst),
    .row_start  (row_start),
    .set_lo     (set_lo),
    .set_hi     (set_hi),
    .slot_bank  (slot_bank),
    .valid      (valid_at[EDGE_POS]),
    .row        (v_position[KEPT_W-1:PHASE_W]),
    .bank_pixels(bank_pixels),
    .tap_pixels (tap_pixels),
    .row_err    (row_err)
  );

  // phases, from edge 17 to the table reads
  always_ff @(posedge clk) begin
    u_phase_at <= {u_phase_at[EDGE_UREAD-2:EDGE_POS+1], u_position[PHASE_W-1:0]};
    v_phase_at <= {v_phase_at[EDGE_VREAD-2:EDGE_POS+1], v_position[PHASE_W-1:0]};
  end

  // coefficient tables, v read at edge 21 and u at edge 23
  ars_coef_table u_coef_table (
    .clk       (clk),
    .coef_req  (coef_req),
    .coef_write(coef_write),
    .coef_axis (coef_axis),
    .coef_addr (coef_addr),
    .coef_wdata(coef_wdata),
    .coef_rdata(coef_rdata),
    .u_read    (valid_at[EDGE_UREAD-1]),
    .u_phase   (u_phase_at[EDGE_UREAD-1]),
    .v_read    (valid_at[EDGE_VREAD-1]),
    .v_phase   (v_phase_at[EDGE_VREAD-1]),
    .u_taps    (u_taps),
    .v_taps    (v_taps)
  );

  // filters, edges 24 to 31
  ars_interpolator u_interpolator (
    .clk       (clk),
    .tap_pixels(tap_pixels),
    .v_taps    (v_taps),
    .u_taps    (u_taps),
    .out_data  (out_data)
  );

  assign out_valid       = valid_at[EDGE_OUT];
  assign out_row_start   = first_at[EDGE_OUT];
  assign out_strip_start = strip_at[EDGE_OUT];

endmodule
