// Output stage
// Takes the slices' records round robin into the east-port flop, at most one
// a cycle, whenever that flop is empty or being read. A rotation makes up to
// four records at once, and the evaluated node's own record sets the latency,
// so a slice that has just received an NLINK goes ahead for a few cycles.
//
// The records come from all four corners of the die, so the crossing has to
// stay shallow. The priority between slices is worked out a cycle ahead into
// registered masks, which leaves one gate level from each live rec_valid to a
// one-hot grant that selects the record. out_ready only opens the clock gate
// of the output flops and never reaches the grant.
module rfu_top_output
  import rfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          enable,

  input  logic [3:0]                    rec_valid,
  input  logic [4*INDEX_BITS-1:0]       rec_index,
  input  logic [4*BOX_BITS-1:0]         rec_box,
  input  logic [4*LINK_BITS-1:0]        rec_link,
  output logic [3:0]                    rec_take,
  input  logic [3:0]                    nlink_sent,

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [INDEX_BITS-1:0]         out_index,
  output logic [BOX_BITS-1:0]           out_box,
  output logic [LINK_BITS-1:0]          out_link,

  output logic                          empty
);

  // An NLINK on the lane flop in cycle c gives its record in cycle c + 4. We
  // keep the preference three cycles longer for a link queue that is busy.
  localparam int URGENT_CYCLES = 7;

  logic [2:0] urgent_count [4];
  logic [2:0] urgent_count_next [4];
  logic [3:0] urgent_next;
  logic [1:0] last_slice;
  logic [1:0] last_next;
  logic [3:0] allow;
  logic [3:0] beaten [4];
  logic [3:0] grant;
  logic       space;
  logic [3:0] take;

  // Grant: a slice wins when it offers, may be taken and no slice ahead of it offers
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant[s] = rec_valid[s] & allow[s] & enable & ~(|(rec_valid & beaten[s]));
    end
  end

  assign space = ~out_valid | out_ready;
  assign take = grant & {4{space}};

  // Priority for the next cycle
  always_comb begin
    last_next = last_slice;
    for (int s = 0; s < 4; s++) begin
      if (take[s]) begin
        last_next = 2'(s);
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (nlink_sent[s]) begin
        urgent_count_next[s] = 3'(URGENT_CYCLES);
      end else if (urgent_count[s] != 3'd0) begin
        urgent_count_next[s] = urgent_count[s] - 3'd1;
      end else begin
        urgent_count_next[s] = 3'd0;
      end
      urgent_next[s] = urgent_count_next[s] != 3'd0;
    end
  end

  // Slice a is ahead of slice s when it is urgent and s is not, or when both
  // are alike and a comes first after the last slice taken. A slice just
  // taken sits out the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_slice <= 2'd3;
      allow <= '1;
      for (int s = 0; s < 4; s++) begin
        urgent_count[s] <= '0;
        beaten[s] <= '0;
      end
    end else begin
      last_slice <= last_next;
      allow <= ~take;
      for (int s = 0; s < 4; s++) begin
        urgent_count[s] <= urgent_count_next[s];
        for (int a = 0; a < 4; a++) begin
          logic [1:0] rank_a;
          logic [1:0] rank_s;
          rank_a = 2'(a) - last_next - 2'd1;
          rank_s = 2'(s) - last_next - 2'd1;
          beaten[s][a] <= ~take[a] & (a != s)
                          & ((urgent_next[a] & ~urgent_next[s])
                             | ((urgent_next[a] == urgent_next[s]) & (rank_a < rank_s)));
        end
      end
    end
  end

  // Output flop, loaded whenever it is free so that out_ready gates only its clock
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      rec_take <= '0;
    end else begin
      out_valid <= (|grant) | ~space;
      rec_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (space) begin
      out_index <= ({INDEX_BITS{grant[0]}} & rec_index[0 * INDEX_BITS +: INDEX_BITS])
                 | ({INDEX_BITS{grant[1]}} & rec_index[1 * INDEX_BITS +: INDEX_BITS])
                 | ({INDEX_BITS{grant[2]}} & rec_index[2 * INDEX_BITS +: INDEX_BITS])
                 | ({INDEX_BITS{grant[3]}} & rec_index[3 * INDEX_BITS +: INDEX_BITS]);
      out_box <= ({BOX_BITS{grant[0]}} & rec_box[0 * BOX_BITS +: BOX_BITS])
               | ({BOX_BITS{grant[1]}} & rec_box[1 * BOX_BITS +: BOX_BITS])
               | ({BOX_BITS{grant[2]}} & rec_box[2 * BOX_BITS +: BOX_BITS])
               | ({BOX_BITS{grant[3]}} & rec_box[3 * BOX_BITS +: BOX_BITS]);
      out_link <= ({LINK_BITS{grant[0]}} & rec_link[0 * LINK_BITS +: LINK_BITS])
                | ({LINK_BITS{grant[1]}} & rec_link[1 * LINK_BITS +: LINK_BITS])
                | ({LINK_BITS{grant[2]}} & rec_link[2 * LINK_BITS +: LINK_BITS])
                | ({LINK_BITS{grant[3]}} & rec_link[3 * LINK_BITS +: LINK_BITS]);
    end
  end

  assign empty = ~out_valid & ~(|rec_take);

endmodule
