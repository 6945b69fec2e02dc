// ============================================================================
// ars_fetch.sv : line-buffer word fetch and window position
// ============================================================================

module ars_fetch
  import ars_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // pixel in the position register, and whether its row goes on
  input  logic                      valid,
  input  logic                      first,
  input  logic                      more,
  input  logic [POS_W-POS_FRAC-1:0] column,

  // line-buffer read, one slot ahead
  output logic                      rd_en,
  output logic [WORD_AW-1:0]        rd_addr,

  // window load and column start, aligned with the window
  output logic                      win_load,
  output logic [4:0]                win_start,

  // error pulses
  output logic                      swath_err,
  output logic                      window_err
);

  localparam int INT_W  = POS_W - POS_FRAC;
  localparam int WORD_W = INT_W - 1;
  localparam int SWATH  = 4 << WORD_AW;

  logic signed [INT_W:0]    left_col;
  logic signed [INT_W:0]    right_col;
  logic signed [WORD_W-1:0] word_lo;
  logic signed [WORD_W-1:0] word_hi;
  logic [3:0]               span_sum;
  logic [1:0]               span;

  logic [1:0]               pend;
  logic [WORD_AW-1:0]       next_addr;
  logic signed [WORD_W-1:0] hi_prev;
  logic signed [WORD_W-1:0] hi_next;
  logic signed [WORD_W-1:0] lo_first;

  logic                     later;
  logic                     stay;
  logic                     step;
  logic                     below;
  logic [1:0]               queued;
  logic                     fetch;
  logic                     overrun;
  logic [1:0]               lag;

  logic signed [2:0]        newer_17;
  logic signed [2:0]        newer_18;
  logic signed [2:0]        newer_19;
  logic signed [2:0]        newer_20;
  logic [1:0]               right_17;
  logic [1:0]               right_18;
  logic [1:0]               right_19;
  logic [1:0]               right_20;
  logic [1:0]               place;

  // words of the pixel
  assign left_col  = (INT_W+1)'(signed'(column)) - (INT_W+1)'(LEFT);
  assign right_col = (INT_W+1)'(signed'(column)) + (INT_W+1)'(RIGHT);
  assign word_lo   = left_col[INT_W:2];
  assign word_hi   = right_col[INT_W:2];

  // The word count and the right tap's place in its word both follow
  // from the left tap's place alone, which avoids a subtraction.
  assign span_sum  = 4'(left_col[1:0]) + 4'(TAPS - 1);
  assign span      = span_sum[3:2];

  // window rule
  assign later     = valid && !first;
  assign stay      = word_hi == hi_prev;
  assign step      = word_hi == hi_next;
  assign below     = word_lo < lo_first;

  // fetch list
  assign queued    = pend + 2'(later && step);
  assign fetch     = (valid && first) || queued != 2'd0;
  assign overrun   = !more && queued > 2'd1;
  assign lag       = (valid && first) ? span : queued - 2'(fetch);

  // The first pixel of a row restarts the list. Under the window rule
  // the previous row's words are all read by then; after a break they
  // are dropped, so that a faulty row never delays the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend  <= '0;
      rd_en <= 1'b0;
    end else begin
      pend  <= lag;
      rd_en <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && first) begin
      rd_addr   <= WORD_AW'(word_lo);
      next_addr <= WORD_AW'(word_lo) + 1'b1;
    end else begin
      rd_addr   <= next_addr;
      next_addr <= next_addr + WORD_AW'(fetch);
    end
  end

  // row history
  always_ff @(posedge clk) begin
    if (valid) begin
      hi_prev <= word_hi;
      hi_next <= word_hi + 1'b1;
    end
    if (valid && first) begin
      lo_first <= word_lo;
    end
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      swath_err  <= 1'b0;
      window_err <= 1'b0;
    end else begin
      swath_err  <= valid && (left_col < 0 || right_col >= (INT_W+1)'(SWATH));
      window_err <= later && (!(stay || step) || below || overrun);
    end
  end

  // Words read after the pixel's highest word, counted up to its own
  // read slot. It starts at minus the words still queued after the read
  // in its entry slot, and counts the reads of the next two slots.
  always_ff @(posedge clk) begin
    newer_17 <= -signed'(3'(lag));
    newer_18 <= newer_17;
    newer_19 <= newer_18 + signed'(3'(rd_en));
    newer_20 <= newer_19 + signed'(3'(rd_en));
    right_17 <= span_sum[1:0];
    right_18 <= right_17;
    right_19 <= right_18;
    right_20 <= right_19;
  end

  // window load and column start
  always_ff @(posedge clk) begin
    if (rst) begin
      win_load <= 1'b0;
    end else begin
      win_load <= rd_en;
    end
  end

  // A count below zero only follows a break of the window rule. It is
  // taken as zero, so that the start stays inside the window.
  assign place = newer_20 < 0 ? 2'd0 : 2'(newer_20);

  always_ff @(posedge clk) begin
    win_start <= 5'(4 * (WIN_WORDS - 1 - 32'(place)) + 32'(right_20) - (TAPS - 1));
  end

endmodule
