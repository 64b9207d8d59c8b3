// Write lanes and result queue of one half of the write crossbar
// The north half (SIDE 0) drives the lanes of slices 0 and 1, the south half
// (SIDE 1) those of slices 2 and 3, each from its own copy of the
// evaluator's results. Each lane flop takes the evaluator's NBOX op first,
// then the ops of the oldest result in the order NLINK, FULL, LINK,
// SETPARENT, then an input record. Results wait in a five-entry queue,
// which an arriving result passes straight through when the lanes are free,
// and launch_allow keeps the evaluator from launching more results than the
// queue can hold. Both halves see every result, and an op for the other
// half counts as sent, so each half keeps the order on its own lanes.
//
// Every arriving result is written into the queue entry at the tail, and the
// tail only moves on when the result did not leave at once, so the queue
// enables depend on res_valid alone. NBOX ops wait one cycle in a flop of
// their own, which gives the lane selects a full cycle; N's slice has its
// area long before N's link word arrives.
module rfu_top_write_lanes
  import rfu_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          nbox_valid,
  input  logic [CTX_BITS-1:0]           nbox_ctx,
  input  logic [INDEX_BITS-1:0]         nbox_index,
  input  logic [BOX_BITS-1:0]           nbox_box,

  input  logic                          pick_rotated,
  input  logic [1:0]                    pick_y_slice,

  input  logic                          res_valid,
  input  logic [CTX_BITS-1:0]           res_ctx,
  input  logic [INDEX_BITS-1:0]         res_n_index,
  input  logic [LINK_BITS-1:0]          res_n_link,
  input  logic [INDEX_BITS-1:0]         res_y_index,
  input  logic [BOX_BITS-1:0]           res_y_box,
  input  logic [LINK_BITS-1:0]          res_y_link,
  input  logic [INDEX_BITS-1:0]         res_x_index,
  input  logic [LINK_BITS-1:0]          res_x_link,
  input  logic [INDEX_BITS-1:0]         res_g_index,

  input  logic                          launch,
  output logic                          launch_allow,

  input  logic                          record_valid,
  input  logic [1:0]                    record_slice,
  input  logic [2:0]                    record_kind,
  input  logic [ADDR_BITS-1:0]          record_addr,
  input  logic [BOX_BITS-1:0]           record_box,
  input  logic [LINK_BITS-1:0]          record_link,
  output logic                          record_pop,

  input  logic [1:0]                    wr_room,
  input  logic [1:0]                    in_room,
  output logic [1:0]                    wr_valid,
  output logic [2*3-1:0]                wr_kind,
  output logic [2*ADDR_BITS-1:0]        wr_addr,
  output logic [2*CTX_BITS-1:0]         wr_ctx,
  output logic [2*BOX_BITS-1:0]         wr_box,
  output logic [2*LINK_BITS-1:0]        wr_link,

  output logic                          empty
);

  // Launches every second cycle keep four results inside the evaluator, and
  // the credit counts them against the queue. With four entries it would
  // hold back one launch in five.
  localparam int DEPTH = 5;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(2 * DEPTH + 3);
  localparam int FAMILY_BITS = LINK_BITS - INDEX_BITS;

  // A result as queued. N's area comes from the slice's hold table, Y' has
  // parent N and X has parent Y, so those link fields are not stored.
  typedef struct packed {
    logic [CTX_BITS-1:0]    ctx;
    logic                   rotated;
    logic [INDEX_BITS-1:0]  n_index;
    logic [3*INDEX_BITS-1:0] n_link;
    logic [INDEX_BITS-1:0]  y_index;
    logic [BOX_BITS-1:0]    y_box;
    logic [FAMILY_BITS-1:0] y_family;
    logic [INDEX_BITS-1:0]  x_index;
    logic [FAMILY_BITS-1:0] x_family;
    logic [INDEX_BITS-1:0]  g_index;
  } result_t;

  result_t             incoming;
  result_t             queue [DEPTH];
  result_t             head;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0]    tail;
  logic [DEPTH-1:0]    head_select;
  logic                head_bypass;
  logic [3:0]          head_sent;
  logic                head_valid;
  logic [3:0]          done_before;
  logic [3:0]          waiting;
  logic [3:0]          first;
  logic [3:0]          clear;
  logic [3:0]          go;
  logic [1:0]          lane_used;
  logic [1:0]          lane_wanted;
  logic                complete;
  logic                keep;
  logic                pop;
  logic [1:0]          op_slice [4];
  logic [3:0]          op_mine;
  logic [3:0]          op_needed;
  logic [3:0]          op_ready;
  logic [CONTEXTS-1:0] nbox_sent;
  logic [COUNT_BITS-1:0] in_flight;

  // Choice of the arriving result, registered from the evaluator's early
  // copy, so that no lane select waits for res_rotated or Y's slice
  logic       arriving_rotated;
  logic [1:0] arriving_y_slice;
  logic [1:0] arriving_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving_rotated <= 1'b0;
      arriving_full <= '0;
    end else begin
      arriving_rotated <= pick_rotated;
      for (int j = 0; j < 2; j++) begin
        arriving_full[j] <= pick_rotated & (pick_y_slice == 2'(2 * SIDE + j));
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_y_slice <= pick_y_slice;
  end

  // Y's slice, index bits [1:0], comes from the early copy too. Y's new
  // area is never negative, and the evaluator ties its sign bit to 0, which
  // would leave that bit's queue flops unconstrained, so it is not stored.
  assign incoming = '{
    ctx: res_ctx,
    rotated: arriving_rotated,
    n_index: res_n_index,
    n_link: res_n_link[3*INDEX_BITS-1:0],
    y_index: {res_y_index[INDEX_BITS-1:2], arriving_y_slice},
    y_box: res_y_box,
    y_family: {1'b0, res_y_link[LINK_BITS-2:INDEX_BITS]},
    x_index: res_x_index,
    x_family: res_x_link[LINK_BITS-1:INDEX_BITS],
    g_index: res_g_index
  };

  // NBOX flop, for this half's slices only
  logic                  nbox_mine;
  logic                  nbox_staged;
  logic [1:0]            nbox_lane;
  logic [CTX_BITS-1:0]   nbox_staged_ctx;
  logic [ADDR_BITS-1:0]  nbox_staged_addr;
  logic [BOX_BITS-1:0]   nbox_staged_box;

  assign nbox_mine = nbox_valid & (nbox_index[1] == 1'(SIDE));

  always_ff @(posedge clk) begin
    if (rst) begin
      nbox_staged <= 1'b0;
      nbox_lane <= '0;
    end else begin
      nbox_staged <= nbox_mine;
      for (int j = 0; j < 2; j++) begin
        nbox_lane[j] <= nbox_mine & (nbox_index[0] == 1'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nbox_mine) begin
      nbox_staged_ctx <= nbox_ctx;
      nbox_staged_addr <= nbox_index[INDEX_BITS-1:2];
      nbox_staged_box <= nbox_box;
    end
  end

  // Oldest result, or the arriving one when the queue is empty
  result_t queued;

  always_comb begin
    queued = '0;
    for (int e = 0; e < DEPTH; e++) begin
      queued = queued | (head_select[e] ? queue[e] : '0);
    end
    head = queued | (head_bypass ? incoming : '0);
  end

  assign head_valid = ~head_bypass | res_valid;
  assign done_before = head_bypass ? 4'b0000 : head_sent;

  assign op_slice[0] = head.n_index[1:0];
  assign op_slice[1] = head.y_index[1:0];
  assign op_slice[2] = head.x_index[1:0];
  assign op_slice[3] = head.g_index[1:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      op_mine[k] = op_slice[k][1] == 1'(SIDE);
    end
  end

  assign op_needed = {head.rotated, head.rotated, head.rotated, 1'b1} & op_mine;

  // Ops leave in order, several in one cycle when their lanes differ. An op
  // is clear when it has gone or can go now with no earlier op on its lane,
  // and it goes when it and every op before it are clear. The other half's
  // ops are always clear.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic conflict;
      waiting[k] = head_valid & op_needed[k] & ~done_before[k];
      op_ready[k] = wr_room[op_slice[k][0]] & ~nbox_lane[op_slice[k][0]] & ((k != 0) | nbox_sent[head.ctx]);
      conflict = 1'b0;
      for (int j = 0; j < k; j++) begin
        conflict = conflict | (waiting[j] & (op_slice[j] == op_slice[k]));
      end
      first[k] = waiting[k] & ~conflict;
      clear[k] = ~waiting[k] | (op_ready[k] & ~conflict);
    end
    for (int k = 0; k < 4; k++) begin
      go[k] = waiting[k] & (&(clear | ~4'((5'd1 << (k + 1)) - 5'd1)));
    end
    complete = head_valid & (&clear);
  end

  always_comb begin
    lane_used = '0;
    lane_wanted = '0;
    for (int k = 0; k < 4; k++) begin
      lane_used[op_slice[k][0]] = lane_used[op_slice[k][0]] | go[k];
      lane_wanted[op_slice[k][0]] = lane_wanted[op_slice[k][0]] | waiting[k];
    end
  end

  // Queue pointers, one-hot. A result that arrives stays when it cannot
  // leave at once or the queue already holds an older one.
  assign pop = ~head_bypass & complete;
  assign keep = res_valid & ~(head_bypass & complete);

  always_comb begin
    count_next = count + COUNT_BITS'(keep) - COUNT_BITS'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      tail <= DEPTH'(1);
      head_select <= '0;
      head_bypass <= 1'b1;
      head_sent <= '0;
    end else begin
      count <= count_next;
      if (keep) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      head_bypass <= (count_next == '0);
      if (count_next == '0) begin
        head_select <= '0;
      end else if (pop | head_bypass) begin
        head_select <= head_bypass ? tail : {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      if (complete) begin
        head_sent <= '0;
      end else if (head_valid) begin
        head_sent <= done_before | go;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (res_valid & tail[e]) begin
        queue[e] <= incoming;
      end
    end
  end

  // NLINK waits for its NBOX
  always_ff @(posedge clk) begin
    if (rst) begin
      nbox_sent <= '0;
    end else begin
      if (go[0]) begin
        nbox_sent[head.ctx] <= 1'b0;
      end
      if (nbox_staged) begin
        nbox_sent[nbox_staged_ctx] <= 1'b1;
      end
    end
  end

  // An input record never takes a lane that a result op still wants, nor
  // a lane whose slice holds input records back for a fetch read
  logic record_lane;

  assign record_lane = record_slice[0];
  assign record_pop = record_valid & (record_slice[1] == 1'(SIDE)) & wr_room[record_lane] & in_room[record_lane]
                    & ~nbox_lane[record_lane] & ~lane_wanted[record_lane];

  // Lane flops. The payload follows the first op that wants each lane, so its
  // select does not wait for the room and order checks. Only the valid does.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        wr_valid[j] <= nbox_lane[j] | lane_used[j] | (record_pop & (record_lane == 1'(j)));
      end
    end
  end

  // Payload selects. The lanes' data flops load in every cycle, and a lane
  // with nothing to send takes the head record's fields, which it ignores.
  // Y's box goes on Y's lane whenever the FULL op waits. Another op can take
  // that lane only ahead of it, and none of those carries a box.
  //
  // Every box select comes from flops, that of an arriving result from the
  // early copy of the choice, so res_y_box reaches the box flops through a
  // single AND-OR.
  logic [3:0] op_lane [2];
  logic [1:0] box_nbox;
  logic [1:0] box_arriving;
  logic [1:0] box_queued;
  logic [1:0] box_record;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic queued_full;
      for (int k = 0; k < 4; k++) begin
        op_lane[j][k] = first[k] & (op_slice[k][0] == 1'(j));
      end
      queued_full = queued.rotated & ~head_sent[1] & (queued.y_index[1:0] == 2'(2 * SIDE + j));
      box_nbox[j] = nbox_lane[j];
      box_arriving[j] = ~nbox_lane[j] & head_bypass & arriving_full[j];
      box_queued[j] = ~nbox_lane[j] & ~head_bypass & queued_full;
      box_record[j] = ~nbox_lane[j] & ~box_arriving[j] & ~box_queued[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (nbox_lane[j]) begin
        wr_kind[j * 3 +: 3] <= OP_NBOX;
        wr_addr[j * ADDR_BITS +: ADDR_BITS] <= nbox_staged_addr;
        wr_ctx[j * CTX_BITS +: CTX_BITS] <= nbox_staged_ctx;
      end else if (op_lane[j][0]) begin
        wr_kind[j * 3 +: 3] <= OP_NLINK;
        wr_addr[j * ADDR_BITS +: ADDR_BITS] <= head.n_index[INDEX_BITS-1:2];
        wr_ctx[j * CTX_BITS +: CTX_BITS] <= head.ctx;
      end else if (op_lane[j][1]) begin
        wr_kind[j * 3 +: 3] <= OP_FULL;
        wr_addr[j * ADDR_BITS +: ADDR_BITS] <= head.y_index[INDEX_BITS-1:2];
        wr_ctx[j * CTX_BITS +: CTX_BITS] <= head.ctx;
      end else if (op_lane[j][2]) begin
        wr_kind[j * 3 +: 3] <= OP_LINK;
        wr_addr[j * ADDR_BITS +: ADDR_BITS] <= head.x_index[INDEX_BITS-1:2];
        wr_ctx[j * CTX_BITS +: CTX_BITS] <= head.ctx;
      end else if (op_lane[j][3]) begin
        wr_kind[j * 3 +: 3] <= OP_SETPARENT;
        wr_addr[j * ADDR_BITS +: ADDR_BITS] <= head.g_index[INDEX_BITS-1:2];
        wr_ctx[j * CTX_BITS +: CTX_BITS] <= head.ctx;
      end else begin
        wr_kind[j * 3 +: 3] <= record_kind;
        wr_addr[j * ADDR_BITS +: ADDR_BITS] <= record_addr;
        wr_ctx[j * CTX_BITS +: CTX_BITS] <= '0;
      end

      wr_box[j * BOX_BITS +: BOX_BITS] <= ({BOX_BITS{box_nbox[j]}} & nbox_staged_box)
                                        | ({BOX_BITS{box_arriving[j]}} & res_y_box)
                                        | ({BOX_BITS{box_queued[j]}} & queued.y_box)
                                        | ({BOX_BITS{box_record[j]}} & record_box);

      if (op_lane[j][0]) begin
        wr_link[j * LINK_BITS +: LINK_BITS] <= LINK_BITS'(head.n_link);
      end else if (op_lane[j][1]) begin
        wr_link[j * LINK_BITS +: LINK_BITS] <= {head.y_family, head.n_index};
      end else if (op_lane[j][2]) begin
        wr_link[j * LINK_BITS +: LINK_BITS] <= {head.x_family, head.y_index};
      end else if (op_lane[j][3]) begin
        wr_link[j * LINK_BITS +: LINK_BITS] <= LINK_BITS'(head.n_index);
      end else begin
        wr_link[j * LINK_BITS +: LINK_BITS] <= record_link;
      end
    end
  end

  logic       launch_unseen;
  logic [CREDIT_BITS-1:0] credit_used;

  assign launch_unseen = launch_allow & ~launch;
  assign credit_used = CREDIT_BITS'(count) + CREDIT_BITS'(in_flight) + CREDIT_BITS'(launch) + CREDIT_BITS'(launch_unseen);

  // Launch credit of this half: results queued or still to come, including a
  // launch that shows now and one that the evaluator may start in this
  // cycle, which it can only when none shows now, since it launches at most
  // every second cycle. A result that leaves the head in this cycle frees
  // its place. The top ands the two halves' credits.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      launch_allow <= 1'b0;
    end else begin
      in_flight <= in_flight + COUNT_BITS'(launch) - COUNT_BITS'(res_valid);
      launch_allow <= (credit_used < CREDIT_BITS'(DEPTH)) | (complete & (credit_used == CREDIT_BITS'(DEPTH)));
    end
  end

  assign empty = (count == '0) & (in_flight == '0) & ~(|wr_valid) & ~nbox_staged;

endmodule
