// Issue arbiter
// Takes one slice offer at most every second cycle, round robin, when a
// context and an operand set are free and the fetch ports of both children's
// slices have room. The taken node goes to the evaluator, the sequencer and
// the context table from the issue flops.
//
// The slice is chosen a cycle ahead into a one-hot select, from the offers
// that will still stand and had room in this cycle, so the issue flops load
// through a select from a flop, and the live offer and room only decide the
// take. With no offer standing the select rests on a slice that has just
// received a landing increment, or else on the next slice in turn.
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
  input  logic [4*INC_SOURCES-1:0]        inc_valid,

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
  logic [1:0]              last_next;
  logic [3:0]              select;
  logic [3:0]              select_next;
  logic [3:0]              pending;
  logic [3:0]              eligible;
  logic [LINK_BITS-1:0]    chosen_link;
  logic [ADDR_BITS-1:0]    chosen_addr;
  logic                    chosen_valid;
  logic                    room;
  logic [3:0]              landing;
  logic [3:0]              recent;
  logic                    context_found;
  logic [CTX_BITS-1:0]     context_pick;
  logic                    set_found;
  logic [SET_BITS-1:0]     set_pick;
  logic [1:0]              chosen_slice;
  logic                    take;

  // Offers that will still stand in the next cycle, and those with room now
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] left_slice;
      logic [1:0] right_slice;
      left_slice = offer_link[s * LINK_BITS + LINK_CHILD0_LSB +: 2];
      right_slice = offer_link[s * LINK_BITS + LINK_CHILD1_LSB +: 2];
      pending[s] = offer_valid[s] & ~offer_take[s] & ~(take & select[s]);
      eligible[s] = pending[s] & rd_room[left_slice] & rd_room[right_slice];
    end
  end

  // Chosen offer
  always_comb begin
    chosen_valid = |(select & offer_valid);
    chosen_link = '0;
    chosen_addr = '0;
    for (int s = 0; s < 4; s++) begin
      chosen_link = chosen_link | ({LINK_BITS{select[s]}} & offer_link[s * LINK_BITS +: LINK_BITS]);
      chosen_addr = chosen_addr | ({ADDR_BITS{select[s]}} & offer_addr[s * ADDR_BITS +: ADDR_BITS]);
    end
    chosen_slice = {select[3] | select[2], select[3] | select[1]};
    room = rd_room[chosen_link[LINK_CHILD0_LSB +: 2]] & rd_room[chosen_link[LINK_CHILD1_LSB +: 2]];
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

  // One issue every second cycle
  assign take = enable & chosen_valid & room & context_found & set_found & ~(|offer_take);

  // Next select, round robin from the slice after the last one taken
  always_comb begin
    logic [3:0] candidates;
    last_next = last_slice;
    for (int s = 0; s < 4; s++) begin
      if (take & select[s]) begin
        last_next = 2'(s);
      end
    end
    if (|eligible) begin
      candidates = eligible;
    end else if (|pending) begin
      candidates = pending;
    end else if (|(recent & ~(select & {4{take}}))) begin
      candidates = recent & ~(select & {4{take}});
    end else begin
      candidates = ~(select & {4{take}});
    end
    select_next = '0;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] s;
      s = last_next + 2'(k);
      if (candidates[s]) begin
        select_next = 4'b0001 << s;
      end
    end
  end

  // A node becomes ready a few cycles after its last landing increment, so
  // the slices that got the latest increments are the likely next offers.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      landing[p] = |inc_valid[p * INC_SOURCES +: INC_SOURCES];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent <= '0;
    end else if (|landing) begin
      recent <= landing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_take <= '0;
      issue_valid <= 1'b0;
      last_slice <= 2'd3;
      select <= '0;
    end else begin
      offer_take <= select & {4{take}};
      issue_valid <= take;
      last_slice <= last_next;
      select <= select_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_set <= set_pick;
      issue_ctx <= context_pick;
      issue_index <= {chosen_addr, chosen_slice};
      issue_link <= chosen_link;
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
