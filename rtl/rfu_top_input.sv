// Input skid buffer
// Records from the west port land in a two-entry buffer with a registered
// ready, so the port sees no combinational path. The head is offered to the
// write lanes of its slice, already sorted into a LEAF or INNER op. The
// entries are written in turn and never moved, so a pop from the lanes only
// reaches the count and the read pointer.
module rfu_top_input
  import rfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  open_next,
  input  logic                  flush,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [BOX_BITS-1:0]   in_box,
  input  logic [INDEX_BITS-1:0] in_parent,
  input  logic [INDEX_BITS-1:0] in_child0,
  input  logic [INDEX_BITS-1:0] in_child1,

  output logic                  head_valid,
  output logic [1:0]            head_slice,
  output logic [2:0]            head_kind,
  output logic [ADDR_BITS-1:0]  head_addr,
  output logic [BOX_BITS-1:0]   head_box,
  output logic [LINK_BITS-1:0]  head_link,
  input  logic                  head_pop,

  output logic                  empty
);

  localparam int ENTRY_BITS = 2 + 1 + ADDR_BITS + BOX_BITS + 3 * INDEX_BITS;

  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  pop;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] entry [2];
  logic [ENTRY_BITS-1:0] head;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  leaf;

  assign push = in_valid & in_ready;
  assign pop = head_pop & (count != 2'd0);
  assign empty = (count == 2'd0);

  // Entry layout
  assign leaf = (in_child0 == '0) & (in_child1 == '0);
  assign incoming = {in_child1, in_child0, in_parent, in_box, in_index[INDEX_BITS-1:2], leaf, in_index[1:0]};

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end
    if (pop & ~push) begin
      count_next = count - 2'd1;
    end
    if (flush) begin
      count_next = 2'd0;
    end
  end

  // Ready for the next cycle, with in_valid in the last gate since it comes
  // late from the west edge. The buffer fills only with two entries and no
  // pop, or with one entry, a push and no pop.
  logic ready_base;
  logic ready_full_on_push;

  assign ready_base = open_next & (flush | ~((count == 2'd2) & ~pop));
  assign ready_full_on_push = ~flush & (count == 2'd1) & ~pop & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= ready_base & ~(ready_full_on_push & in_valid);
      if (flush) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~write_pointer) begin
      entry[0] <= incoming;
    end
    if (push & write_pointer) begin
      entry[1] <= incoming;
    end
  end

  assign head = read_pointer ? entry[1] : entry[0];

  // Head as a write-lane op
  assign head_valid = (count != 2'd0);
  assign head_slice = head[1:0];
  assign head_kind = head[2] ? OP_LEAF : OP_INNER;
  assign head_addr = head[3 +: ADDR_BITS];
  assign head_box = head[3 + ADDR_BITS +: BOX_BITS];
  assign head_link = {{AREA_BITS{1'b0}}, head[3 + ADDR_BITS + BOX_BITS +: 3 * INDEX_BITS]};

endmodule
