// Write lanes and result queue
// Each slice has one lane flop. The evaluator's NBOX op takes it first, then
// the ops of the oldest result in the order NLINK, FULL, LINK, SETPARENT, then
// an input record. Results wait in a four-entry queue, which an arriving
// result passes straight through when the lanes are free, and launch_allow
// keeps the evaluator from launching more results than the queue can hold.
module rfu_top_write_lanes
  import rfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          nbox_valid,
  input  logic [CTX_BITS-1:0]           nbox_ctx,
  input  logic [INDEX_BITS-1:0]         nbox_index,
  input  logic [BOX_BITS-1:0]           nbox_box,

  input  logic                          res_valid,
  input  logic [CTX_BITS-1:0]           res_ctx,
  input  logic                          res_rotated,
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

  input  logic [3:0]                    wr_room,
  output logic [3:0]                    wr_valid,
  output logic [4*3-1:0]                wr_kind,
  output logic [4*ADDR_BITS-1:0]        wr_addr,
  output logic [4*CTX_BITS-1:0]         wr_ctx,
  output logic [4*BOX_BITS-1:0]         wr_box,
  output logic [4*LINK_BITS-1:0]        wr_link,

  output logic                          empty
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [CTX_BITS-1:0]   ctx;
    logic                  rotated;
    logic [INDEX_BITS-1:0] n_index;
    logic [LINK_BITS-1:0]  n_link;
    logic [INDEX_BITS-1:0] y_index;
    logic [BOX_BITS-1:0]   y_box;
    logic [LINK_BITS-1:0]  y_link;
    logic [INDEX_BITS-1:0] x_index;
    logic [LINK_BITS-1:0]  x_link;
    logic [INDEX_BITS-1:0] g_index;
  } result_t;

  result_t             incoming;
  result_t             queue [DEPTH];
  result_t             head;
  logic [1:0]          read_ptr;
  logic [1:0]          write_ptr;
  logic [2:0]          count;
  logic [2:0]          count_next;
  logic [3:0]          head_sent;
  logic [3:0]          head_sent_next;
  logic                head_valid;
  logic [3:0]          done_before;
  logic [3:0]          go;
  logic [3:0]          lane_used;
  logic                complete;
  logic                push;
  logic                pop;
  logic [1:0]          op_slice [4];
  logic [3:0]          op_needed;
  logic [3:0]          nbox_lane;
  logic [CONTEXTS-1:0] nbox_sent;
  logic [2:0]          in_flight;
  logic [2:0]          in_flight_next;

  assign incoming = '{
    ctx: res_ctx,
    rotated: res_rotated,
    n_index: res_n_index,
    n_link: res_n_link,
    y_index: res_y_index,
    y_box: res_y_box,
    y_link: res_y_link,
    x_index: res_x_index,
    x_link: res_x_link,
    g_index: res_g_index
  };

  // Oldest result, or the arriving one when the queue is empty
  assign head_valid = (count != 3'd0) | res_valid;
  assign head = (count != 3'd0) ? queue[read_ptr] : incoming;
  assign done_before = (count != 3'd0) ? head_sent : 4'b0000;

  assign op_slice[0] = head.n_index[1:0];
  assign op_slice[1] = head.y_index[1:0];
  assign op_slice[2] = head.x_index[1:0];
  assign op_slice[3] = head.g_index[1:0];
  assign op_needed = {head.rotated, head.rotated, head.rotated, 1'b1};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      nbox_lane[s] = nbox_valid & (nbox_index[1:0] == 2'(s));
    end
  end

  // Ops leave strictly in order, several in one cycle when their lanes differ
  always_comb begin
    logic blocked;
    blocked = ~head_valid;
    go = '0;
    lane_used = '0;
    for (int k = 0; k < 4; k++) begin
      if (op_needed[k] & ~done_before[k]) begin
        if (~blocked & wr_room[op_slice[k]] & ~nbox_lane[op_slice[k]] & ~lane_used[op_slice[k]] & ((k != 0) | nbox_sent[head.ctx])) begin
          go[k] = 1'b1;
          lane_used[op_slice[k]] = 1'b1;
        end else begin
          blocked = 1'b1;
        end
      end
    end
    complete = head_valid & ~blocked;
  end

  // Queue bookkeeping
  assign push = res_valid & ((count != 3'd0) | ~complete);
  assign pop = (count != 3'd0) & complete;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 3'd1;
    end
    if (pop & ~push) begin
      count_next = count - 3'd1;
    end
  end

  always_comb begin
    head_sent_next = 4'b0000;
    if ((count != 3'd0) & ~complete) begin
      head_sent_next = done_before | go;
    end
    if ((count == 3'd0) & res_valid & ~complete) begin
      head_sent_next = go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      head_sent <= '0;
    end else begin
      count <= count_next;
      head_sent <= head_sent_next;
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= incoming;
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
      if (nbox_valid) begin
        nbox_sent[nbox_ctx] <= 1'b1;
      end
    end
  end

  // Input record where the lane is free
  assign record_pop = record_valid & wr_room[record_slice] & ~nbox_lane[record_slice] & ~lane_used[record_slice];

  // Lane flops
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        wr_valid[s] <= nbox_lane[s] | lane_used[s] | (record_pop & (record_slice == 2'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (nbox_lane[s]) begin
        wr_kind[s * 3 +: 3] <= OP_NBOX;
        wr_addr[s * ADDR_BITS +: ADDR_BITS] <= nbox_index[INDEX_BITS-1:2];
        wr_ctx[s * CTX_BITS +: CTX_BITS] <= nbox_ctx;
        wr_box[s * BOX_BITS +: BOX_BITS] <= nbox_box;
      end else if (go[0] & (op_slice[0] == 2'(s))) begin
        wr_kind[s * 3 +: 3] <= OP_NLINK;
        wr_addr[s * ADDR_BITS +: ADDR_BITS] <= head.n_index[INDEX_BITS-1:2];
        wr_ctx[s * CTX_BITS +: CTX_BITS] <= head.ctx;
        wr_link[s * LINK_BITS +: LINK_BITS] <= head.n_link;
      end else if (go[1] & (op_slice[1] == 2'(s))) begin
        wr_kind[s * 3 +: 3] <= OP_FULL;
        wr_addr[s * ADDR_BITS +: ADDR_BITS] <= head.y_index[INDEX_BITS-1:2];
        wr_ctx[s * CTX_BITS +: CTX_BITS] <= head.ctx;
        wr_box[s * BOX_BITS +: BOX_BITS] <= head.y_box;
        wr_link[s * LINK_BITS +: LINK_BITS] <= head.y_link;
      end else if (go[2] & (op_slice[2] == 2'(s))) begin
        wr_kind[s * 3 +: 3] <= OP_LINK;
        wr_addr[s * ADDR_BITS +: ADDR_BITS] <= head.x_index[INDEX_BITS-1:2];
        wr_ctx[s * CTX_BITS +: CTX_BITS] <= head.ctx;
        wr_link[s * LINK_BITS +: LINK_BITS] <= head.x_link;
      end else if (go[3] & (op_slice[3] == 2'(s))) begin
        wr_kind[s * 3 +: 3] <= OP_SETPARENT;
        wr_addr[s * ADDR_BITS +: ADDR_BITS] <= head.g_index[INDEX_BITS-1:2];
        wr_ctx[s * CTX_BITS +: CTX_BITS] <= head.ctx;
        wr_link[s * LINK_BITS +: LINK_BITS] <= LINK_BITS'(head.n_index);
      end else if (record_pop & (record_slice == 2'(s))) begin
        wr_kind[s * 3 +: 3] <= record_kind;
        wr_addr[s * ADDR_BITS +: ADDR_BITS] <= record_addr;
        wr_ctx[s * CTX_BITS +: CTX_BITS] <= '0;
        wr_box[s * BOX_BITS +: BOX_BITS] <= record_box;
        wr_link[s * LINK_BITS +: LINK_BITS] <= record_link;
      end
    end
  end

  // Launches whose results are still to come
  always_comb begin
    in_flight_next = in_flight;
    if (launch & ~res_valid) begin
      in_flight_next = in_flight + 3'd1;
    end
    if (res_valid & ~launch) begin
      in_flight_next = in_flight - 3'd1;
    end
  end

  // A launch allowed in this cycle may not have shown yet, so count it too.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      launch_allow <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      launch_allow <= ({1'b0, count_next} + {1'b0, in_flight_next} + {3'b000, launch_allow}) < 4'(DEPTH);
    end
  end

  assign empty = (count == 3'd0) & (in_flight == 3'd0) & ~(|wr_valid);

endmodule
