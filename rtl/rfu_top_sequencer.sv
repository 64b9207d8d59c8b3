// Fetch sequencer and read lanes
// Keeps, per operand set, the reads still to be sent: L and R (box and link)
// from the issue flops, and with rotations enabled the box reads of an
// internal child's two children as soon as that child's link word comes back
// on a read lane. Each slice gets at most one request a cycle, from a request
// flop, and only after it showed room. Read data from the slices is
// registered here and drives the evaluator's lanes.
module rfu_top_sequencer
  import rfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rotate_enable,

  input  logic                          issue_valid,
  input  logic [SET_BITS-1:0]           issue_set,
  input  logic [LINK_BITS-1:0]          issue_link,

  output logic [3:0]                    rd_valid_in,
  output logic [4*ADDR_BITS-1:0]        rd_addr,
  output logic [3:0]                    rd_box,
  output logic [3:0]                    rd_link,
  output logic [4*TAG_BITS-1:0]         rd_tag_in,
  input  logic [3:0]                    rd_room,

  input  logic [3:0]                    rd_valid,
  input  logic [4*TAG_BITS-1:0]         rd_tag,
  input  logic [4*BOX_BITS-1:0]         rd_data_box,
  input  logic [4*LINK_BITS-1:0]        rd_data_link,

  output logic [3:0]                    lane_valid,
  output logic [4*TAG_BITS-1:0]         lane_tag,
  output logic [4*BOX_BITS-1:0]         lane_box,
  output logic [4*LINK_BITS-1:0]        lane_link,

  output logic                          empty
);

  localparam int SLOTS = 6;
  localparam int ENTRIES = OPERAND_SETS * SLOTS;

  // Entry set * SLOTS + slot
  logic [ENTRIES-1:0]                 pending;
  logic [INDEX_BITS-1:0]              target [ENTRIES];
  logic [ENTRIES-1:0]                 fresh;
  logic [INDEX_BITS-1:0]              fresh_target [ENTRIES];
  logic [ENTRIES-1:0]                 wanted;
  logic [INDEX_BITS-1:0]              wanted_target [ENTRIES];
  logic [ENTRIES-1:0]                 sent;
  logic [3:0]                         request;
  logic [ADDR_BITS-1:0]               request_addr [4];
  logic [TAG_BITS-1:0]                request_tag [4];

  // New reads: L and R at issue, grandchildren from returning link words
  always_comb begin
    fresh = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      fresh_target[e] = '0;
    end

    if (issue_valid) begin
      fresh[issue_set * SLOTS + SLOT_L] = 1'b1;
      fresh_target[issue_set * SLOTS + SLOT_L] = issue_link[LINK_CHILD0_LSB +: INDEX_BITS];
      fresh[issue_set * SLOTS + SLOT_R] = 1'b1;
      fresh_target[issue_set * SLOTS + SLOT_R] = issue_link[LINK_CHILD1_LSB +: INDEX_BITS];
    end

    for (int s = 0; s < 4; s++) begin
      logic [TAG_BITS-1:0]   tag;
      logic [INDEX_BITS-1:0] child0;
      logic [INDEX_BITS-1:0] child1;
      logic [SET_BITS-1:0]   set;
      int                    first;
      tag = lane_tag[s * TAG_BITS +: TAG_BITS];
      child0 = lane_link[s * LINK_BITS + LINK_CHILD0_LSB +: INDEX_BITS];
      child1 = lane_link[s * LINK_BITS + LINK_CHILD1_LSB +: INDEX_BITS];
      set = tag[SLOT_BITS +: SET_BITS];
      first = (tag[SLOT_BITS-1:0] == SLOT_L) ? int'(SLOT_LL) : int'(SLOT_RL);
      if (rotate_enable & lane_valid[s] & (tag[SLOT_BITS-1:1] == 2'b00) & ((child0 != '0) | (child1 != '0))) begin
        fresh[set * SLOTS + first] = 1'b1;
        fresh_target[set * SLOTS + first] = child0;
        fresh[set * SLOTS + first + 1] = 1'b1;
        fresh_target[set * SLOTS + first + 1] = child1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wanted[e] = pending[e] | fresh[e];
      wanted_target[e] = fresh[e] ? fresh_target[e] : target[e];
    end
  end

  // Per slice pick, grandchildren ahead of L and R
  always_comb begin
    sent = '0;
    request = '0;
    for (int p = 0; p < 4; p++) begin
      logic found;
      found = 1'b0;
      request_addr[p] = '0;
      request_tag[p] = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        for (int k = 0; k < OPERAND_SETS; k++) begin
          if (~found & wanted[k * SLOTS + slot] & (wanted_target[k * SLOTS + slot][1:0] == 2'(p))) begin
            found = 1'b1;
            request_addr[p] = wanted_target[k * SLOTS + slot][INDEX_BITS-1:2];
            request_tag[p] = {SET_BITS'(k), SLOT_BITS'(slot)};
            if (rd_room[p]) begin
              sent[k * SLOTS + slot] = 1'b1;
            end
          end
        end
      end
      request[p] = found & rd_room[p];
    end
  end

  // Pending reads
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= wanted & ~sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fresh[e]) begin
        target[e] <= fresh_target[e];
      end
    end
  end

  // Request flops
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_in <= '0;
    end else begin
      rd_valid_in <= request;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (request[p]) begin
        rd_addr[p * ADDR_BITS +: ADDR_BITS] <= request_addr[p];
        rd_link[p] <= (request_tag[p][SLOT_BITS-1:1] == 2'b00);
        rd_tag_in[p * TAG_BITS +: TAG_BITS] <= request_tag[p];
      end
    end
  end

  assign rd_box = 4'b1111;

  // Read-lane flops
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rd_valid[s]) begin
        lane_tag[s * TAG_BITS +: TAG_BITS] <= rd_tag[s * TAG_BITS +: TAG_BITS];
        lane_box[s * BOX_BITS +: BOX_BITS] <= rd_data_box[s * BOX_BITS +: BOX_BITS];
        lane_link[s * LINK_BITS +: LINK_BITS] <= rd_data_link[s * LINK_BITS +: LINK_BITS];
      end
    end
  end

  assign empty = ~(|pending) & ~(|rd_valid_in) & ~(|lane_valid);

endmodule
