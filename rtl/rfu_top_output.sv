// Output stage
// Takes the slices' records round robin into the east-port flop, at most one
// a cycle, whenever that flop is empty or being read. A rotation makes up to
// four records at once, and the evaluated node's own record sets the latency,
// so a slice that has just received an NLINK goes ahead for a few cycles.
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

  logic [1:0] last_slice;
  logic [3:0] eligible;
  logic [3:0] urgent;
  logic [2:0] urgent_count [4];
  logic       found;
  logic [1:0] pick;
  logic       load;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        urgent_count[s] <= '0;
      end else if (nlink_sent[s]) begin
        urgent_count[s] <= 3'(URGENT_CYCLES);
      end else if (urgent_count[s] != 3'd0) begin
        urgent_count[s] <= urgent_count[s] - 3'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      eligible[s] = rec_valid[s] & ~rec_take[s];
      urgent[s] = eligible[s] & (urgent_count[s] != 3'd0);
    end
  end

  // Round robin, urgent slices first, skipping a slice in the cycle after its take
  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] s;
      s = last_slice + 2'(k);
      if (urgent[s] | (eligible[s] & ~(|urgent))) begin
        found = 1'b1;
        pick = s;
      end
    end
  end

  assign load = enable & found & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      rec_take <= '0;
      last_slice <= 2'd3;
    end else begin
      out_valid <= load | (out_valid & ~out_ready);
      rec_take <= '0;
      if (load) begin
        rec_take[pick] <= 1'b1;
        last_slice <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_index <= rec_index[pick * INDEX_BITS +: INDEX_BITS];
      out_box <= rec_box[pick * BOX_BITS +: BOX_BITS];
      out_link <= rec_link[pick * LINK_BITS +: LINK_BITS];
    end
  end

  assign empty = ~out_valid & ~(|rec_take);

endmodule
