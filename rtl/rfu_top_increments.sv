// Contexts and landing increments
// A leaf commit in slice s becomes an increment on source s of its parent's
// slice two cycles later. A context waits for the commit tokens of N's link
// word and, after a rotation, of Y', then sends N's increment on source 4 of
// the parent's slice (one per slice and cycle) and is freed. Node 0 sets
// root_landed instead. Each parent slice has a context table of its own
// beside its pins, and a fifth table holds the contexts of node 0.
module rfu_top_increments
  import rfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clear,

  input  logic                          issue_valid,
  input  logic [CTX_BITS-1:0]           issue_ctx,
  input  logic [INDEX_BITS-1:0]         issue_index,
  input  logic [INDEX_BITS-1:0]         issue_parent,

  input  logic                          res_valid,
  input  logic [CTX_BITS-1:0]           res_ctx,
  input  logic                          res_rotated,

  input  logic [3:0]                    commit_valid,
  input  logic [3:0]                    commit_leaf,
  input  logic [3:0]                    commit_token,
  input  logic [4*ADDR_BITS-1:0]        commit_addr,
  input  logic [4*CTX_BITS-1:0]         commit_ctx,
  input  logic [4*INDEX_BITS-1:0]       commit_parent,

  output logic [4*INC_SOURCES-1:0]      inc_valid,
  output logic [4*INC_SOURCES*ADDR_BITS-1:0] inc_addr,

  output logic [CONTEXTS-1:0]           context_busy,
  output logic                          root_landed,
  output logic                          empty
);

  logic [CONTEXTS-1:0]   parent_busy [4];
  logic [CONTEXTS-1:0]   root_busy;
  logic [3:0]            context_valid;
  logic [ADDR_BITS-1:0]  context_addr [4];
  logic                  root_now;
  logic [3:0]            leaf_root;

  // Context tables, one per parent slice
  for (genvar p = 0; p < 4; p++) begin : g_landing
    rfu_top_landing #(
      .SLICE (p),
      .ROOT  (1'b0)
    ) u_landing (
      .clk          (clk),
      .rst          (rst),
      .issue_valid  (issue_valid),
      .issue_ctx    (issue_ctx),
      .issue_index  (issue_index),
      .issue_parent (issue_parent),
      .res_valid    (res_valid),
      .res_ctx      (res_ctx),
      .res_rotated  (res_rotated),
      .commit_valid (commit_valid),
      .commit_token (commit_token),
      .commit_ctx   (commit_ctx),
      .busy         (parent_busy[p]),
      .inc_valid    (context_valid[p]),
      .inc_addr     (context_addr[p]),
      .root_now     ()
    );
  end

  // Contexts of node 0
  rfu_top_landing #(
    .SLICE (0),
    .ROOT  (1'b1)
  ) u_root (
    .clk          (clk),
    .rst          (rst),
    .issue_valid  (issue_valid),
    .issue_ctx    (issue_ctx),
    .issue_index  (issue_index),
    .issue_parent (issue_parent),
    .res_valid    (res_valid),
    .res_ctx      (res_ctx),
    .res_rotated  (res_rotated),
    .commit_valid (commit_valid),
    .commit_token (commit_token),
    .commit_ctx   (commit_ctx),
    .busy         (root_busy),
    .inc_valid    (),
    .inc_addr     (),
    .root_now     (root_now)
  );

  // Busy in any table
  assign context_busy = parent_busy[0] | parent_busy[1] | parent_busy[2] | parent_busy[3] | root_busy;

  // Leaf commits, captured beside their slice. A leaf's increment is not on
  // the path from issue to the parent's count, so it takes a second flop
  // beside the parent's slice to cross the die.
  logic [3:0]            leaf_commit;
  logic [INDEX_BITS-1:0] leaf_parent [4];
  logic                  leaf_is_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_commit <= '0;
    end else begin
      leaf_commit <= commit_valid & commit_leaf;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      leaf_parent[s] <= commit_parent[s * INDEX_BITS +: INDEX_BITS];
    end
    leaf_is_root <= (commit_addr[ADDR_BITS-1:0] == '0);
  end

  always_comb begin
    leaf_root = '0;
    leaf_root[0] = leaf_commit[0] & leaf_is_root;
  end

  // Leaf network flops
  logic [3:0]            leaf_valid [4];
  logic [ADDR_BITS-1:0]  leaf_addr [4][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        leaf_valid[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          leaf_valid[p][s] <= leaf_commit[s] & ~leaf_root[s] & (leaf_parent[s][1:0] == 2'(p));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        leaf_addr[p][s] <= leaf_parent[s][INDEX_BITS-1:2];
      end
    end
  end

  // Increment ports
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        inc_valid[p * INC_SOURCES + s] = leaf_valid[p][s];
        inc_addr[(p * INC_SOURCES + s) * ADDR_BITS +: ADDR_BITS] = leaf_addr[p][s];
      end
      inc_valid[p * INC_SOURCES + 4] = context_valid[p];
      inc_addr[(p * INC_SOURCES + 4) * ADDR_BITS +: ADDR_BITS] = context_addr[p];
    end
  end

  // Root landing
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      root_landed <= 1'b0;
    end else if (root_now | (|leaf_root)) begin
      root_landed <= 1'b1;
    end
  end

  assign empty = ~(|context_busy) & ~(|inc_valid) & ~(|leaf_commit);

endmodule
