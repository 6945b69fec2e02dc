// ============================================================================
// ars_bank_map.sv : line buffer bank states, readiness and slot table
// ============================================================================

module ars_bank_map
  import ars_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // writer
  input  logic                     alloc,
  input  logic                     alloc_strip,
  input  logic                     alloc_tag,
  input  logic [ROW_W-1:0]         alloc_row,
  input  logic [3:0]               fill_bank,
  input  logic                     fill_done,
  input  logic                     fill_abort,
  output logic [3:0]               free_bank,
  output logic                     has_free,
  output logic [1:0]               busy_tag,
  output logic [BANKS-1:0]         filling,

  // go side
  input  logic signed [11:0]       next_lo,
  input  logic signed [11:0]       next_hi,
  input  logic                     next_tag,
  output logic                     row_ready,

  // run side
  input  logic signed [11:0]       run_lo,
  input  logic                     run_tag,
  output logic [MAX_SPAN-1:0][3:0] slot_bank,
  input  logic                     row_release,
  input  logic                     strip_release,
  input  logic signed [11:0]       release_lo,
  input  logic                     release_tag
);

  // ==========================================================================
  // Bank states
  // ==========================================================================

  logic [BANKS-1:0]   full;
  logic [BANKS-1:0]   tag;
  logic [ROW_W-1:0]   row [BANKS];
  logic [1:0]         closed;

  logic [BANKS-1:0]   free;
  logic [BANKS-1:0]   released;
  logic [BANKS-1:0]   next_filling;
  logic [BANKS-1:0]   next_full;
  logic [BANKS-1:0]   next_tag_bits;
  logic [1:0]         next_closed;
  logic [11:0]        release_floor;

  assign free          = ~(filling | full);
  assign release_floor = release_lo;

  // lowest free bank
  always_comb begin
    free_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (free[b]) begin
        free_bank = 4'(b);
      end
    end
  end

  // Releases take full banks only, so a row still being written is never
  // freed under the writer.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      released[b] = full[b] && tag[b] == release_tag
                 && (strip_release || (row_release && 12'(row[b]) < release_floor));
    end
  end

  // A row that completes under a closed tag, or one being closed at this
  // edge, belongs to a strip that has already ended and is freed at once.
  always_comb begin
    next_filling  = filling;
    next_full     = full & ~released;
    next_tag_bits = tag;
    for (int b = 0; b < BANKS; b++) begin
      if (alloc && free_bank == 4'(b)) begin
        next_filling[b]  = 1'b1;
        next_tag_bits[b] = alloc_tag;
      end
      if (fill_done && fill_bank == 4'(b)) begin
        next_filling[b] = 1'b0;
        next_full[b]    = !closed[tag[b]] && !(strip_release && release_tag == tag[b]);
      end
      if (fill_abort && fill_bank == 4'(b)) begin
        next_filling[b] = 1'b0;
      end
    end

    next_closed = closed;
    if (strip_release) begin
      next_closed[release_tag] = 1'b1;
    end
    if (alloc_strip) begin
      next_closed[alloc_tag] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling  <= '0;
      full     <= '0;
      closed   <= '0;
      has_free <= 1'b1;
      busy_tag <= '0;
    end else begin
      filling  <= next_filling;
      full     <= next_full;
      closed   <= next_closed;
      has_free <= |(~(next_filling | next_full));
      busy_tag <= {|((next_filling | next_full) & next_tag_bits),
                   |((next_filling | next_full) & ~next_tag_bits)};
    end
  end

  always_ff @(posedge clk) begin
    tag <= next_tag_bits;
    for (int b = 0; b < BANKS; b++) begin
      if (alloc && free_bank == 4'(b)) begin
        row[b] <= alloc_row;
      end
    end
  end

  // ==========================================================================
  // Readiness of the next row
  // ==========================================================================

  // Within one tag every source row sits in one bank at most, so counting
  // the full banks inside the set is enough. The count takes an edge of
  // its own, and row_ready follows a change three edges later.
  logic [BANKS-1:0]   in_set;
  logic signed [11:0] set_rows;
  logic               set_empty;
  logic [3:0]         in_count;
  logic [3:0]         count;
  logic [3:0]         size;
  logic               fits;
  logic               empty;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic signed [11:0] row_value;
      row_value = 12'(row[b]);
      in_set[b] <= full[b] && tag[b] == next_tag && row_value >= next_lo && row_value <= next_hi;
    end
    set_rows  <= next_hi - next_lo + 12'sd1;
    set_empty <= next_hi < next_lo;
  end

  always_comb begin
    in_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      in_count += 4'(in_set[b]);
    end
  end

  always_ff @(posedge clk) begin
    count <= in_count;
    size  <= set_rows[3:0];
    fits  <= set_rows[11:4] == '0;
    empty <= set_empty;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= empty || (fits && size == count);
    end
  end

  // ==========================================================================
  // Slot table of the running row
  // ==========================================================================

  // The top of the slot window is registered, so that both bounds are
  // plain compares and the table settles by E + 5.
  localparam logic signed [11:0] LAST_SLOT = 12'(MAX_SPAN - 1);

  logic signed [11:0]    window_hi;
  logic [BANKS-1:0]      slot_hit;
  logic [BANKS-1:0][3:0] slot_of;

  always_ff @(posedge clk) begin
    window_hi <= run_lo + LAST_SLOT;
    for (int b = 0; b < BANKS; b++) begin
      logic signed [11:0] row_value;
      row_value = 12'(row[b]);
      slot_hit[b] <= full[b] && tag[b] == run_tag && row_value >= run_lo && row_value <= window_hi;
      slot_of[b]  <= row[b][3:0] - run_lo[3:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_SPAN; s++) begin
      logic [3:0] bank;
      bank = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (slot_hit[b] && slot_of[b] == 4'(s)) begin
          bank |= 4'(b);
        end
      end
      slot_bank[s] <= bank;
    end
  end

endmodule
