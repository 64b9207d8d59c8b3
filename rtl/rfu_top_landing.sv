// Context table of one parent slice
// An instance owns the contexts whose parent is in slice SLICE, or with ROOT
// set those of node 0, and keeps its own state, token compare and pick so
// that placement can put it beside that slice's increment pins. The lowest
// landed context sends the parent's increment on source 4 and is freed. A
// root context is freed as soon as it lands and raises root_now instead.
module rfu_top_landing
  import rfu_pkg::*;
#(
  parameter int SLICE = 0,
  parameter bit ROOT = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          issue_valid,
  input  logic [CTX_BITS-1:0]           issue_ctx,
  input  logic [INDEX_BITS-1:0]         issue_index,
  input  logic [INDEX_BITS-1:0]         issue_parent,

  input  logic                          res_valid,
  input  logic [CTX_BITS-1:0]           res_ctx,
  input  logic                          res_rotated,

  input  logic [3:0]                    commit_valid,
  input  logic [3:0]                    commit_token,
  input  logic [4*CTX_BITS-1:0]         commit_ctx,

  output logic [CONTEXTS-1:0]           busy,
  output logic                          inc_valid,
  output logic [ADDR_BITS-1:0]          inc_addr,
  output logic                          root_now
);

  logic                  owned;
  logic [CONTEXTS-1:0]   need_one;
  logic [CONTEXTS-1:0]   need_two;
  logic [CONTEXTS-1:0]   hit_one;
  logic [CONTEXTS-1:0]   hit_two;
  logic [CONTEXTS-1:0]   waiting;
  logic [CONTEXTS-1:0]   landed;
  logic [CONTEXTS-1:0]   freed;

  // Issued context belongs here
  if (ROOT) begin : g_root
    assign owned = (issue_index == '0);
  end else begin : g_parent
    assign owned = (issue_index != '0) & (issue_parent[1:0] == 2'(SLICE));
  end

  // Commit tokens. A context needs one token, or two after a rotation, and
  // both can come in one cycle from N's and Y's slices. Each hit is gated
  // with the context's busy bit so that synthesis cannot merge the five
  // tables' compares into one shared block away from the slice pins. The
  // gate changes nothing, since a context's need bits are set only while it
  // is busy.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [3:0] hit;
      for (int s = 0; s < 4; s++) begin
        hit[s] = commit_valid[s] & commit_token[s] & busy[c] & (commit_ctx[s * CTX_BITS +: CTX_BITS] == CTX_BITS'(c));
      end
      hit_one[c] = |hit;
      hit_two[c] = (hit[0] & (hit[1] | hit[2] | hit[3])) | (hit[1] & (hit[2] | hit[3])) | (hit[2] & hit[3]);
      landed[c] = waiting[c] | (need_one[c] & hit_one[c]) | (need_two[c] & hit_two[c]);
    end
  end

  // One increment per cycle, lowest landed context first. The OR of the
  // lower contexts is formed in doubling steps, since synthesis keeps the
  // structure written here and a chain over sixteen contexts was the top's
  // worst path.
  always_comb begin
    logic [CONTEXTS-1:0] landed_up_to;
    landed_up_to = landed;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      landed_up_to = landed_up_to | (landed_up_to << step);
    end
    freed = ROOT ? landed : (landed & ~(landed_up_to << 1));
  end

  // Context state. A result is taken only by the table that holds its
  // context busy, so a context that this table does not own keeps its need
  // bits at 0 and is never picked here.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      need_one <= '0;
      need_two <= '0;
      waiting <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (freed[c]) begin
          busy[c] <= 1'b0;
          need_one[c] <= 1'b0;
          need_two[c] <= 1'b0;
          waiting[c] <= 1'b0;
        end else begin
          waiting[c] <= landed[c];
          if (res_valid & busy[c] & (res_ctx == CTX_BITS'(c))) begin
            need_one[c] <= ~res_rotated;
            need_two[c] <= res_rotated;
          end else if (landed[c]) begin
            need_one[c] <= 1'b0;
            need_two[c] <= 1'b0;
          end else if (need_two[c] & hit_one[c]) begin
            need_one[c] <= 1'b1;
            need_two[c] <= 1'b0;
          end
          if (issue_valid & owned & (issue_ctx == CTX_BITS'(c))) begin
            busy[c] <= 1'b1;
          end
        end
      end
    end
  end

  // Landing outputs
  if (ROOT) begin : g_root_landing
    assign root_now = |landed;
    assign inc_valid = 1'b0;
    assign inc_addr = '0;
  end else begin : g_increment
    logic [ADDR_BITS-1:0] parent [CONTEXTS];

    assign root_now = 1'b0;

    // Parent addresses
    always_ff @(posedge clk) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (issue_valid & owned & (issue_ctx == CTX_BITS'(c))) begin
          parent[c] <= issue_parent[INDEX_BITS-1:2];
        end
      end
    end

    // Network flops
    always_ff @(posedge clk) begin
      if (rst) begin
        inc_valid <= 1'b0;
      end else begin
        inc_valid <= pick_valid[0];
      end
    end

    // Parent of the lowest landed context, by a tree of two-way selects
    // whose lower half wins. Node n has children 2n + 1 and 2n + 2, and
    // context c is leaf CONTEXTS - 1 + c. A leaf that has not landed
    // gives 0, so the address is 0 when no context lands.
    logic                 pick_valid [2 * CONTEXTS - 1];
    logic [ADDR_BITS-1:0] pick_addr  [2 * CONTEXTS - 1];

    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        pick_valid[CONTEXTS - 1 + c] = landed[c];
        pick_addr[CONTEXTS - 1 + c] = {ADDR_BITS{landed[c]}} & parent[c];
      end
      for (int node = CONTEXTS - 2; node >= 0; node--) begin
        pick_valid[node] = pick_valid[2 * node + 1] | pick_valid[2 * node + 2];
        pick_addr[node] = pick_valid[2 * node + 1] ? pick_addr[2 * node + 1] : pick_addr[2 * node + 2];
      end
    end

    always_ff @(posedge clk) begin
      inc_addr <= pick_addr[0];
    end
  end

endmodule
