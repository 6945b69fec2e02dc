// ============================================================================
// ars_lane.sv : resampler lane partition
// ============================================================================

module ars_lane
  import ars_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out,

  // source slice
  input  logic [15:0]        src_data,
  input  logic               src_valid,
  output logic               src_ready,
  input  logic               src_row_start,
  input  logic               src_strip_start,

  // output pixel
  output logic [OUT_W-1:0]   dst_data,
  output logic               dst_valid,
  output logic               dst_row_start,
  output logic               dst_strip_start,

  // row lockstep
  output logic               row_ready,
  input  logic               row_go,
  input  logic               row_go_strip,

  // configuration bus
  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [9:0]         cfg_addr,
  input  logic [63:0]        cfg_wdata,
  output logic               cfg_rvalid,
  output logic [63:0]        cfg_rdata,

  // correction bus
  input  logic               corr_valid,
  input  logic [5:0]         corr_seg,
  input  logic [DELTA_W-1:0] corr_du,
  input  logic [DELTA_W-1:0] corr_dv
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic [1:0] rst_pipe;
  logic       reset_bypass;
  logic       rst;

  always_ff @(posedge clk) begin
    rst_pipe <= {rst_pipe[0], !rst_n};
  end

  // Test bypass as its own gate, so that case analysis on test_mode cuts it.
  assign reset_bypass = test_mode && !rst_n;
  assign rst          = reset_bypass || (!test_mode && rst_pipe[1]);

  // The chains are stitched by the flow.
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic               row_go_q;
  logic               row_go_strip_q;
  logic               cfg_valid_q;
  logic               cfg_write_q;
  logic [9:0]         cfg_addr_q;
  logic [63:0]        cfg_wdata_q;
  logic               corr_valid_q;
  logic [5:0]         corr_seg_q;
  logic [DELTA_W-1:0] corr_du_q;
  logic [DELTA_W-1:0] corr_dv_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_go_q     <= 1'b0;
      cfg_valid_q  <= 1'b0;
      corr_valid_q <= 1'b0;
    end else begin
      row_go_q     <= row_go;
      cfg_valid_q  <= cfg_valid;
      corr_valid_q <= corr_valid;
    end
  end

  // Request fields stay in their registers until the next access, which
  // the table and register reads rely on.
  always_ff @(posedge clk) begin
    row_go_strip_q <= row_go_strip;
    if (cfg_valid) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
    if (corr_valid) begin
      corr_seg_q <= corr_seg;
      corr_du_q  <= corr_du;
      corr_dv_q  <= corr_dv;
    end
  end

  // slice skid buffer
  logic        beat_valid;
  logic        beat_ready;
  logic [15:0] beat_data;
  logic        beat_row_start;
  logic        beat_strip_start;

  ars_skid #(
    .W(18)
  ) u_skid (
    .clk      (clk),
    .rst      (rst),
    .in_valid (src_valid),
    .in_ready (src_ready),
    .in_data  ({src_strip_start, src_row_start, src_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_strip_start, beat_row_start, beat_data})
  );

  // ==========================================================================
  // Writer, bank map and line buffer
  // ==========================================================================

  logic [3:0]                free_bank;
  logic                      has_free;
  logic [1:0]                busy_tag;
  logic                      alloc;
  logic                      alloc_strip;
  logic                      alloc_tag;
  logic [ROW_W-1:0]          alloc_row;
  logic [3:0]                fill_bank;
  logic                      fill_done;
  logic                      fill_abort;
  logic [BANKS-1:0]          wr_sel;
  logic [WORD_AW-1:0]        wr_addr;
  logic [31:0]               wr_data;
  logic                      input_err;
  logic [BANKS-1:0]          filling;
  logic                      rd_en;
  logic [WORD_AW-1:0]        rd_addr;
  logic [BANKS-1:0][31:0]    rd_data;
  logic [MAX_SPAN-1:0][3:0]  slot_bank;
  logic                      bank_ready;

  ars_lane_writer u_writer (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (beat_valid),
    .in_ready      (beat_ready),
    .in_data       (beat_data),
    .in_row_start  (beat_row_start),
    .in_strip_start(beat_strip_start),
    .free_bank     (free_bank),
    .has_free      (has_free),
    .busy_tag      (busy_tag),
    .alloc         (alloc),
    .alloc_strip   (alloc_strip),
    .alloc_tag     (alloc_tag),
    .alloc_row     (alloc_row),
    .fill_bank     (fill_bank),
    .fill_done     (fill_done),
    .fill_abort    (fill_abort),
    .wr_sel        (wr_sel),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .input_err     (input_err)
  );

  // ==========================================================================
  // Lane control
  // ==========================================================================

  logic                      coef_req;
  logic                      coef_write;
  logic                      coef_axis;
  logic [PHASE_W-1:0]        coef_addr;
  logic [63:0]               coef_wdata;
  logic [63:0]               coef_rdata;
  logic                      ctrl_rvalid;
  logic [63:0]               ctrl_rdata;
  logic                      row_start;
  logic                      pix_valid;
  logic                      strip_first;
  logic [POS_W-1:0]          u_p_row;
  logic [POS_W-1:0]          u_d_row;
  logic [POS_W-1:0]          v_p_row;
  logic [POS_W-1:0]          v_d_row;
  logic [POS_W-1:0]          u_a;
  logic [POS_W-1:0]          v_a;
  logic                      delta_apply;
  logic [DELTA_W-1:0]        delta_u;
  logic [DELTA_W-1:0]        delta_v;
  logic signed [11:0]        run_lo;
  logic signed [11:0]        run_hi;
  logic                      run_tag;
  logic signed [11:0]        next_lo;
  logic signed [11:0]        next_hi;
  logic                      next_tag;
  logic                      row_release;
  logic                      strip_release;
  logic signed [11:0]        release_lo;
  logic                      release_tag;
  logic                      swath_err;
  logic                      row_err;
  logic                      window_err;

  ars_lane_ctrl u_ctrl (
    .clk          (clk),
    .rst          (rst),
    .row_go       (row_go_q),
    .row_go_strip (row_go_strip_q),
    .cfg_valid    (cfg_valid_q),
    .cfg_write    (cfg_write_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .cfg_rvalid   (ctrl_rvalid),
    .cfg_rdata    (ctrl_rdata),
    .corr_valid   (corr_valid_q),
    .corr_seg     (corr_seg_q),
    .corr_du      (corr_du_q),
    .corr_dv      (corr_dv_q),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_axis    (coef_axis),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .row_start    (row_start),
    .pix_valid    (pix_valid),
    .strip_first  (strip_first),
    .u_p_row      (u_p_row),
    .u_d_row      (u_d_row),
    .v_p_row      (v_p_row),
    .v_d_row      (v_d_row),
    .u_a          (u_a),
    .v_a          (v_a),
    .delta_apply  (delta_apply),
    .delta_u      (delta_u),
    .delta_v      (delta_v),
    .run_lo       (run_lo),
    .run_hi       (run_hi),
    .run_tag      (run_tag),
    .next_lo      (next_lo),
    .next_hi      (next_hi),
    .next_tag     (next_tag),
    .row_release  (row_release),
    .strip_release(strip_release),
    .release_lo   (release_lo),
    .release_tag  (release_tag),
    .swath_err    (swath_err),
    .row_err      (row_err),
    .window_err   (window_err),
    .input_err    (input_err)
  );

  ars_bank_map u_bank_map (
    .clk          (clk),
    .rst          (rst),
    .alloc        (alloc),
    .alloc_strip  (alloc_strip),
    .alloc_tag    (alloc_tag),
    .alloc_row    (alloc_row),
    .fill_bank    (fill_bank),
    .fill_done    (fill_done),
    .fill_abort   (fill_abort),
    .free_bank    (free_bank),
    .has_free     (has_free),
    .busy_tag     (busy_tag),
    .filling      (filling),
    .next_lo      (next_lo),
    .next_hi      (next_hi),
    .next_tag     (next_tag),
    .row_ready    (bank_ready),
    .run_lo       (run_lo),
    .run_tag      (run_tag),
    .row_release  (row_release),
    .strip_release(strip_release),
    .release_lo   (release_lo),
    .release_tag  (release_tag),
    .slot_bank    (slot_bank)
  );

  ars_line_buffer u_line_buffer (
    .clk    (clk),
    .wr_sel (wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .filling(filling),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // ==========================================================================
  // Pixel path
  // ==========================================================================

  logic             out_valid;
  logic             out_row_start;
  logic             out_strip_start;
  logic [OUT_W-1:0] out_data;

  ars_pixel_path u_pixel_path (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_start      (row_start),
    .pix_valid      (pix_valid),
    .strip_first    (strip_first),
    .u_p_row        (u_p_row),
    .u_d_row        (u_d_row),
    .v_p_row        (v_p_row),
    .v_d_row        (v_d_row),
    .u_a            (u_a),
    .v_a            (v_a),
    .delta_apply    (delta_apply),
    .delta_u        (delta_u),
    .delta_v        (delta_v),
    .set_lo         (run_lo),
    .set_hi         (run_hi),
    .slot_bank      (slot_bank),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_axis      (coef_axis),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .out_valid      (out_valid),
    .out_row_start  (out_row_start),
    .out_strip_start(out_strip_start),
    .out_data       (out_data),
    .swath_err      (swath_err),
    .row_err        (row_err),
    .window_err     (window_err)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dst_valid       <= 1'b0;
      dst_row_start   <= 1'b0;
      dst_strip_start <= 1'b0;
      row_ready       <= 1'b0;
      cfg_rvalid      <= 1'b0;
    end else begin
      dst_valid       <= out_valid;
      dst_row_start   <= out_row_start;
      dst_strip_start <= out_strip_start;
      row_ready       <= bank_ready;
      cfg_rvalid      <= ctrl_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    dst_data <= out_data;
    if (ctrl_rvalid) begin
      cfg_rdata <= ctrl_rdata;
    end
  end

endmodule
