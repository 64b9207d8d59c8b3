// Fetch sequencer and read lanes
// We read L and R (box and link) for every issued node and, with rotations
// enabled, the boxes of the children of the child with the larger area once
// both link words are back on the read lanes, since only that child can be
// rebuilt. Each slice gets at most one request a cycle from its request flop,
// and reads that cannot go at once wait per operand set.
module rfu_top_sequencer
  import rfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rotate_enable,

  input  logic                          issue_valid,
  input  logic [SET_BITS-1:0]           issue_set,
  input  logic [INDEX_BITS-1:0]         issue_left,
  input  logic [INDEX_BITS-1:0]         issue_right,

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
  output logic [OPERAND_SETS-1:0]       lane_last,
  output logic [OPERAND_SETS*6-1:0]     slot_arrive,

  output logic                          empty
);

  localparam int SLOTS = 6;
  localparam int ENTRIES = OPERAND_SETS * SLOTS;
  localparam int FRESH = 2 + OPERAND_SETS * 2;

  // Reads that could not go at once, entry set * SLOTS + slot. An entry
  // waits on the side of the slice it goes to (side 0 for slices 0 and 1,
  // side 1 for slices 2 and 3), and pending_row picks one of that side's two
  // slices. The searches of one side then read only their own side's
  // entries.
  logic [ENTRIES-1:0]    pending [2];
  logic [ADDR_BITS-1:0]  pending_addr [2][ENTRIES];
  logic [ENTRIES-1:0]    pending_row [2];

  // New reads this cycle: L and R from the issue flops, then two per lane.
  // A grandchild link of 0 is never read, because the evaluator does not wait
  // for it and a late answer could land in the next owner of the set.
  logic [FRESH-1:0]      fresh;
  logic [INDEX_BITS-1:0] fresh_target [FRESH];
  logic [TAG_BITS-1:0]   fresh_tag [FRESH];

  logic [ENTRIES-1:0]    sent [2];
  logic [FRESH-1:0]      fresh_sent;
  logic [3:0]            request;
  logic [ADDR_BITS-1:0]  request_addr [4];
  logic [TAG_BITS-1:0]   request_tag [4];

  // Child link words of each set, kept from their lane until both are in.
  // A rotation can only rebuild the child with the larger area, so only that
  // child's children are read.
  function automatic logic area_below(input logic [15:0] a, input logic [15:0] b);
    return (a < b) & ~((a[14:7] == 8'hff) & (a[6:0] != 7'd0)) & ~((b[14:7] == 8'hff) & (b[6:0] != 7'd0));
  endfunction

  logic [1:0]              child_seen      [OPERAND_SETS];
  logic [2*INDEX_BITS-1:0] grand_index     [OPERAND_SETS][2];
  logic [AREA_BITS-1:0]    child_area      [OPERAND_SETS][2];
  logic [1:0]              child_now       [OPERAND_SETS];
  logic [2*INDEX_BITS-1:0] grand_index_now [OPERAND_SETS][2];
  logic [AREA_BITS-1:0]    area_now        [OPERAND_SETS][2];

  // Lane hits, decoded from the returning tags into a flop per lane, set and
  // child, so that the selects of the child link words start at a flop
  logic [1:0] lane_hit [4][OPERAND_SETS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < OPERAND_SETS; set++) begin
        for (int c = 0; c < 2; c++) begin
          if (rst) begin
            lane_hit[s][set][c] <= 1'b0;
          end else begin
            lane_hit[s][set][c] <= rd_valid[s] & (rd_tag[s * TAG_BITS +: TAG_BITS] == {SET_BITS'(set), SLOT_BITS'(c)});
          end
        end
      end
    end
  end

  always_comb begin
    fresh[0] = issue_valid;
    fresh_target[0] = issue_left;
    fresh_tag[0] = {issue_set, SLOT_L};
    fresh[1] = issue_valid;
    fresh_target[1] = issue_right;
    fresh_tag[1] = {issue_set, SLOT_R};
    for (int set = 0; set < OPERAND_SETS; set++) begin
      logic [2*INDEX_BITS-1:0] grands [2];
      logic [AREA_BITS-1:0]    area [2];
      logic                    decide;
      logic                    right;
      logic                    left;
      logic [2*INDEX_BITS-1:0] chosen;
      child_now[set] = '0;
      for (int c = 0; c < 2; c++) begin
        grand_index_now[set][c] = '0;
        area_now[set][c] = '0;
        for (int s = 0; s < 4; s++) begin
          logic hit;
          hit = lane_hit[s][set][c];
          child_now[set][c] = child_now[set][c] | hit;
          grand_index_now[set][c] = grand_index_now[set][c] | ({(2*INDEX_BITS){hit}} & lane_link[s * LINK_BITS + LINK_CHILD0_LSB +: 2*INDEX_BITS]);
          area_now[set][c] = area_now[set][c] | ({AREA_BITS{hit}} & lane_link[s * LINK_BITS + LINK_AREA_LSB +: AREA_BITS]);
        end
        grands[c] = child_now[set][c] ? grand_index_now[set][c] : grand_index[set][c];
        area[c] = child_now[set][c] ? area_now[set][c] : child_area[set][c];
      end
      decide = rotate_enable & (|child_now[set]) & (&(child_seen[set] | child_now[set]));
      right = area_below(area[0], area[1]);
      left = area_below(area[1], area[0]);
      chosen = right ? grands[1] : grands[0];
      fresh[2 + 2 * set] = decide & (right | left) & (chosen[INDEX_BITS-1:0] != '0);
      fresh_target[2 + 2 * set] = chosen[INDEX_BITS-1:0];
      fresh_tag[2 + 2 * set] = {SET_BITS'(set), right ? SLOT_RL : SLOT_LL};
      fresh[3 + 2 * set] = decide & (right | left) & (chosen[2*INDEX_BITS-1:INDEX_BITS] != '0);
      fresh_target[3 + 2 * set] = chosen[2*INDEX_BITS-1:INDEX_BITS];
      fresh_tag[3 + 2 * set] = {SET_BITS'(set), right ? SLOT_RR : SLOT_LR};
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < OPERAND_SETS; set++) begin
      if (rst | (issue_valid & (issue_set == SET_BITS'(set)))) begin
        child_seen[set] <= '0;
      end else begin
        child_seen[set] <= child_seen[set] | child_now[set];
      end
      for (int c = 0; c < 2; c++) begin
        if (child_now[set][c]) begin
          grand_index[set][c] <= grand_index_now[set][c];
          child_area[set][c] <= area_now[set][c];
        end
      end
    end
  end

  // Per slice pick, waiting reads ahead of new ones. The two searches run
  // side by side, so a returning link word reaches the request flop in one cycle.
  always_comb begin
    sent[0] = '0;
    sent[1] = '0;
    fresh_sent = '0;
    for (int p = 0; p < 4; p++) begin
      logic                 waiting_found;
      logic [ADDR_BITS-1:0] waiting_addr;
      logic [TAG_BITS-1:0]  waiting_tag;
      logic [ENTRIES-1:0]   waiting_pick;
      logic                 fresh_found;
      logic [ADDR_BITS-1:0] fresh_addr;
      logic [TAG_BITS-1:0]  new_tag;
      logic [FRESH-1:0]     fresh_pick;

      waiting_found = 1'b0;
      waiting_addr = '0;
      waiting_tag = '0;
      waiting_pick = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (pending[p / 2][e] & (pending_row[p / 2][e] == 1'(p % 2))) begin
          waiting_found = 1'b1;
          waiting_addr = pending_addr[p / 2][e];
          waiting_tag = {SET_BITS'(e / SLOTS), SLOT_BITS'(e % SLOTS)};
          waiting_pick = ENTRIES'(1) << e;
        end
      end

      fresh_found = 1'b0;
      fresh_addr = '0;
      new_tag = '0;
      fresh_pick = '0;
      for (int f = FRESH - 1; f >= 0; f--) begin
        if (fresh[f] & (fresh_target[f][1:0] == 2'(p))) begin
          fresh_found = 1'b1;
          fresh_addr = fresh_target[f][INDEX_BITS-1:2];
          new_tag = fresh_tag[f];
          fresh_pick = FRESH'(1) << f;
        end
      end

      request[p] = rd_room[p] & (waiting_found | fresh_found);
      request_addr[p] = waiting_found ? waiting_addr : fresh_addr;
      request_tag[p] = waiting_found ? waiting_tag : new_tag;
      if (rd_room[p] & waiting_found) begin
        sent[p / 2] = sent[p / 2] | waiting_pick;
      end
      if (rd_room[p] & ~waiting_found) begin
        fresh_sent = fresh_sent | fresh_pick;
      end
    end
  end

  // New reads that did not go wait in their entry, on the side of their
  // slice. Each side sees only its own stores, since a set's tags come back
  // into use only after the set is freed, and a set is freed only when all
  // its reads have gone, so an entry is never pending when a read is stored
  // into it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending[0] <= '0;
      pending[1] <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [1:0] stored;
        stored = '0;
        for (int f = 0; f < FRESH; f++) begin
          if (fresh[f] & ~fresh_sent[f] & (fresh_tag[f] == {SET_BITS'(e / SLOTS), SLOT_BITS'(e % SLOTS)})) begin
            stored[fresh_target[f][1]] = 1'b1;
          end
        end
        for (int side = 0; side < 2; side++) begin
          pending[side][e] <= (pending[side][e] & ~sent[side][e]) | stored[side];
        end
      end
    end
  end

  // Entry reuse, judged only after the first reset
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & !rst) begin
      for (int f = 0; f < FRESH; f++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (fresh[f] & ~fresh_sent[f] & (fresh_tag[f] == {SET_BITS'(e / SLOTS), SLOT_BITS'(e % SLOTS)})) begin
            assert (!pending[0][e] & !pending[1][e])
              else $error("read stored into entry %0d while it is still pending", e);
          end
        end
      end
    end
  end

  // An entry's address and row are written for every new read, sent or
  // not, and read only while the entry is pending. The slices' rd_room,
  // which comes late from their ports, then reaches only the pending bits.
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRESH; f++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int side = 0; side < 2; side++) begin
          if (fresh[f] & (fresh_target[f][1] == 1'(side))
              & (fresh_tag[f] == {SET_BITS'(e / SLOTS), SLOT_BITS'(e % SLOTS)})) begin
            pending_addr[side][e] <= fresh_target[f][INDEX_BITS-1:2];
            pending_row[side][e] <= fresh_target[f][0];
          end
        end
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

  // Operand arrivals, decoded from the tags into one flop per set and slot,
  // so that the evaluator's operand clock gates are enabled straight from a
  // top flop
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_arrive <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic hit;
        hit = 1'b0;
        for (int s = 0; s < 4; s++) begin
          hit = hit | (rd_valid[s] & (rd_tag[s * TAG_BITS +: TAG_BITS] == {SET_BITS'(e / SLOTS), SLOT_BITS'(e % SLOTS)}));
        end
        slot_arrive[e] <= hit;
      end
    end
  end

  // Last grandchild of each operand set. Its grandchild reads are all known
  // once both child link words are on the lanes, and lane_last marks the
  // lane flops that carry the last of them, so that the evaluator can launch
  // the set from a flop in that cycle.
  logic [1:0]              links_back [OPERAND_SETS];
  logic [3:0]              grand_wait [OPERAND_SETS];
  logic [1:0]              links_now  [OPERAND_SETS];
  logic [3:0]              grand_made [OPERAND_SETS];
  logic [3:0]              grand_back [OPERAND_SETS];
  logic [OPERAND_SETS-1:0] last_next;

  always_comb begin
    for (int set = 0; set < OPERAND_SETS; set++) begin
      links_now[set] = links_back[set];
      grand_made[set] = '0;
      grand_back[set] = '0;
      for (int s = 0; s < 4; s++) begin
        logic [TAG_BITS-1:0] returned;
        returned = rd_tag[s * TAG_BITS +: TAG_BITS];
        links_now[set] = links_now[set] | lane_hit[s][set];
        if (rd_valid[s] & (returned[SLOT_BITS +: SET_BITS] == SET_BITS'(set)) & (returned[SLOT_BITS-1:1] != 2'b00)) begin
          grand_back[set][returned[1:0] - 2'd2] = 1'b1;
        end
      end
      for (int f = 2; f < FRESH; f++) begin
        if (fresh[f] & (fresh_tag[f][SLOT_BITS +: SET_BITS] == SET_BITS'(set))) begin
          grand_made[set][fresh_tag[f][1:0] - 2'd2] = 1'b1;
        end
      end
      last_next[set] = (|grand_back[set]) & (&links_now[set])
                     & (((grand_wait[set] | grand_made[set]) & ~grand_back[set]) == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_last <= '0;
      for (int set = 0; set < OPERAND_SETS; set++) begin
        links_back[set] <= '0;
        grand_wait[set] <= '0;
      end
    end else begin
      lane_last <= last_next;
      for (int set = 0; set < OPERAND_SETS; set++) begin
        if (issue_valid & (issue_set == SET_BITS'(set))) begin
          links_back[set] <= '0;
          grand_wait[set] <= '0;
        end else begin
          links_back[set] <= links_now[set];
          grand_wait[set] <= (grand_wait[set] | grand_made[set]) & ~grand_back[set];
        end
      end
    end
  end

  assign empty = ~(|pending[0]) & ~(|pending[1]) & ~(|rd_valid_in) & ~(|lane_valid);

endmodule
