// ============================================================================
// ars_lane_ctrl.sv : lane configuration, row sequencing and error flags
// ============================================================================

module ars_lane_ctrl
  import ars_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // row lockstep
  input  logic                       row_go,
  input  logic                       row_go_strip,

  // configuration bus, held from one access to the next
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [9:0]                 cfg_addr,
  input  logic [63:0]                cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [63:0]                cfg_rdata,

  // correction bus
  input  logic                       corr_valid,
  input  logic [5:0]                 corr_seg,
  input  logic [DELTA_W-1:0]         corr_du,
  input  logic [DELTA_W-1:0]         corr_dv,

  // coefficient tables
  output logic                       coef_req,
  output logic                       coef_write,
  output logic                       coef_axis,
  output logic [PHASE_W-1:0]         coef_addr,
  output logic [63:0]                coef_wdata,
  input  logic [63:0]                coef_rdata,

  // pixel path row control
  output logic                       row_start,
  output logic                       pix_valid,
  output logic                       strip_first,
  output logic [POS_W-1:0]           u_p_row,
  output logic [POS_W-1:0]           u_d_row,
  output logic [POS_W-1:0]           v_p_row,
  output logic [POS_W-1:0]           v_d_row,
  output logic [POS_W-1:0]           u_a,
  output logic [POS_W-1:0]           v_a,
  output logic                       delta_apply,
  output logic [DELTA_W-1:0]         delta_u,
  output logic [DELTA_W-1:0]         delta_v,

  // row sets for the bank map
  output logic signed [11:0]         run_lo,
  output logic signed [11:0]         run_hi,
  output logic                       run_tag,
  output logic signed [11:0]         next_lo,
  output logic signed [11:0]         next_hi,
  output logic                       next_tag,
  output logic                       row_release,
  output logic                       strip_release,
  output logic signed [11:0]         release_lo,
  output logic                       release_tag,

  // error events
  input  logic                       swath_err,
  input  logic                       row_err,
  input  logic                       window_err,
  input  logic                       input_err
);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  localparam int NUM_POS      = 10;
  localparam int U_P0         = 0;
  localparam int U_DP         = 1;
  localparam int U_D0         = 2;
  localparam int U_DD         = 3;
  localparam int U_A          = 4;
  localparam int V_P0         = 5;
  localparam int V_DP         = 6;
  localparam int V_D0         = 7;
  localparam int V_DD         = 8;
  localparam int V_A          = 9;

  localparam int ADDR_ROWSPAN = 20;
  localparam int ADDR_STATUS  = 21;
  localparam int ADDR_GEOM    = 22;

  localparam int FLAG_CFG     = 0;
  localparam int FLAG_ROW     = 1;
  localparam int FLAG_WINDOW  = 2;
  localparam int FLAG_SWATH   = 3;
  localparam int FLAG_INPUT   = 4;
  localparam int FLAG_CORR    = 5;

  logic [POS_W-1:0]   shadow_pos [NUM_POS];
  logic signed [5:0]  shadow_row_lo;
  logic signed [5:0]  shadow_row_hi;
  logic [COLS_W-1:0]  shadow_cols;
  logic [ROWS_W-1:0]  shadow_rows;
  logic [5:0]         flags;
  logic [5:0]         flag_events;

  logic               reg_access;
  logic               coef_access;
  logic               reg_write;
  logic [4:0]         reg_index;

  assign reg_access  = cfg_addr[9:5] == '0;
  assign coef_access = cfg_addr[9:8] == 2'b01;
  assign reg_index   = cfg_addr[4:0];
  assign reg_write   = cfg_valid && cfg_write && reg_access;

  // shadow writes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < NUM_POS; i++) begin
        shadow_pos[i] <= '0;
      end
      shadow_row_lo <= '0;
      shadow_row_hi <= '0;
      shadow_cols   <= '0;
      shadow_rows   <= '0;
    end else if (reg_write) begin
      for (int i = 0; i < NUM_POS; i++) begin
        if (reg_index == 5'(2 * i)) begin
          shadow_pos[i][31:0] <= cfg_wdata[31:0];
        end
        if (reg_index == 5'(2 * i + 1)) begin
          shadow_pos[i][POS_W-1:32] <= cfg_wdata[POS_W-33:0];
        end
      end
      if (reg_index == 5'(ADDR_ROWSPAN)) begin
        shadow_row_lo <= cfg_wdata[5:0];
        shadow_row_hi <= cfg_wdata[13:8];
      end
      if (reg_index == 5'(ADDR_GEOM)) begin
        shadow_cols <= cfg_wdata[COLS_W-1:0];
        shadow_rows <= cfg_wdata[16+ROWS_W-1:16];
      end
    end
  end

  // sticky error flags, write 1 to clear
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else if (reg_write && reg_index == 5'(ADDR_STATUS)) begin
      flags <= (flags & ~cfg_wdata[5:0]) | flag_events;
    end else begin
      flags <= flags | flag_events;
    end
  end

  // ==========================================================================
  // Configuration reads
  // ==========================================================================

  logic [31:0] read_word;
  logic [31:0] read_word_q;
  logic [1:0]  read_pipe;
  logic [1:0]  coef_pipe;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < NUM_POS; i++) begin
      if (reg_index == 5'(2 * i)) begin
        read_word = shadow_pos[i][31:0];
      end
      if (reg_index == 5'(2 * i + 1)) begin
        read_word = 32'(shadow_pos[i][POS_W-1:32]);
      end
    end
    if (reg_index == 5'(ADDR_ROWSPAN)) begin
      read_word = {18'b0, shadow_row_hi, 2'b0, shadow_row_lo};
    end
    if (reg_index == 5'(ADDR_STATUS)) begin
      read_word = {26'b0, flags};
    end
    if (reg_index == 5'(ADDR_GEOM)) begin
      read_word = {4'b0, shadow_rows, 6'b0, shadow_cols};
    end
    if (!reg_access) begin
      read_word = '0;
    end
  end

  // Coefficient reads take one cycle to reach the table pins and one in
  // the macro, so register reads wait in step to answer on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe  <= '0;
      coef_pipe  <= '0;
      coef_req   <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[0], cfg_valid && !cfg_write};
      coef_pipe  <= {coef_pipe[0], cfg_valid && !cfg_write && coef_access};
      coef_req   <= cfg_valid && coef_access;
      cfg_rvalid <= read_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= read_word;
    coef_write  <= cfg_write;
    if (read_pipe[1]) begin
      cfg_rdata <= coef_pipe[1] ? coef_rdata : {32'b0, read_word_q};
    end
  end

  assign coef_axis  = cfg_addr[PHASE_W];
  assign coef_addr  = cfg_addr[PHASE_W-1:0];
  assign coef_wdata = cfg_wdata;

  // ==========================================================================
  // Active set and row-rate accumulators
  // ==========================================================================

  logic [POS_W-1:0]   active_u_dp;
  logic [POS_W-1:0]   active_u_dd;
  logic [POS_W-1:0]   active_v_dp;
  logic [POS_W-1:0]   active_v_dd;
  logic signed [5:0]  active_row_lo;
  logic signed [5:0]  active_row_hi;
  logic [COLS_W-5:0]  active_segments;
  logic [ROWS_W-1:0]  active_rows;
  logic               strip_go;
  logic               strip_check;

  assign strip_go = row_go && row_go_strip;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_check <= 1'b0;
    end else begin
      strip_check <= strip_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_row_lo   <= '0;
      active_row_hi   <= '0;
      active_segments <= '0;
      active_rows     <= '0;
    end else if (strip_go) begin
      active_row_lo   <= shadow_row_lo;
      active_row_hi   <= shadow_row_hi;
      active_segments <= shadow_cols[COLS_W-1:4];
      active_rows     <= shadow_rows;
    end
  end

  // P0 and D0 go straight into the accumulators, so only the step values
  // have active copies. They load one edge after the strip's row_go, to
  // keep their 240 enables off row_go's fan-out; the next row_go and any
  // shadow write come many edges later.
  always_ff @(posedge clk) begin
    if (strip_check) begin
      active_u_dp <= shadow_pos[U_DP];
      active_u_dd <= shadow_pos[U_DD];
      active_v_dp <= shadow_pos[V_DP];
      active_v_dd <= shadow_pos[V_DD];
      u_a         <= shadow_pos[U_A];
      v_a         <= shadow_pos[V_A];
    end
  end

  // go side: P of v for the next row to be issued
  logic [POS_W-1:0]  go_v_p;
  logic [POS_W-1:0]  shadow_v_p1;
  logic [ROWS_W-1:0] go_count;
  logic              go_strip_next;

  // The second row's P of a committed strip is summed ahead, so that
  // row_go only selects and the go-side adder has a cycle of its own.
  always_ff @(posedge clk) begin
    shadow_v_p1 <= shadow_pos[V_P0] + shadow_pos[V_DP];
  end

  always_ff @(posedge clk) begin
    if (strip_go) begin
      go_v_p <= shadow_v_p1;
    end else if (row_go) begin
      go_v_p <= go_v_p + active_v_dp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      go_count      <= '0;
      go_strip_next <= 1'b1;
    end else begin
      if (strip_go) begin
        go_count <= ROWS_W'(1);
      end else if (row_go) begin
        go_count <= go_count + 1'b1;
      end
      go_strip_next <= go_count == active_rows;
    end
  end

  // run side: P and D of the row being generated
  logic run_strip;

  always_ff @(posedge clk) begin
    if (strip_go) begin
      u_p_row <= shadow_pos[U_P0];
      u_d_row <= shadow_pos[U_D0];
      v_p_row <= shadow_pos[V_P0];
      v_d_row <= shadow_pos[V_D0];
    end else if (row_go) begin
      u_p_row <= u_p_row + active_u_dp;
      u_d_row <= u_d_row + active_u_dd;
      v_p_row <= go_v_p;
      v_d_row <= v_d_row + active_v_dd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_tag   <= 1'b0;
      run_strip <= 1'b0;
    end else if (row_go) begin
      run_tag   <= run_tag ^ row_go_strip;
      run_strip <= row_go_strip;
    end
  end

  // ==========================================================================
  // Row sets
  // ==========================================================================

  logic signed [11:0] run_base;
  logic signed [11:0] run_lo_raw;
  logic signed [11:0] next_base;
  logic signed [5:0]  next_row_lo;
  logic signed [5:0]  next_row_hi;
  logic signed [11:0] next_lo_raw;

  assign run_base   = v_p_row[POS_W-1:POS_FRAC];
  assign run_lo_raw = run_base + 12'(active_row_lo);

  always_ff @(posedge clk) begin
    run_lo <= run_lo_raw[11] ? '0 : run_lo_raw;
    run_hi <= run_base + 12'(active_row_hi);
  end

  // A strip's first row takes its set from the committed shadow values.
  assign next_base   = go_strip_next ? shadow_pos[V_P0][POS_W-1:POS_FRAC] : go_v_p[POS_W-1:POS_FRAC];
  assign next_row_lo = go_strip_next ? shadow_row_lo : active_row_lo;
  assign next_row_hi = go_strip_next ? shadow_row_hi : active_row_hi;
  assign next_lo_raw = next_base + 12'(next_row_lo);

  always_ff @(posedge clk) begin
    next_lo  <= next_lo_raw[11] ? '0 : next_lo_raw;
    next_hi  <= next_base + 12'(next_row_hi);
    next_tag <= run_tag ^ go_strip_next;
  end

  // row span check at strip activation
  localparam logic signed [6:0] SPAN_LIMIT  = 7'(MAX_SPAN);
  localparam logic signed [5:0] ROW_LO_MAX  = 6'(-LEFT);
  localparam logic signed [5:0] ROW_HI_MIN  = 6'(RIGHT);

  logic              span_bad;
  logic signed [6:0] span_diff;

  assign span_diff = 7'(active_row_hi) - 7'(active_row_lo);
  assign span_bad  = span_diff >= SPAN_LIMIT
                  || active_row_lo > ROW_LO_MAX
                  || active_row_hi < ROW_HI_MIN;

  // ==========================================================================
  // Row sequencing
  // ==========================================================================

  logic                go_wait;
  logic [3:0]          go_delay;
  logic                launch;
  logic                run_last;
  logic [COLS_W-1:0]   pixel;
  logic [COLS_W-1:0]   next_pixel;
  logic                pixel_last;
  logic                pixel_more;
  logic                segment_start;
  logic [COLS_W-5:0]   last_segment;
  logic [3:0]          row_delay;
  logic [3:0]          strip_delay;

  // row_go reaches this block one edge after E, so the count runs
  // to the edge before the row starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      go_wait <= 1'b0;
    end else if (row_go) begin
      go_wait <= 1'b1;
    end else if (go_delay == '0) begin
      go_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_go) begin
      go_delay <= 4'(POS_START - 3);
    end else begin
      go_delay <= go_delay - 1'b1;
    end
  end

  assign launch = go_wait && go_delay == '0;

  // pixel counter
  assign last_segment  = active_segments - 1'b1;
  assign pixel_last    = pixel[COLS_W-1:4] == last_segment && &pixel[3:0];
  assign pixel_more    = launch || (pix_valid && !pixel_last);
  assign next_pixel    = launch ? '0 : pixel + 1'b1;
  assign segment_start = pixel_more && next_pixel[3:0] == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
      row_start <= 1'b0;
    end else begin
      pix_valid <= pixel_more;
      row_start <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_more) begin
      pixel <= next_pixel;
    end
    if (launch) begin
      strip_first <= run_strip;
      run_last    <= go_strip_next;
      release_lo  <= run_lo;
      release_tag <= run_tag;
    end
  end

  // Releases wait for read slots to pass. Rows below a row's set go at
  // its first slot, E + 20, because the previous row reads until E + 19
  // when rows run back to back. A strip's banks go at its last row's last
  // slot, four edges after that pixel leaves the position register.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_delay   <= '0;
      strip_delay <= '0;
    end else begin
      row_delay   <= {row_delay[2:0], row_start};
      strip_delay <= {strip_delay[2:0], pix_valid && pixel_last && run_last};
    end
  end

  assign row_release   = row_delay[3];
  assign strip_release = strip_delay[3];

  // ==========================================================================
  // Delta queue
  // ==========================================================================

  logic [1:0]         queue_valid;
  logic [5:0]         queue_seg [2];
  logic [DELTA_W-1:0] queue_du  [2];
  logic [DELTA_W-1:0] queue_dv  [2];
  logic               pop;
  logic               head_match;
  logic               corr_event;

  assign pop        = segment_start && queue_valid[0];
  assign head_match = queue_valid[0] && queue_seg[0] == next_pixel[COLS_W-1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (pop) begin
      queue_valid <= {corr_valid && queue_valid[1], corr_valid || queue_valid[1]};
    end else if (corr_valid) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  // A delta that finds the queue full is dropped.
  always_ff @(posedge clk) begin
    if (pop) begin
      queue_seg[0] <= queue_valid[1] ? queue_seg[1] : corr_seg;
      queue_du[0]  <= queue_valid[1] ? queue_du[1]  : corr_du;
      queue_dv[0]  <= queue_valid[1] ? queue_dv[1]  : corr_dv;
    end else if (corr_valid && !queue_valid[0]) begin
      queue_seg[0] <= corr_seg;
      queue_du[0]  <= corr_du;
      queue_dv[0]  <= corr_dv;
    end
    if ((pop && queue_valid[1]) || (!pop && queue_valid[0] && !queue_valid[1])) begin
      queue_seg[1] <= corr_seg;
      queue_du[1]  <= corr_du;
      queue_dv[1]  <= corr_dv;
    end
  end

  // apply the head, or zero on a missing or wrong segment
  always_ff @(posedge clk) begin
    if (rst) begin
      delta_apply <= 1'b0;
      delta_u     <= '0;
      delta_v     <= '0;
      corr_event  <= 1'b0;
    end else begin
      delta_apply <= segment_start;
      delta_u     <= segment_start && head_match ? queue_du[0] : '0;
      delta_v     <= segment_start && head_match ? queue_dv[0] : '0;
      corr_event  <= segment_start && !head_match;
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  always_comb begin
    flag_events              = '0;
    flag_events[FLAG_CFG]    = strip_check && span_bad;
    flag_events[FLAG_ROW]    = row_err;
    flag_events[FLAG_WINDOW] = window_err;
    flag_events[FLAG_SWATH]  = swath_err;
    flag_events[FLAG_INPUT]  = input_err;
    flag_events[FLAG_CORR]   = corr_event;
  end

endmodule
