// Contexts and landing increments
// A leaf commit in slice s becomes an increment on source s of its parent's
// slice two cycles later. A context waits for the commit tokens of N's link
// word and, after a rotation, of Y', then sends N's increment on source 4 of
// the parent's slice (one per slice and cycle) and is freed. Node 0 sets
// root_landed instead.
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

  logic [CONTEXTS-1:0]   need_one;
  logic [CONTEXTS-1:0]   need_two;
  logic [CONTEXTS-1:0]   hit_one;
  logic [CONTEXTS-1:0]   hit_two;
  logic [CONTEXTS-1:0]   waiting;
  logic [CONTEXTS-1:0]   is_root;
  logic [INDEX_BITS-1:0] parent [CONTEXTS];
  logic [3:0]            parent_slice [CONTEXTS];
  logic [CONTEXTS-1:0]   landed;
  logic [CONTEXTS-1:0]   freed;
  logic                  root_now;
  logic [3:0]            leaf_root;
  logic [3:0]            context_send;
  logic [CONTEXTS-1:0]   context_pick [4];

  // Commit tokens. A context needs one token, or two after a rotation, and
  // both can come in one cycle from N's and Y's slices.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [3:0] hit;
      for (int s = 0; s < 4; s++) begin
        hit[s] = commit_valid[s] & commit_token[s] & (commit_ctx[s * CTX_BITS +: CTX_BITS] == CTX_BITS'(c));
      end
      hit_one[c] = |hit;
      hit_two[c] = (hit[0] & (hit[1] | hit[2] | hit[3])) | (hit[1] & (hit[2] | hit[3])) | (hit[2] & hit[3]);
      landed[c] = waiting[c] | (need_one[c] & hit_one[c]) | (need_two[c] & hit_two[c]);
    end
  end

  // One evaluation increment per parent slice and cycle, lowest context first
  always_comb begin
    freed = '0;
    root_now = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (landed[c] & is_root[c]) begin
        freed[c] = 1'b1;
        root_now = 1'b1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      logic [CONTEXTS-1:0] candidate;
      logic [CONTEXTS-1:0] earlier;
      for (int c = 0; c < CONTEXTS; c++) begin
        candidate[c] = landed[c] & parent_slice[c][p];
      end
      earlier[0] = 1'b0;
      for (int c = 1; c < CONTEXTS; c++) begin
        earlier[c] = earlier[c - 1] | candidate[c - 1];
      end
      context_pick[p] = candidate & ~earlier;
      context_send[p] = |candidate;
      freed = freed | context_pick[p];
    end
  end

  // Context table
  always_ff @(posedge clk) begin
    if (rst) begin
      context_busy <= '0;
      need_one <= '0;
      need_two <= '0;
      waiting <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (freed[c]) begin
          context_busy[c] <= 1'b0;
          need_one[c] <= 1'b0;
          need_two[c] <= 1'b0;
          waiting[c] <= 1'b0;
        end else begin
          waiting[c] <= landed[c];
          if (res_valid & (res_ctx == CTX_BITS'(c))) begin
            need_one[c] <= ~res_rotated;
            need_two[c] <= res_rotated;
          end else if (landed[c]) begin
            need_one[c] <= 1'b0;
            need_two[c] <= 1'b0;
          end else if (need_two[c] & hit_one[c]) begin
            need_one[c] <= 1'b1;
            need_two[c] <= 1'b0;
          end
          if (issue_valid & (issue_ctx == CTX_BITS'(c))) begin
            context_busy[c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (issue_valid & (issue_ctx == CTX_BITS'(c))) begin
        is_root[c] <= (issue_index == '0);
        parent[c] <= issue_parent;
        for (int p = 0; p < 4; p++) begin
          parent_slice[c][p] <= (issue_index != '0) & (issue_parent[1:0] == 2'(p));
        end
      end
    end
  end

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

  // Network flops
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          inc_valid[p * INC_SOURCES + s] <= leaf_commit[s] & ~leaf_root[s] & (leaf_parent[s][1:0] == 2'(p));
        end
        inc_valid[p * INC_SOURCES + 4] <= context_send[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [ADDR_BITS-1:0] context_addr;
      for (int s = 0; s < 4; s++) begin
        inc_addr[(p * INC_SOURCES + s) * ADDR_BITS +: ADDR_BITS] <= leaf_parent[s][INDEX_BITS-1:2];
      end
      context_addr = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        context_addr = context_addr | ({ADDR_BITS{context_pick[p][c]}} & parent[c][INDEX_BITS-1:2]);
      end
      inc_addr[(p * INC_SOURCES + 4) * ADDR_BITS +: ADDR_BITS] <= context_addr;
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
