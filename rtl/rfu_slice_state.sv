// Node state flops, landing increments and input errors
//
// Each of the 256 nodes has loaded, internal, written, issued and dirty bits and
// a 2-bit count of landed children. Up to five increments per cycle are captured
// in input flops and applied together in the next cycle, so a count shows an
// increment two cycles after it was presented. An input record for a loaded node
// and an increment past a count of 2 are both dropped and flagged.
module rfu_slice_state
  import rfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,

  // Input record arriving on the lane, and the same record in the lane flop
  input  logic                        arrival_valid,
  input  logic [ADDR_BITS-1:0]        arrival_addr,
  input  logic                        record_valid,
  input  logic                        record_internal,
  input  logic [ADDR_BITS-1:0]        record_addr,
  output logic                        record_kill,

  // Link word writes
  input  logic                        write_valid,
  input  logic                        write_written,
  input  logic                        write_dirty,
  input  logic [ADDR_BITS-1:0]        write_addr,

  // Emitter read
  input  logic                        emit_read,
  input  logic [ADDR_BITS-1:0]        emit_addr,

  // Picker commits to a node
  input  logic                        issue_set,
  input  logic [ADDR_BITS-1:0]        issue_addr,

  // Landing increments
  input  logic [INC_SOURCES-1:0]           inc_valid,
  input  logic [INC_SOURCES*ADDR_BITS-1:0] inc_addr,

  output logic [255:0]                ready,
  output logic [255:0]                dirty,
  output logic                        inc_busy,

  output logic                        err_dup_valid,
  output logic                        err_over_valid,
  output logic [ADDR_BITS-1:0]        err_addr
);

  logic [255:0]       loaded;
  logic [255:0]       internal;
  logic [255:0]       written;
  logic [255:0]       issued;
  logic [255:0][1:0]  count;

  logic               node_clear;

  assign node_clear = rst | clear;

  // Duplicate check, split over two cycles. While the record is on the lane
  // ports we capture the 16 loaded bits of its row (address bits [7:4]), and
  // in the lane flop we pick its bit with address bits [3:0]. A full 256-way
  // lookup fits in neither cycle next to the port delay or the write enables.
  // A record one cycle ahead on the same node has not set its loaded bit when
  // the row is captured, so it is compared directly.
  logic          duplicate;
  logic [15:0]   arrival_row;
  logic [15:0]   kill_row;
  logic          kill_repeat;

  always_comb begin
    for (int column = 0; column < 16; column++) begin
      arrival_row[column] = 1'b0;
      for (int row = 0; row < 16; row++) begin
        arrival_row[column] = arrival_row[column] |
                              ((arrival_addr[7:4] == 4'(row)) & loaded[16*row + column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_clear) begin
      kill_row <= '0;
      kill_repeat <= 1'b0;
    end else begin
      kill_row <= arrival_row;
      kill_repeat <= arrival_valid & record_valid & ~record_kill & (record_addr == arrival_addr);
    end
  end

  assign record_kill = kill_row[record_addr[3:0]] | kill_repeat;
  assign duplicate = record_valid & record_kill;

  always_ff @(posedge clk) begin
    if (node_clear) begin
      loaded <= '0;
      internal <= '0;
    end else if (record_valid & ~record_kill) begin
      loaded[record_addr] <= 1'b1;
      internal[record_addr] <= record_internal;
    end
  end

  always_ff @(posedge clk) begin
    if (node_clear) begin
      written <= '0;
    end else if (write_valid & write_written) begin
      written[write_addr] <= 1'b1;
    end
  end

  // A write and an emitter read never meet in one cycle, since writes block the emitter
  always_ff @(posedge clk) begin
    if (node_clear) begin
      dirty <= '0;
    end else begin
      if (emit_read) begin
        dirty[emit_addr] <= 1'b0;
      end
      if (write_valid & write_dirty) begin
        dirty[write_addr] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_clear) begin
      issued <= '0;
    end else if (issue_set) begin
      issued[issue_addr] <= 1'b1;
    end
  end

  // Increment input flops
  logic [INC_SOURCES-1:0] inc_pending;
  logic [ADDR_BITS-1:0]   inc_node [INC_SOURCES];

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_pending <= '0;
    end else begin
      inc_pending <= inc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INC_SOURCES; i++) begin
      if (inc_valid[i]) begin
        inc_node[i] <= inc_addr[ADDR_BITS*i +: ADDR_BITS];
      end
    end
  end

  assign inc_busy = |inc_pending;

  // Sources aimed at one node are merged before decoding. The lowest source of
  // a pair carries an increment of 2 and the other is dropped. Three or more
  // increments for one node always pass a count of 2, so they are all dropped
  // and flagged here.
  logic [INC_SOURCES-1:0] inc_lead;
  logic [INC_SOURCES-1:0] inc_double;
  logic [INC_SOURCES-1:0] inc_triple;

  always_comb begin
    for (int i = 0; i < INC_SOURCES; i++) begin
      logic       earlier;
      logic [2:0] partners;
      earlier = 1'b0;
      partners = 3'd0;
      for (int j = 0; j < INC_SOURCES; j++) begin
        if (j != i) begin
          if (inc_pending[j] & (inc_node[j] == inc_node[i])) begin
            partners = partners + 3'd1;
            if (j < i) begin
              earlier = 1'b1;
            end
          end
        end
      end
      inc_lead[i] = inc_pending[i] & ~earlier & (partners < 3'd2);
      inc_double[i] = partners == 3'd1;
      inc_triple[i] = inc_pending[i] & (partners >= 3'd2);
    end
  end

  // Predecoded targets
  logic [15:0] inc_low         [INC_SOURCES];
  logic [15:0] inc_high        [INC_SOURCES];
  logic [15:0] inc_high_double [INC_SOURCES];

  always_comb begin
    for (int i = 0; i < INC_SOURCES; i++) begin
      for (int g = 0; g < 16; g++) begin
        inc_low[i][g] = inc_node[i][3:0] == 4'(g);
        inc_high[i][g] = inc_lead[i] & (inc_node[i][7:4] == 4'(g));
        inc_high_double[i][g] = inc_lead[i] & inc_double[i] & (inc_node[i][7:4] == 4'(g));
      end
    end
  end

  // Per-node update with at most one merged increment of 1 or 2
  logic [255:0]      over;
  logic [255:0][1:0] count_next;

  for (genvar a = 0; a < 256; a++) begin : g_node
    logic [INC_SOURCES-1:0] hit;
    logic [INC_SOURCES-1:0] hit_double;
    logic                   one;
    logic                   two;
    logic [1:0]             value;

    for (genvar i = 0; i < INC_SOURCES; i++) begin : g_source
      assign hit[i] = inc_low[i][a % 16] & inc_high[i][a / 16];
      assign hit_double[i] = inc_low[i][a % 16] & inc_high_double[i][a / 16];
    end

    assign one = |hit;
    assign two = |hit_double;
    assign value = count[a];
    assign over[a] = one & (value[1] | (two & value[0]));
    assign count_next[a][1] = over[a] ? value[1] : (value[1] | two | (one & value[0]));
    assign count_next[a][0] = over[a] ? value[0] : ((value[0] ^ one) & ~two);
  end

  always_ff @(posedge clk) begin
    if (node_clear) begin
      count <= '0;
    end else if (inc_busy) begin
      count <= count_next;
    end
  end

  // Ready nodes
  for (genvar a = 0; a < 256; a++) begin : g_ready
    assign ready[a] = loaded[a] & internal[a] & written[a] & count[a][1] & ~count[a][0] & ~issued[a];
  end

  // Error flags. The overflow bits come out of the increment merge too late
  // for the address search, so they are registered first, and the duplicate
  // and triple flags wait one cycle with them to keep their order. Every flag
  // therefore leaves the slice one cycle later than its cause would allow.
  logic                 triple_found;
  logic [ADDR_BITS-1:0] triple_addr;

  always_comb begin
    triple_found = |inc_triple;
    triple_addr = inc_node[0];
    for (int i = INC_SOURCES - 1; i >= 0; i--) begin
      if (inc_triple[i]) begin
        triple_addr = inc_node[i];
      end
    end
  end

  // Inc_pending is cleared by reset, so the overflow bits need none
  logic [255:0]         over_seen;
  logic                 duplicate_seen;
  logic [ADDR_BITS-1:0] duplicate_addr;
  logic                 triple_seen;
  logic [ADDR_BITS-1:0] triple_addr_seen;

  always_ff @(posedge clk) begin
    over_seen <= over;
    duplicate_addr <= record_addr;
    triple_addr_seen <= triple_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      duplicate_seen <= 1'b0;
      triple_seen <= 1'b0;
    end else begin
      duplicate_seen <= duplicate;
      triple_seen <= triple_found;
    end
  end

  // A duplicate wins the shared address when both occur in one cycle
  logic                 over_found;
  logic [ADDR_BITS-1:0] over_addr;

  rfu_slice_pick u_over_pick (
    .bits  (over_seen),
    .found (over_found),
    .index (over_addr)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      err_dup_valid <= 1'b0;
      err_over_valid <= 1'b0;
    end else begin
      err_dup_valid <= duplicate_seen;
      err_over_valid <= over_found | triple_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (duplicate_seen) begin
      err_addr <= duplicate_addr;
    end else if (over_found) begin
      err_addr <= over_addr;
    end else if (triple_seen) begin
      err_addr <= triple_addr_seen;
    end
  end

endmodule
