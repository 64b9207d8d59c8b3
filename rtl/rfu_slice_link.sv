// Link queue, link SRAM writer and area hold table
//
// Every link word reaches the link SRAM through one in-order queue. An op that
// finds the queue empty is written in the cycle it arrives, and the others wait
// behind the head. NLINK waits at the head until its context's hold table entry
// is valid. Its area is copied into the queue entry when the entry is pushed or
// when the hold table entry fills, so the head never looks up the hold table.
// SETPARENT reads the word in one cycle and writes it back with the new
// parent in the next. The next op waits while fetch_first is high. Each
// write is reported on the commit outputs one cycle later.
module rfu_slice_link
  import rfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic                        fetch_first,

  // LEAF link word from the area pipe
  input  logic                        leaf_valid,
  input  logic [ADDR_BITS-1:0]        leaf_addr,
  input  logic [LINK_BITS-1:0]        leaf_link,
  input  logic [2:0]                  leaf_count,
  input  logic                        leaf_sent,

  // Link op from the lane flop
  input  logic                        lane_claim,
  input  logic                        lane_valid,
  input  logic [2:0]                  lane_kind,
  input  logic [ADDR_BITS-1:0]        lane_addr,
  input  logic [CTX_BITS-1:0]         lane_ctx,
  input  logic [LINK_BITS-1:0]        lane_link,

  // NBOX area
  input  logic                        hold_valid,
  input  logic [CTX_BITS-1:0]         hold_ctx,
  input  logic [AREA_BITS-1:0]        hold_area,

  // Link SRAM
  output logic                        link_claim,
  output logic                        link_enable,
  output logic                        link_write,
  output logic [ADDR_BITS-1:0]        link_addr,
  output logic [63:0]                 link_data,
  input  logic [LINK_BITS-1:LINK_CHILD0_LSB] link_read_data,

  // Node state updates
  output logic                        write_valid,
  output logic                        write_written,
  output logic                        write_dirty,
  output logic [ADDR_BITS-1:0]        write_addr,

  // Commit outputs
  output logic                        commit_valid,
  output logic                        commit_leaf,
  output logic                        commit_token,
  output logic [ADDR_BITS-1:0]        commit_addr,
  output logic [CTX_BITS-1:0]         commit_ctx,
  output logic [INDEX_BITS-1:0]       commit_parent,

  output logic                        wr_room,
  output logic                        full_waiting,
  output logic                        busy
);

  localparam int DEPTH = 8;
  localparam int PTR_BITS = $clog2(DEPTH);

  // Queue storage
  logic [2:0]             queue_kind [DEPTH];
  logic [ADDR_BITS-1:0]   queue_addr [DEPTH];
  logic [CTX_BITS-1:0]    queue_ctx  [DEPTH];
  logic [LINK_BITS-1:0]   queue_link [DEPTH];
  logic [DEPTH-1:0]       queue_sent;
  logic [DEPTH-1:0]       queue_filled;

  logic [PTR_BITS-1:0]    read_ptr;
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS:0]      count;
  logic                   queue_any;

  assign queue_any = count != '0;

  // Hold table
  logic [CONTEXTS-1:0]    held;
  logic [AREA_BITS-1:0]   held_area [CONTEXTS];

  // SETPARENT write phase
  logic                   parent_pending;
  logic [ADDR_BITS-1:0]   parent_addr;
  logic [INDEX_BITS-1:0]  parent_value;

  // Head of the link stream: queue first, then the area pipe, then the lane
  logic [2:0]             head_kind;
  logic [ADDR_BITS-1:0]   head_addr;
  logic [CTX_BITS-1:0]    head_ctx;
  logic [LINK_BITS-1:0]   head_link;
  logic                   head_present;
  logic                   head_claimed;
  logic                   head_blocked;
  logic                   go;
  logic                   go_claimed;

  // Area of an NLINK on the lane, with a hold entry filled this cycle
  logic                   lane_filled;
  logic [AREA_BITS-1:0]   lane_area;
  logic                   hold_lane;

  assign hold_lane = hold_valid & (hold_ctx == lane_ctx);
  assign lane_filled = held[lane_ctx] | hold_lane;
  assign lane_area = hold_lane ? hold_area : held_area[lane_ctx];

  logic                   head_filled;

  always_comb begin
    if (queue_any) begin
      head_kind = queue_kind[read_ptr];
      head_addr = queue_addr[read_ptr];
      head_ctx = queue_ctx[read_ptr];
      head_link = queue_link[read_ptr];
      head_filled = queue_filled[read_ptr];
    end else if (leaf_valid) begin
      head_kind = OP_LEAF;
      head_addr = leaf_addr;
      head_ctx = lane_ctx;
      head_link = leaf_link;
      head_filled = 1'b1;
    end else begin
      head_kind = lane_kind;
      head_addr = lane_addr;
      head_ctx = lane_ctx;
      head_link = lane_link;
      head_filled = held[lane_ctx];
      if (lane_kind == OP_NLINK) begin
        head_link[LINK_BITS-1:LINK_AREA_LSB] = held_area[lane_ctx];
      end
    end
  end

  // A LEAF whose record the emitter took from the area pipe marks no node
  // dirty. The flag stays out of head_kind, since leaf_sent follows rec_take
  // late in the cycle.
  logic head_sent;

  assign head_sent = queue_any ? queue_sent[read_ptr] : (leaf_valid & leaf_sent);

  assign head_present = queue_any | leaf_valid | lane_valid;
  assign head_claimed = queue_any | leaf_valid | lane_claim;
  assign head_blocked = (head_kind == OP_NLINK) & ~head_filled;
  // A fetch read that can go holds the next op back
  logic head_held;

  assign head_held = fetch_first;
  assign go = head_present & ~parent_pending & ~head_blocked & ~head_held;
  assign go_claimed = head_claimed & ~parent_pending & ~head_blocked & ~head_held;

  // Queue movement
  logic pop;
  logic take_leaf;
  logic take_lane;
  logic push_leaf;
  logic push_lane;

  assign pop = go & queue_any;
  assign take_leaf = go & ~queue_any & leaf_valid;
  assign take_lane = go & ~queue_any & ~leaf_valid & lane_valid;
  assign push_leaf = leaf_valid & ~take_leaf;
  assign push_lane = lane_valid & ~take_lane;

  logic [PTR_BITS-1:0] lane_slot;
  logic [DEPTH-1:0]    queue_fill;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      queue_fill[e] = hold_valid & ~queue_filled[e] & (queue_kind[e] == OP_NLINK) & (queue_ctx[e] == hold_ctx);
    end
  end

  assign lane_slot = write_ptr + PTR_BITS'(push_leaf);

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_leaf & (write_ptr == PTR_BITS'(e))) begin
        queue_kind[e] <= OP_LEAF;
        queue_addr[e] <= leaf_addr;
        queue_ctx[e] <= lane_ctx;
        queue_link[e] <= leaf_link;
      end else if (push_lane & (lane_slot == PTR_BITS'(e))) begin
        queue_kind[e] <= lane_kind;
        queue_addr[e] <= lane_addr;
        queue_ctx[e] <= lane_ctx;
        queue_link[e] <= lane_link;
        if (lane_kind == OP_NLINK) begin
          queue_link[e][LINK_BITS-1:LINK_AREA_LSB] <= lane_area;
        end
      end else if (queue_fill[e]) begin
        queue_link[e][LINK_BITS-1:LINK_AREA_LSB] <= hold_area;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_leaf & (write_ptr == PTR_BITS'(e))) begin
        queue_sent[e] <= leaf_sent;
      end else if (push_lane & (lane_slot == PTR_BITS'(e))) begin
        queue_sent[e] <= 1'b0;
      end
    end
  end

  // Filled is only read for NLINK entries; clear empties the hold table, so
  // a waiting NLINK waits for a new hold entry as it would at the table
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst | clear) begin
        queue_filled[e] <= 1'b0;
      end else if (push_leaf & (write_ptr == PTR_BITS'(e))) begin
        queue_filled[e] <= 1'b1;
      end else if (push_lane & (lane_slot == PTR_BITS'(e))) begin
        queue_filled[e] <= (lane_kind != OP_NLINK) | lane_filled;
      end else if (queue_fill[e]) begin
        queue_filled[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      read_ptr <= read_ptr + PTR_BITS'(pop);
      write_ptr <= write_ptr + PTR_BITS'(push_leaf) + PTR_BITS'(push_lane);
      count <= count + (PTR_BITS+1)'(push_leaf) + (PTR_BITS+1)'(push_lane) - (PTR_BITS+1)'(pop);
    end
  end

  // A FULL op writes its box from the lane flop. While its link word waits in
  // the queue the emitter must not read any node, or Y could go out with its
  // new box and its old link word.
  logic [PTR_BITS:0] full_count;
  logic              push_full;
  logic              pop_full;

  assign push_full = push_lane & (lane_kind == OP_FULL);
  assign pop_full = pop & (head_kind == OP_FULL);

  always_ff @(posedge clk) begin
    if (rst) begin
      full_count <= '0;
    end else begin
      full_count <= full_count + (PTR_BITS+1)'(push_full) - (PTR_BITS+1)'(pop_full);
    end
  end

  assign full_waiting = full_count != '0;

  // Link SRAM access
  logic start_parent;
  logic head_write;

  assign start_parent = go & (head_kind == OP_SETPARENT);
  assign head_write = go & (head_kind != OP_SETPARENT);

  assign link_claim = parent_pending | (head_claimed & ~head_blocked & ~head_held);
  assign link_enable = parent_pending | go;
  assign link_write = parent_pending | head_write;
  assign link_addr = parent_pending ? parent_addr : head_addr;

  always_comb begin
    link_data = '0;
    if (parent_pending) begin
      link_data[LINK_BITS-1:0] = {link_read_data, parent_value};
    end else begin
      link_data[LINK_BITS-1:0] = head_link;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parent_pending <= 1'b0;
    end else begin
      parent_pending <= start_parent;
    end
  end

  always_ff @(posedge clk) begin
    if (start_parent) begin
      parent_addr <= head_addr;
      parent_value <= head_link[INDEX_BITS-1:0];
    end
  end

  // Hold table
  logic use_held;

  assign use_held = head_write & (head_kind == OP_NLINK);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      held <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (hold_valid & (hold_ctx == CTX_BITS'(c))) begin
          held[c] <= 1'b1;
        end else if (use_held & (head_ctx == CTX_BITS'(c))) begin
          held[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (hold_valid & (hold_ctx == CTX_BITS'(c))) begin
        held_area[c] <= hold_area;
      end
    end
  end

  // Node state updates
  logic head_leaf;
  logic head_token;

  assign head_leaf = head_kind == OP_LEAF;
  assign head_token = (head_kind == OP_NLINK) | (head_kind == OP_FULL);

  assign write_valid = link_write;
  assign write_addr = link_addr;
  assign write_written = head_write & (head_leaf | (head_kind == OP_INNER));
  assign write_dirty = parent_pending | (head_write & (head_kind != OP_INNER) & ~head_sent);

  // Commit flops
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      commit_leaf <= 1'b0;
      commit_token <= 1'b0;
    end else begin
      commit_valid <= link_write;
      commit_leaf <= head_write & head_leaf;
      commit_token <= head_write & head_token;
    end
  end

  always_ff @(posedge clk) begin
    if (link_write) begin
      commit_addr <= link_addr;
      commit_ctx <= head_ctx;
      commit_parent <= link_data[INDEX_BITS-1:0];
    end
  end

  // Room: the queue must hold everything that can still arrive. That is the
  // queue after this cycle, the LEAFs in the area pipe, the ops that the last
  // two room values let the top present, and one more. Pops are not counted
  // beyond this cycle's, so the bound is safe.
  logic                 room_last;
  logic [PTR_BITS+2:0]  room_need;

  assign room_need = (PTR_BITS+3)'(count) + (PTR_BITS+3)'(leaf_valid) + (PTR_BITS+3)'(lane_claim) -
                     (PTR_BITS+3)'(go_claimed) + (PTR_BITS+3)'(leaf_count) +
                     (PTR_BITS+3)'(wr_room) + (PTR_BITS+3)'(room_last) + (PTR_BITS+3)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_room <= 1'b0;
      room_last <= 1'b0;
    end else begin
      wr_room <= room_need <= (PTR_BITS+3)'(DEPTH);
      room_last <= wr_room;
    end
  end

  assign busy = queue_any | parent_pending;

endmodule
