// Contexts and landing increments
// A leaf commit in slice s becomes an increment on source s of its parent's
// slice. A context waits for the commit tokens of N's link word and, after a
// rotation, of Y', then sends N's increment on source 4 of the parent's slice
// (one per slice and cycle) and is freed. Node 0 sets root_landed instead.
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

  logic [CONTEXTS-1:0]   result_in;
  logic [CONTEXTS-1:0]   rotated;
  logic [1:0]            tokens [CONTEXTS];
  logic [2:0]            tokens_next [CONTEXTS];
  logic [CONTEXTS-1:0]   waiting;
  logic [CONTEXTS-1:0]   is_root;
  logic [INDEX_BITS-1:0] parent [CONTEXTS];
  logic [CONTEXTS-1:0]   landed;
  logic [CONTEXTS-1:0]   freed;
  logic                  root_now;
  logic [3:0]            leaf_root;
  logic [3:0]            context_send;
  logic [CTX_BITS-1:0]   context_pick [4];

  // Commit tokens
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      tokens_next[c] = {1'b0, tokens[c]};
      for (int s = 0; s < 4; s++) begin
        if (commit_valid[s] & commit_token[s] & (commit_ctx[s * CTX_BITS +: CTX_BITS] == CTX_BITS'(c))) begin
          tokens_next[c] = tokens_next[c] + 3'd1;
        end
      end
      landed[c] = waiting[c] | (context_busy[c] & result_in[c] & (tokens_next[c] >= {1'b0, rotated[c], ~rotated[c]}));
    end
  end

  // One evaluation increment per parent slice and cycle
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
      context_send[p] = 1'b0;
      context_pick[p] = '0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (landed[c] & ~is_root[c] & (parent[c][1:0] == 2'(p))) begin
          context_send[p] = 1'b1;
          context_pick[p] = CTX_BITS'(c);
        end
      end
      if (context_send[p]) begin
        freed[context_pick[p]] = 1'b1;
      end
    end
  end

  // Context table
  always_ff @(posedge clk) begin
    if (rst) begin
      context_busy <= '0;
      result_in <= '0;
      waiting <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        tokens[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (freed[c]) begin
          context_busy[c] <= 1'b0;
          result_in[c] <= 1'b0;
          waiting[c] <= 1'b0;
          tokens[c] <= '0;
        end else begin
          waiting[c] <= landed[c];
          tokens[c] <= tokens_next[c][1:0];
          if (res_valid & (res_ctx == CTX_BITS'(c))) begin
            result_in[c] <= 1'b1;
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
      if (res_valid & (res_ctx == CTX_BITS'(c))) begin
        rotated[c] <= res_rotated;
      end
      if (issue_valid & (issue_ctx == CTX_BITS'(c))) begin
        is_root[c] <= (issue_index == '0);
        parent[c] <= issue_parent;
      end
    end
  end

  // Leaf landings
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      leaf_root[s] = (s == 0) & commit_valid[s] & commit_leaf[s] & (commit_addr[s * ADDR_BITS +: ADDR_BITS] == '0);
    end
  end

  // Network flops
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          inc_valid[p * INC_SOURCES + s] <= commit_valid[s] & commit_leaf[s] & ~leaf_root[s] & (commit_parent[s * INDEX_BITS +: 2] == 2'(p));
        end
        inc_valid[p * INC_SOURCES + 4] <= context_send[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (commit_valid[s] & commit_leaf[s]) begin
          inc_addr[(p * INC_SOURCES + s) * ADDR_BITS +: ADDR_BITS] <= commit_parent[s * INDEX_BITS + 2 +: ADDR_BITS];
        end
      end
      if (context_send[p]) begin
        inc_addr[(p * INC_SOURCES + 4) * ADDR_BITS +: ADDR_BITS] <= parent[context_pick[p]][INDEX_BITS-1:2];
      end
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

  assign empty = ~(|context_busy) & ~(|inc_valid);

endmodule
