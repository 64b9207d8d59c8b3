// Ready picker and offer
//
// A flop holds the highest ready address from the previous cycle. When no offer
// is out, the picker reads that node's link word, marks it issued, and offers it
// with the SRAM output in the next cycle. The offer is held until offer_take.
module rfu_slice_offer
  import rfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,

  input  logic [255:0]                ready,

  // Link read request and its grant
  output logic                        pick_request,
  output logic [ADDR_BITS-1:0]        pick_addr,
  input  logic                        pick_go,
  input  logic [LINK_BITS-1:0]        link_read_data,

  output logic                        offer_valid,
  output logic [ADDR_BITS-1:0]        offer_addr,
  output logic [LINK_BITS-1:0]        offer_link,
  input  logic                        offer_take,

  output logic                        any_ready,
  output logic                        busy
);

  // Highest ready node, one cycle old. Children usually have higher indices
  // than their parents, so this favours deep nodes, which have the longest
  // chain of evaluations still ahead of them.
  logic [255:0]         ready_reversed;
  logic                 highest_found;
  logic [ADDR_BITS-1:0] highest_flipped;
  logic                 pick_valid;

  always_comb begin
    for (int a = 0; a < 256; a++) begin
      ready_reversed[a] = ready[255 - a];
    end
  end

  rfu_slice_pick u_ready_pick (
    .bits  (ready_reversed),
    .found (highest_found),
    .index (highest_flipped)
  );

  assign any_ready = highest_found;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= highest_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_addr <= ~highest_flipped;
  end

  // Issued is set with the read, so the pick flop is stale only in the cycle
  // after it, when the read is still in flight and no request is made
  logic reading;

  assign pick_request = pick_valid & ~reading & ~offer_valid;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      reading <= 1'b0;
    end else begin
      reading <= pick_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go) begin
      offer_addr <= pick_addr;
    end
  end

  // Offer flop
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= reading | (offer_valid & ~offer_take);
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      offer_link <= link_read_data;
    end
  end

  assign busy = reading | offer_valid;

endmodule
