// ============================================================================
// ars_row_sched.sv : row scheduler on the 16-cycle grid
// ============================================================================

module ars_row_sched
  import ars_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_n_pin,

  // control
  input  logic              enable,
  input  logic              commit_pending,
  input  logic [COLS_W-1:4] geom_segments,
  input  logic [ROWS_W-1:0] geom_rows,

  // lanes
  input  logic [LANES-1:0]  lane_row_ready,
  output logic [LANES-1:0]  lane_row_go,
  output logic [LANES-1:0]  lane_row_go_strip,

  // correction sequencer and registers
  output logic              slot_start,
  output logic              slot_edge,
  output logic              strip_switch,
  output logic [COLS_W-1:4] segments,
  output logic              busy
);

  // The decision is registered two edges before the grid point, because the
  // correction tables sample the first slot address at the grid point itself.
  localparam logic [3:0] DECIDE_PHASE = 4'(GRID - 3);
  localparam logic [1:0] SLOT_PHASE   = 2'(GRID - 2);

  localparam logic [COLS_W-1:4] STRIP_SEGMENTS = (COLS_W-4)'(STRIP_GAP / GRID);
  localparam logic [COLS_W-1:4] ONE_SEGMENT    = 1;

  // edges from row_go until the row's last pixel has left the east edge
  localparam logic [COLS_W-1:0] DRAIN_EXTRA =
    COLS_W'(GO_STAGES + POS_START + READ_LAG + LANE_LAT + DST_STAGES);

  logic [3:0]        phase;
  logic [COLS_W-1:4] gap;
  logic [COLS_W-1:4] strip_spacing;
  logic [ROWS_W-1:0] rows_left;
  logic [COLS_W-1:0] drain;
  logic              issue_early;
  logic              strip_early;
  logic              issue_late;
  logic              strip_late;
  logic              row_go;
  logic              row_go_strip;
  logic [LANES-1:0]  go_stage;
  logic [LANES-1:0]  strip_stage;
  logic [LANES-1:0]  ready_stage;
  logic [LANES-1:0]  ready_sched;
  logic              strip_next;
  logic              spacing_met;
  logic              decide;

  // grid
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // issue conditions
  assign strip_next  = rows_left == '0;
  assign spacing_met = strip_next ? commit_pending && gap >= strip_spacing
                                  : gap >= segments;
  assign decide      = phase == DECIDE_PHASE && enable && &ready_sched && spacing_met;

  // issue pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_early  <= 1'b0;
      strip_early  <= 1'b0;
      issue_late   <= 1'b0;
      strip_late   <= 1'b0;
      row_go       <= 1'b0;
      row_go_strip <= 1'b0;
    end else begin
      issue_early  <= decide;
      strip_early  <= decide && strip_next;
      issue_late   <= issue_early;
      strip_late   <= strip_early;
      row_go       <= issue_late;
      row_go_strip <= strip_late;
    end
  end

  assign slot_start   = issue_early;
  assign strip_switch = strip_early;
  assign slot_edge    = phase[1:0] == SLOT_PHASE;

  // active row width in 16-pixel segments, and rows left in the strip
  always_ff @(posedge clk) begin
    if (rst) begin
      segments      <= '0;
      strip_spacing <= '0;
      rows_left     <= '0;
    end else if (strip_early) begin
      segments      <= geom_segments;
      strip_spacing <= geom_segments + STRIP_SEGMENTS;
      rows_left     <= geom_rows - 1'b1;
    end else if (issue_early) begin
      rows_left <= rows_left - 1'b1;
    end
  end

  // grid points since the last row_go, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '1;
    end else if (issue_late) begin
      gap <= ONE_SEGMENT;
    end else if (phase == '1 && gap != '1) begin
      gap <= gap + 1'b1;
    end
  end

  // rows in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (issue_late) begin
      drain <= {segments, 4'd0} + DRAIN_EXTRA;
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign busy = enable || issue_early || issue_late || drain != '0;

  // lockstep stages, equal for every lane
  always_ff @(posedge clk) begin
    if (rst) begin
      go_stage          <= '0;
      strip_stage       <= '0;
      lane_row_go       <= '0;
      lane_row_go_strip <= '0;
      ready_stage       <= '0;
      ready_sched       <= '0;
    end else begin
      go_stage          <= {LANES{row_go}};
      strip_stage       <= {LANES{row_go_strip}};
      lane_row_go       <= go_stage;
      lane_row_go_strip <= strip_stage;
      ready_stage       <= lane_row_ready;
      ready_sched       <= ready_stage;
    end
  end

  // Row_go on the grid and in every lane at once. Checked only while the
  // reset pin is high and its synchronized copy has ended, so that a random
  // start state before the first reset is never judged.
  assert property (@(posedge clk) !rst_n_pin || rst !== 1'b0 || !row_go || phase == '0);
  assert property (@(posedge clk) !rst_n_pin || rst !== 1'b0 || lane_row_go == '0 || lane_row_go == '1);

endmodule
