// Output stage
// Takes the slices' records round robin into the east-port flop, at most one
// a cycle, whenever that flop is empty or being read. A rotation makes up to
// four records at once, and the evaluated node's own record sets the latency,
// so a slice that has just received an NLINK goes ahead for a few cycles.
//
// The records come from all four corners of the die, so the slice to take
// is chosen a cycle ahead into a registered one-hot select, and a live
// rec_valid only decides whether that slice's record is taken. An offer
// seen and not taken is still there in the next cycle, and each slice tells
// a cycle ahead that a new record follows (rec_next), so the choice falls
// first on those. N's record is expected four cycles after its NLINK left
// the lane, and its slice gets the select in that cycle even before it
// offers. With nothing pending the select rests on the next slice in turn,
// and a record from another slice waits one cycle. out_ready only opens the
// clock gate of the output flops.
module rfu_top_output
  import rfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          enable,

  input  logic [3:0]                    rec_valid,
  input  logic [3:0]                    rec_next,
  input  logic [4*INDEX_BITS-1:0]       rec_index,
  input  logic [4*BOX_BITS-1:0]         rec_box,
  input  logic [4*LINK_BITS-1:0]        rec_link,
  output logic [3:0]                    rec_take,
  input  logic [3:0]                    lane_valid,
  input  logic [4*3-1:0]                lane_kind,

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [INDEX_BITS-1:0]         out_index,
  output logic [BOX_BITS-1:0]           out_box,
  output logic [LINK_BITS-1:0]          out_link,

  output logic [RECORD_BITS-1:0]        west_record,
  input  logic [RECORD_BITS-1:0]        west_through,

  output logic                          empty
);

  // An NLINK on the lane flop in cycle c gives its record in cycle c + 4,
  // when the count has come down to RECORD_DUE. The lane ops reach us one
  // cycle late through the flops below, so the count starts one lower. We
  // keep the preference three cycles longer for a link queue that is busy.
  localparam int URGENT_CYCLES = 6;
  localparam int RECORD_DUE = 4;

  // Cycles from a lane op to its record with idle SRAM ports: a set-parent
  // update takes one more link cycle, and a leaf goes through the area unit.
  localparam int LINK_DELAY = 4;
  localparam int SETPARENT_DELAY = 5;
  localparam int LEAF_DELAY = 8;

  logic [3:0] nlink_sent;
  logic [3:0] link_sent;
  logic [3:0] setparent_sent;
  logic [3:0] leaf_sent;
  logic [2:0] urgent_count [4];
  logic [2:0] urgent_count_next [4];
  logic [3:0] urgent_next;
  logic [3:0] due_next;
  logic [LEAF_DELAY-2:1] expected [4];
  logic [3:0] expected_next;
  logic [1:0] last_slice;
  logic [1:0] last_next;
  logic [3:0] select;
  logic [3:0] select_next;
  logic [3:0] grant;
  logic [3:0] pending;
  logic [3:0] coming;
  logic [3:0] offered;
  logic       space;
  logic [3:0] take;

  // Lane ops, one cycle late, since the lane flops sit beside the slices
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [2:0] kind;
      kind = lane_kind[s * 3 +: 3];
      if (rst) begin
        nlink_sent[s] <= 1'b0;
        link_sent[s] <= 1'b0;
        setparent_sent[s] <= 1'b0;
        leaf_sent[s] <= 1'b0;
      end else begin
        nlink_sent[s] <= lane_valid[s] & (kind == OP_NLINK);
        link_sent[s] <= lane_valid[s] & ((kind == OP_FULL) | (kind == OP_LINK));
        setparent_sent[s] <= lane_valid[s] & (kind == OP_SETPARENT);
        leaf_sent[s] <= lane_valid[s] & (kind == OP_LEAF);
      end
    end
  end

  // Records on their way. Entry k of a slice stands for a record k cycles
  // ahead.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      expected_next[s] = expected[s][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        expected[s] <= '0;
      end else begin
        expected[s] <= expected[s] >> 1;
        if (link_sent[s]) begin
          expected[s][LINK_DELAY - 2] <= 1'b1;
        end
        if (setparent_sent[s]) begin
          expected[s][SETPARENT_DELAY - 2] <= 1'b1;
        end
        if (leaf_sent[s]) begin
          expected[s][LEAF_DELAY - 2] <= 1'b1;
        end
      end
    end
  end

  // A slice taken in the last cycle still shows that record, so rec_take
  // keeps it out even when the select falls on it.
  assign grant = select & rec_valid & ~rec_take & {4{enable}};
  assign space = ~out_valid | out_ready;
  assign take = grant & {4{space}};

  // The next select assumes that the selected offer is taken, so it needs
  // neither out_ready nor the enable. While the port is stalled that only
  // costs a cycle when it reopens.
  assign offered = select & rec_valid;
  assign pending = rec_valid & ~offered & ~rec_take;

  // A slice taken in the last cycle, or showing nothing, has a new record
  // in the next cycle when its read or spare slot is full
  assign coming = rec_next & (rec_take | ~rec_valid);

  always_comb begin
    last_next = last_slice;
    for (int s = 0; s < 4; s++) begin
      if (take[s]) begin
        last_next = 2'(s);
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (nlink_sent[s]) begin
        urgent_count_next[s] = 3'(URGENT_CYCLES);
      end else if (urgent_count[s] == 3'd0) begin
        urgent_count_next[s] = 3'd0;
      end else begin
        urgent_count_next[s] = urgent_count[s] - 3'd1;
      end
      urgent_next[s] = urgent_count_next[s] != 3'd0;
      due_next[s] = urgent_count_next[s] == 3'(RECORD_DUE);
    end
  end

  // Next select: urgent records pending or coming, then a due record, then
  // any record pending or coming, then a record due from a lane op, then the
  // next slice in turn. Within a group the order starts after the last slice
  // taken, one cycle old.
  always_comb begin
    logic [3:0] candidates;
    if (|((pending | coming) & urgent_next)) begin
      candidates = (pending | coming) & urgent_next;
    end else if (|(due_next & ~offered)) begin
      candidates = due_next & ~offered;
    end else if (|(pending | coming)) begin
      candidates = pending | coming;
    end else if (|(expected_next & ~offered)) begin
      candidates = expected_next & ~offered;
    end else begin
      candidates = ~offered;
    end
    select_next = '0;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] s;
      s = last_slice + 2'(k);
      if (candidates[s]) begin
        select_next = 4'b0001 << s;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_slice <= 2'd3;
      select <= '0;
      for (int s = 0; s < 4; s++) begin
        urgent_count[s] <= '0;
      end
    end else begin
      last_slice <= last_next;
      select <= select_next;
      for (int s = 0; s < 4; s++) begin
        urgent_count[s] <= urgent_count_next[s];
      end
    end
  end

  // Output flop, loaded whenever it is free so that out_ready gates only its clock
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      rec_take <= '0;
    end else begin
      out_valid <= (|grant) | ~space;
      rec_take <= take;
    end
  end

  // Copies of the select next to each slice's record pins, one per half of
  // the record. They differ from the select above in their reset only, so
  // that synthesis keeps them apart and placement can put each copy beside
  // its gates. The west slices' records are merged first, in their own
  // vertical channel, and the merged record crosses to the east through the
  // evaluator (west_record out, west_through back in).
  logic [3:0] select_low;
  logic [3:0] select_high;
  logic [RECORD_BITS-1:0] record [4];
  logic [RECORD_BITS-1:0] east;

  always_ff @(posedge clk) begin
    select_low <= select_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_high <= '1;
    end else begin
      select_high <= select_next;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [RECORD_BITS-1:0] fields;
      fields = {rec_link[s * LINK_BITS +: LINK_BITS], rec_box[s * BOX_BITS +: BOX_BITS],
                rec_index[s * INDEX_BITS +: INDEX_BITS]};
      record[s][RECORD_BITS/2-1:0] = {(RECORD_BITS/2){select_low[s]}} & fields[RECORD_BITS/2-1:0];
      record[s][RECORD_BITS-1:RECORD_BITS/2] = {(RECORD_BITS/2){select_high[s]}} & fields[RECORD_BITS-1:RECORD_BITS/2];
    end
    west_record = record[0] | record[2];
    east = record[1] | record[3];
  end

  always_ff @(posedge clk) begin
    if (space) begin
      {out_link, out_box, out_index} <= west_through | east;
    end
  end

  assign empty = ~out_valid & ~(|rec_take);

endmodule
