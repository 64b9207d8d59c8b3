// Output stage
// Takes the slices' records round robin into the east-port flop, at most one
// a cycle, whenever that flop is empty or being read.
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

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [INDEX_BITS-1:0]         out_index,
  output logic [BOX_BITS-1:0]           out_box,
  output logic [LINK_BITS-1:0]          out_link,

  output logic                          empty
);

  logic [1:0] last_slice;
  logic       found;
  logic [1:0] pick;
  logic       load;

  // Round robin, skipping a slice in the cycle after its take
  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] s;
      s = last_slice + 2'(k);
      if (rec_valid[s] & ~rec_take[s]) begin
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
