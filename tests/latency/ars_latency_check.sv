// ============================================================================
// ars_latency_check.sv : read slot to east edge latency of every pixel
// ============================================================================

// Test notes: with a copy of the pixel spine that has a fourth stage
// (build/checks/bad/latency/), every pixel arrives 16 cycles after its read
// slot and the check fails.

module ars_latency_check
  import ars_pkg::*;
#(
  parameter int LATENCY = DST_STAGES + LANE_LAT
)(
  input  logic                               clk,
  input  logic                               rst,

  // lane internals
  input  logic [LANES-1:0]                   row_go,
  input  logic [LANES-1:0]                   row_go_strip,
  input  logic [LANES-1:0]                   pos_valid,
  input  logic [LANES-1:0]                   pos_first,
  input  logic [LANES-1:0][POS_W-POS_FRAC-2:0] word_lo,
  input  logic [LANES-1:0][POS_W-POS_FRAC-2:0] word_hi,
  input  logic [LANES-1:0]                   rd_en,
  input  logic [LANES-1:0][WORD_AW-1:0]      rd_addr,
  input  logic [LANES-1:0][BANKS-1:0]        filling,

  // lane outputs
  input  logic [LANES-1:0]                   lane_valid,
  input  logic [LANES-1:0]                   lane_row_start,
  input  logic [LANES-1:0]                   lane_strip_start,
  input  logic [LANES-1:0][OUT_W-1:0]        lane_data,

  // east edge
  input  logic                               dst_valid,
  input  logic                               dst_row_start,
  input  logic                               dst_strip_start,
  input  logic [LANES*OUT_W-1:0]             dst_data
);

  localparam int EDGE_POS  = POS_START;
  localparam int EDGE_SLOT = POS_START + READ_LAG;
  localparam int MAX_SHOWN = 20;

  typedef struct {
    int          go;
    int          slot;
    int          pixel;
    bit          strip;
    int          lo;
    int          hi;
    logic [OUT_W-1:0] data;
  } pixel_t;

  int edge_no = 0;
  int misses = 0;
  int pixels [LANES];
  int rows [LANES];
  int strips [LANES];

  task automatic miss(int lane, string text);
    misses++;
    if (misses <= MAX_SHOWN) begin
      $error("lane %0d, edge %0d: %s", lane, edge_no, text);
    end
  endtask

  always @(posedge clk) begin
    edge_no <= edge_no + 1;
  end

  // Every value below is the one held after edge edge_no, and a bank
  // samples its read address at edge edge_no + 1.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    int     go_edges [$];
    bit     go_strips [$];
    pixel_t entered [$];
    pixel_t read [$];
    pixel_t left [$];
    int     last_read [int];
    int     row_go_edge;
    bit     row_strip;
    int     next_pixel;

    always @(posedge clk) begin
      if (rst !== 1'b0) begin
        go_edges.delete();
        go_strips.delete();
        entered.delete();
        read.delete();
        left.delete();
      end else begin
        pixel_t p;

        // row_go captured
        if (row_go[l]) begin
          go_edges.push_back(edge_no);
          go_strips.push_back(row_go_strip[l]);
        end

        // position register
        if (pos_valid[l]) begin
          if (pos_first[l]) begin
            if (go_edges.size() == 0) begin
              miss(l, "first pixel of a row with no row_go before it");
            end else begin
              row_go_edge = go_edges.pop_front();
              row_strip   = go_strips.pop_front();
            end
            next_pixel = 0;
            rows[l]++;
            strips[l] += row_strip;
          end
          p.go    = row_go_edge;
          p.pixel = next_pixel;
          p.strip = row_strip && next_pixel == 0;
          p.slot  = row_go_edge + EDGE_SLOT + next_pixel;
          p.lo    = int'(signed'(word_lo[l]));
          p.hi    = int'(signed'(word_hi[l]));
          p.data  = 'x;
          if (edge_no != row_go_edge + EDGE_POS + next_pixel) begin
            miss(l, $sformatf("pixel %0d in the position register at E + %0d, not E + %0d",
                              next_pixel, edge_no - row_go_edge, EDGE_POS + next_pixel));
          end
          entered.push_back(p);
          next_pixel++;
        end

        // bank read at the next edge
        if (rd_en[l] && filling[l] != '1) begin
          last_read[int'(rd_addr[l])] = edge_no + 1;
        end

        // read slot: every word of the pixel read in its row, by its slot
        while (entered.size() > 0 && entered[0].slot <= edge_no + 1) begin
          p = entered.pop_front();
          for (int w = p.lo; w <= p.hi; w++) begin
            if (!last_read.exists(w & 255) || last_read[w & 255] < p.go + EDGE_SLOT - 2
                || last_read[w & 255] > p.slot) begin
              miss(l, $sformatf("word %0d of pixel %0d not read between E + %0d and its slot E + %0d",
                                w, p.pixel, EDGE_SLOT - 2, p.slot - p.go));
            end
          end
          read.push_back(p);
        end

        // lane output register
        if (lane_valid[l]) begin
          if (read.size() == 0) begin
            miss(l, "lane output with no pixel past its read slot");
          end else begin
            p = read.pop_front();
            p.data = lane_data[l];
            if (edge_no - p.slot != LANE_LAT) begin
              miss(l, $sformatf("pixel %0d at the lane output %0d cycles after its read slot, not %0d",
                                p.pixel, edge_no - p.slot, LANE_LAT));
            end
            if (lane_row_start[l] !== (p.pixel == 0) || lane_strip_start[l] !== p.strip) begin
              miss(l, $sformatf("pixel %0d with lane markers row %b strip %b",
                                p.pixel, lane_row_start[l], lane_strip_start[l]));
            end
            left.push_back(p);
          end
        end

        // east edge
        if (dst_valid) begin
          if (left.size() == 0) begin
            miss(l, "east edge valid with no pixel from the lane");
          end else begin
            p = left.pop_front();
            if (edge_no - p.slot != LATENCY) begin
              miss(l, $sformatf("pixel %0d of the row from E = %0d left the east edge %0d cycles after its read slot, not %0d",
                                p.pixel, p.go, edge_no - p.slot, LATENCY));
            end
            if (dst_data[OUT_W*l +: OUT_W] !== p.data) begin
              miss(l, $sformatf("pixel %0d left as %h, the lane gave %h",
                                p.pixel, dst_data[OUT_W*l +: OUT_W], p.data));
            end
            if (dst_row_start !== (p.pixel == 0) || dst_strip_start !== p.strip) begin
              miss(l, $sformatf("pixel %0d with east markers row %b strip %b",
                                p.pixel, dst_row_start, dst_strip_start));
            end
            pixels[l]++;
          end
        end

        // pixels that never arrived
        if (read.size() > 0 && edge_no > read[0].slot + LANE_LAT) begin
          p = read.pop_front();
          miss(l, $sformatf("pixel %0d of the row from E = %0d did not reach the lane output", p.pixel, p.go));
        end
        if (left.size() > 0 && edge_no > left[0].slot + LATENCY) begin
          p = left.pop_front();
          miss(l, $sformatf("pixel %0d of the row from E = %0d did not leave the east edge", p.pixel, p.go));
        end
      end
    end
  end

  final begin
    int least;
    least = pixels[0];
    for (int l = 1; l < LANES; l++) begin
      least = pixels[l] < least ? pixels[l] : least;
    end
    if (strips[0] < 2) begin
      misses++;
      $error("the run crossed no strip boundary");
    end
    if (least == 0) begin
      misses++;
      $error("no pixel left the east edge");
    end
    if (misses == 0) begin
      $display("latency: pass, %0d cycles from read slot to east edge for %0d pixels a lane, %0d rows, %0d strips",
               LATENCY, least, rows[0], strips[0]);
    end else begin
      $display("latency: FAIL, %0d misses over %0d rows and %0d strips", misses, rows[0], strips[0]);
    end
  end

endmodule

// probes inside the top and its lanes
bind ars_top ars_latency_check u_latency_check (
  .clk             (clk),
  .rst             (core_rst),
  .row_go          ({u_lane3.row_go_q, u_lane2.row_go_q, u_lane1.row_go_q, u_lane0.row_go_q}),
  .row_go_strip    ({u_lane3.row_go_strip_q, u_lane2.row_go_strip_q, u_lane1.row_go_strip_q, u_lane0.row_go_strip_q}),
  .pos_valid       ({u_lane3.u_pixel_path.u_fetch.valid, u_lane2.u_pixel_path.u_fetch.valid,
                     u_lane1.u_pixel_path.u_fetch.valid, u_lane0.u_pixel_path.u_fetch.valid}),
  .pos_first       ({u_lane3.u_pixel_path.u_fetch.first, u_lane2.u_pixel_path.u_fetch.first,
                     u_lane1.u_pixel_path.u_fetch.first, u_lane0.u_pixel_path.u_fetch.first}),
  .word_lo         ({u_lane3.u_pixel_path.u_fetch.word_lo, u_lane2.u_pixel_path.u_fetch.word_lo,
                     u_lane1.u_pixel_path.u_fetch.word_lo, u_lane0.u_pixel_path.u_fetch.word_lo}),
  .word_hi         ({u_lane3.u_pixel_path.u_fetch.word_hi, u_lane2.u_pixel_path.u_fetch.word_hi,
                     u_lane1.u_pixel_path.u_fetch.word_hi, u_lane0.u_pixel_path.u_fetch.word_hi}),
  .rd_en           ({u_lane3.u_line_buffer.rd_en, u_lane2.u_line_buffer.rd_en,
                     u_lane1.u_line_buffer.rd_en, u_lane0.u_line_buffer.rd_en}),
  .rd_addr         ({u_lane3.u_line_buffer.rd_addr, u_lane2.u_line_buffer.rd_addr,
                     u_lane1.u_line_buffer.rd_addr, u_lane0.u_line_buffer.rd_addr}),
  .filling         ({u_lane3.u_line_buffer.filling, u_lane2.u_line_buffer.filling,
                     u_lane1.u_line_buffer.filling, u_lane0.u_line_buffer.filling}),
  .lane_valid      (pixel_valid),
  .lane_row_start  (pixel_row_start),
  .lane_strip_start(pixel_strip_start),
  .lane_data       (pixel_data),
  .dst_valid       (dst_valid),
  .dst_row_start   (dst_row_start),
  .dst_strip_start (dst_strip_start),
  .dst_data        (dst_data)
);
