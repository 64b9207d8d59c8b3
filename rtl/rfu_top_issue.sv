// Issue arbiter
// Takes one slice offer at most every second cycle, round robin, when a
// context and an operand set are free and the fetch ports of both children's
// slices have room. The taken node goes to the evaluator, the sequencer and
// the context table from the issue flops.
module rfu_top_issue
  import rfu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            enable,

  input  logic [3:0]                      offer_valid,
  input  logic [4*ADDR_BITS-1:0]          offer_addr,
  input  logic [4*LINK_BITS-1:0]          offer_link,
  output logic [3:0]                      offer_take,
  input  logic [3:0]                      rd_room,

  input  logic [CONTEXTS-1:0]             context_busy,
  input  logic                            set_free,
  input  logic [SET_BITS-1:0]             set_free_id,

  output logic                            issue_valid,
  output logic [SET_BITS-1:0]             issue_set,
  output logic [CTX_BITS-1:0]             issue_ctx,
  output logic [INDEX_BITS-1:0]           issue_index,
  output logic [LINK_BITS-1:0]            issue_link,

  output logic                            empty
);

  logic [OPERAND_SETS-1:0] set_busy;
  logic [1:0]              last_slice;
  logic [3:0]              eligible;
  logic                    context_found;
  logic [CTX_BITS-1:0]     context_pick;
  logic                    set_found;
  logic [SET_BITS-1:0]     set_pick;
  logic                    slice_found;
  logic [1:0]              slice_pick;
  logic                    take;

  // Offers with room for both children
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] left_slice;
      logic [1:0] right_slice;
      left_slice = offer_link[s * LINK_BITS + LINK_CHILD0_LSB +: 2];
      right_slice = offer_link[s * LINK_BITS + LINK_CHILD1_LSB +: 2];
      eligible[s] = offer_valid[s] & ~offer_take[s] & rd_room[left_slice] & rd_room[right_slice];
    end
  end

  // Lowest free context, skipping the one being loaded
  always_comb begin
    logic [CONTEXTS-1:0] context_free;
    context_free = ~context_busy;
    if (issue_valid) begin
      context_free[issue_ctx] = 1'b0;
    end
    context_found = 1'b0;
    context_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (context_free[c]) begin
        context_found = 1'b1;
        context_pick = CTX_BITS'(c);
      end
    end
  end

  // Lowest free operand set. The evaluator has copied a set out when it
  // reports it free, so the set can be reused in that cycle.
  always_comb begin
    logic [OPERAND_SETS-1:0] set_open;
    set_open = ~set_busy;
    if (set_free) begin
      set_open[set_free_id] = 1'b1;
    end
    set_found = 1'b0;
    set_pick = '0;
    for (int k = OPERAND_SETS - 1; k >= 0; k--) begin
      if (set_open[k]) begin
        set_found = 1'b1;
        set_pick = SET_BITS'(k);
      end
    end
  end

  // Round robin from the slice after the last one taken
  always_comb begin
    slice_found = 1'b0;
    slice_pick = '0;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] s;
      s = last_slice + 2'(k);
      if (eligible[s]) begin
        slice_found = 1'b1;
        slice_pick = s;
      end
    end
  end

  // One issue every second cycle
  assign take = enable & slice_found & context_found & set_found & ~(|offer_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_take <= '0;
      issue_valid <= 1'b0;
      last_slice <= 2'd3;
    end else begin
      offer_take <= '0;
      issue_valid <= take;
      if (take) begin
        offer_take[slice_pick] <= 1'b1;
        last_slice <= slice_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_set <= set_pick;
      issue_ctx <= context_pick;
      issue_index <= {offer_addr[slice_pick * ADDR_BITS +: ADDR_BITS], slice_pick};
      issue_link <= offer_link[slice_pick * LINK_BITS +: LINK_BITS];
    end
  end

  // Operand sets in use
  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
    end else begin
      if (set_free) begin
        set_busy[set_free_id] <= 1'b0;
      end
      if (take) begin
        set_busy[set_pick] <= 1'b1;
      end
    end
  end

  assign empty = ~issue_valid & ~(|set_busy);

endmodule
