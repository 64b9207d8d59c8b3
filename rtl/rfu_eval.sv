// Rotation evaluator
//
// Read data from the four lanes is gathered into four operand sets, one per
// node in evaluation. When L and R are in, union(L, R) is sent for N's slice.
// A rotation can only pay on the side of the child with the larger area, so a
// set keeps the boxes of that side's two grandchildren only, and its two
// candidates union(X, S) are scored in one feed by the two area units. Each
// candidate is written back over S, and the select stage forms both savings,
// picks the better one (the lower rotation on a tie) and builds the result
// words from the launch entry. The western slices' output records pass
// straight through on wires of their own, since the top has no other room to
// cross the die at mid height.
module rfu_eval #(
  parameter int AREA_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         rotate_enable,
  input  logic         issue_valid,
  input  logic [1:0]   issue_set,
  input  logic [3:0]   issue_ctx,
  input  logic [9:0]   issue_index,
  input  logic [45:0]  issue_link,
  input  logic [3:0]   lane_valid,
  input  logic [19:0]  lane_tag,
  input  logic [767:0] lane_box,
  input  logic [183:0] lane_link,
  input  logic [3:0]   lane_last,
  input  logic [23:0]  slot_arrive,
  output logic         set_free,
  output logic [1:0]   set_free_id,
  input  logic         launch_allow,
  output logic         launch,
  output logic         north_nbox_valid,
  output logic [3:0]   north_nbox_ctx,
  output logic [9:0]   north_nbox_index,
  output logic [191:0] north_nbox_box,
  output logic         north_pick_rotated,
  output logic [1:0]   north_pick_y_slice,
  output logic         north_res_valid,
  output logic [3:0]   north_res_ctx,
  output logic         north_res_rotated,
  output logic [1:0]   north_res_rotation,
  output logic [9:0]   north_res_n_index,
  output logic [45:0]  north_res_n_link,
  output logic [9:0]   north_res_y_index,
  output logic [191:0] north_res_y_box,
  output logic [45:0]  north_res_y_link,
  output logic [9:0]   north_res_x_index,
  output logic [45:0]  north_res_x_link,
  output logic [9:0]   north_res_g_index,
  output logic         south_nbox_valid,
  output logic [3:0]   south_nbox_ctx,
  output logic [9:0]   south_nbox_index,
  output logic [191:0] south_nbox_box,
  output logic         south_pick_rotated,
  output logic [1:0]   south_pick_y_slice,
  output logic         south_res_valid,
  output logic [3:0]   south_res_ctx,
  output logic         south_res_rotated,
  output logic [1:0]   south_res_rotation,
  output logic [9:0]   south_res_n_index,
  output logic [45:0]  south_res_n_link,
  output logic [9:0]   south_res_y_index,
  output logic [191:0] south_res_y_box,
  output logic [45:0]  south_res_y_link,
  output logic [9:0]   south_res_x_index,
  output logic [45:0]  south_res_x_link,
  output logic [9:0]   south_res_g_index,
  input  logic [246:0] through_record_in,
  output logic [246:0] through_record_out
);

  import rfu_pkg::*;

  // Feed cycles per launch, launch to the arrival of the last area. Launches
  // are at least two cycles apart, and an entry is read until one cycle after
  // the last area arrives.
  localparam int FEEDS = 2 / AREA_UNITS;
  localparam int DEPTH = 4 + FEEDS;
  localparam int ENTRIES = DEPTH / 2 + 1;
  localparam int ENTRY_BITS = 2;

  if (AREA_UNITS != 1 && AREA_UNITS != 2) begin : g_bad_units
    $fatal(1, "AREA_UNITS must be 1 or 2");
  end

  // Scan chains are stitched after synthesis. N's own area is not used, and
  // the lane tags are only checked against the arrival flags.
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, test_mode, scan_in, issue_link[45:30], lane_valid, lane_tag};
  assign scan_out = '0;

  // The assertions below start after the first reset, because the flops
  // power up at random and only reset makes the lane state consistent.
  // Synthesis drops this flop with the assertions.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // FP32 order and box union

  function automatic logic fp_nan(input logic [30:0] magnitude);
    return (magnitude[30:23] == 8'hff) & (magnitude[22:0] != 23'd0);
  endfunction

  // Magnitude order as a tree of 2-bit groups, so the depth is logarithmic
  // whatever the synthesis mapping of a comparison
  function automatic logic [1:0] magnitude_order(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] below;
    logic [31:0] above;
    below = {1'b0, ~a & b};
    above = {1'b0, a & ~b};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int group = 0; group < 32; group = group + 2 * width) begin
        logic high_below;
        logic high_above;
        high_below = below[group + width];
        high_above = above[group + width];
        below[group] = high_below | (~high_above & below[group]);
        above[group] = high_above | (~high_below & above[group]);
      end
    end
    return {above[0], below[0]};
  endfunction

  // a < b, with -0 equal to +0
  function automatic logic fp_below(input logic [31:0] a, input logic [31:0] b);
    logic both_zero;
    logic [1:0] order;
    both_zero = (a[30:0] == 31'd0) & (b[30:0] == 31'd0);
    order = magnitude_order(a[30:0], b[30:0]);
    case ({a[31], b[31]})
      2'b00:   return order[0];
      2'b11:   return order[1];
      2'b10:   return ~both_zero;
      default: return 1'b0;
    endcase
  endfunction

  // Equal fields keep the first operand
  function automatic logic [191:0] box_union(input logic [191:0] first, input logic [191:0] second);
    logic [191:0] result;
    for (int field = 0; field < 6; field++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic take_second;
      a = first[field*32 +: 32];
      b = second[field*32 +: 32];
      take_second = (field < 3) ? fp_below(b, a) : fp_below(a, b);
      if (fp_nan(a[30:0]) | fp_nan(b[30:0])) begin
        result[field*32 +: 32] = FP32_QNAN;
      end else begin
        result[field*32 +: 32] = take_second ? b : a;
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Saving old - new for a candidate below the old area, as a fixed-point
  // value whose bit 16 is old's last place: the exact difference rounded
  // toward zero to 16 significant bits. Both candidates of a node share old,
  // so their savings compare as unsigned integers, and old / 16 is
  // old_man << 12 in the same units.
  //
  // The new area is shifted to old's scale, and a carry-in takes one more
  // unit off when bits were lost, which rounds the difference down. With
  // scales two or more apart the difference keeps its leading one in bit 23
  // or 22, so the low 8 or 7 bits are cleared. Nearer scales give an exact
  // difference with no bits below bit 15. Stored areas are never subnormal,
  // so old's leading one is in bit 23. An infinite old area is handled by
  // the caller.

  function automatic logic [4:0] trailing_zeros8(input logic [7:0] value);
    logic [4:0] count;
    count = 5'd8;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        count = 5'(bit_index);
      end
    end
    return count;
  endfunction

  function automatic logic [23:0] saving(input logic [14:0] old_area, input logic [14:0] new_area);
    logic [7:0]  old_scale;
    logic [7:0]  new_scale;
    logic [7:0]  old_man;
    logic [7:0]  new_man;
    logic [8:0]  distance;
    logic        new_lost;
    logic [23:0] new_aligned;
    logic [23:0] difference;
    old_man = {old_area[14:7] != 8'd0, old_area[6:0]};
    new_man = {new_area[14:7] != 8'd0, new_area[6:0]};
    old_scale = old_area[14:7] | {7'd0, old_area[14:7] == 8'd0};
    new_scale = new_area[14:7] | {7'd0, new_area[14:7] == 8'd0};
    distance = {1'b0, old_scale} - {1'b0, new_scale};
    new_lost = (new_man != 8'd0) & ({4'd0, trailing_zeros8(new_man)} + 9'd16 < distance);
    new_aligned = {new_man, 16'd0} >> distance;
    difference = {old_man, 16'd0} - new_aligned - {23'd0, new_lost};
    return difference[23] ? {difference[23:8], 8'd0} : {difference[23:7], 7'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Operand sets. Boxes are held for L, R and the two grandchildren G0 and G1
  // (child0 and child1) of the side that can rotate. Arrivals are still
  // tracked for all six operand slots, because a set is only launched once
  // every read made for it has landed.

  localparam int SLOTS = 6;
  localparam int BOXES = 4;
  localparam int BOX_G0 = 2;

  logic [191:0]     operand_box  [4][BOXES];
  logic [45:0]      operand_link [4][2];
  logic [SLOTS-1:0] have     [4];
  logic [3:0]       busy;
  logic [3:0]       nbox_done;
  logic [3:0]       set_ctx    [4];
  logic [9:0]       set_index  [4];
  logic [29:0]      set_family [4];
  logic [3:0]       older      [4];

  // Configuration, static during a treelet
  logic rotations_on;

  always_ff @(posedge clk) begin
    rotations_on <= rotate_enable;
  end

  // Each slot is written from the lane of its node's slice, which is known
  // from N's link (L, R) or from L's and R's links (grandchildren) before the
  // data arrives. The lane is kept one-hot in flops, so a lane input reaches
  // its operand flop through a single AND-OR. Arrivals come decoded from the
  // top's lane flops (slot_arrive), because a tag compare here would sit in
  // front of the operand clock gates, which see the clock early.
  logic [3:0]       slot_lane [4][SLOTS];
  logic [SLOTS-1:0] arriving  [4];
  logic [45:0]      slot_link [4][2];

  function automatic logic [3:0] lane_decode(input logic [1:0] slice);
    return 4'b0001 << slice;
  endfunction

  always_ff @(posedge clk) begin
    for (int set = 0; set < 4; set++) begin
      if (issue_valid & (issue_set == 2'(set))) begin
        slot_lane[set][SLOT_L] <= lane_decode(issue_link[11:10]);
        slot_lane[set][SLOT_R] <= lane_decode(issue_link[21:20]);
      end
      for (int child = 0; child < 2; child++) begin
        if (arriving[set][child]) begin
          slot_lane[set][2 + 2 * child] <= lane_decode(slot_link[set][child][11:10]);
          slot_lane[set][3 + 2 * child] <= lane_decode(slot_link[set][child][21:20]);
        end
      end
    end
  end

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      arriving[set] = slot_arrive[set*SLOTS +: SLOTS];
      for (int slot = 0; slot < 2; slot++) begin
        slot_link[set][slot] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          slot_link[set][slot] = slot_link[set][slot] | ({46{slot_lane[set][slot][lane]}} & lane_link[lane*46 +: 46]);
        end
      end
    end
  end

  // The top's flags must match the lane tags, on the lane of the slot's node
  always_ff @(posedge clk) begin
    if (checking & !rst) begin
      for (int set = 0; set < 4; set++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic [3:0] carried;
          for (int lane = 0; lane < 4; lane++) begin
            carried[lane] = lane_valid[lane] & (lane_tag[lane*5 +: 5] == {2'(set), 3'(slot)});
          end
          assert (arriving[set][slot] == (|carried))
            else $error("set %0d slot %0d: arrival flag disagrees with the lane tags", set, slot);
          assert (!arriving[set][slot] | (carried == slot_lane[set][slot]))
            else $error("set %0d slot %0d arrived on an unexpected lane", set, slot);
        end
      end
    end
  end

  // Rotating side. With both links in, a rotation under R can only qualify
  // when area(L) < area(R), and one under L only when area(R) < area(L),
  // because a box never has a smaller area than a box that it contains.
  // Before the second link is in, the grandchildren of the first child are
  // kept, and those of the other side replace them later if needed.
  function automatic logic area_below(input logic [15:0] a, input logic [15:0] b);
    return (a < b) & ~((a[14:7] == 8'hff) & (a[6:0] != 7'd0)) & ~((b[14:7] == 8'hff) & (b[6:0] != 7'd0));
  endfunction

  logic [3:0] side_right;
  logic [3:0] side_left;
  logic [3:0] keep_left;
  logic [3:0] keep_right;

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      side_right[set] = area_below(operand_link[set][0][45:30], operand_link[set][1][45:30]);
      side_left[set] = area_below(operand_link[set][1][45:30], operand_link[set][0][45:30]);
      keep_left[set] = have[set][SLOT_L] & (~have[set][SLOT_R] | side_left[set]);
      keep_right[set] = have[set][SLOT_R] & (~have[set][SLOT_L] | side_right[set]);
    end
  end

  // Candidate unions, written back over S from the area unit input flops one
  // cycle after the feed
  logic [191:0]     feed_union [AREA_UNITS];
  logic [191:0]     unit_box   [AREA_UNITS];
  logic [1:0]       write_back [4];

  // Every source reaches an operand flop through one AND-OR whose selects
  // come from flops. A box slot is never written back while its node can
  // land.
  logic [191:0] box_next   [4][BOXES];
  logic [BOXES-1:0] box_load [4];

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      for (int slot = 0; slot < 2; slot++) begin
        box_next[set][slot] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          box_next[set][slot] = box_next[set][slot] | ({192{slot_lane[set][slot][lane]}} & lane_box[lane*192 +: 192]);
        end
        box_load[set][slot] = arriving[set][slot];
      end
      for (int grand = 0; grand < 2; grand++) begin
        box_next[set][BOX_G0 + grand] = {192{write_back[set][grand]}} & unit_box[(1 - grand) % AREA_UNITS];
        for (int lane = 0; lane < 4; lane++) begin
          logic take;
          take = ~write_back[set][grand]
               & ((keep_left[set] & slot_lane[set][SLOT_LL + grand][lane])
                  | (keep_right[set] & slot_lane[set][SLOT_RL + grand][lane]));
          box_next[set][BOX_G0 + grand] = box_next[set][BOX_G0 + grand] | ({192{take}} & lane_box[lane*192 +: 192]);
        end
        box_load[set][BOX_G0 + grand] = write_back[set][grand]
                                      | (keep_left[set] & arriving[set][SLOT_LL + grand])
                                      | (keep_right[set] & arriving[set][SLOT_RL + grand]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 4; set++) begin
      for (int slot = 0; slot < BOXES; slot++) begin
        if (box_load[set][slot]) begin
          operand_box[set][slot] <= box_next[set][slot];
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (arriving[set][slot]) begin
          operand_link[set][slot] <= slot_link[set][slot];
        end
      end
      if (issue_valid & (issue_set == 2'(set))) begin
        set_ctx[set] <= issue_ctx;
        set_index[set] <= issue_index;
        set_family[set] <= issue_link[29:0];
      end
    end
  end

  // Reads still outstanding, all from flops. The top reads the children of
  // the child with the larger area only.
  logic [3:0] missing [4];

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      logic [3:0] expected;
      expected[0] = operand_link[set][0][19:10] != 10'd0;
      expected[1] = operand_link[set][0][29:20] != 10'd0;
      expected[2] = operand_link[set][1][19:10] != 10'd0;
      expected[3] = operand_link[set][1][29:20] != 10'd0;
      missing[set] = expected & ~have[set][5:2] & {4{rotations_on}}
                   & {side_right[set], side_right[set], side_left[set], side_left[set]};
    end
  end

  // ---------------------------------------------------------------------------
  // Early union for N's slice, one set a cycle. The lowest set whose L and
  // R are in is picked a cycle ahead, from the arrival flags, into one-hot
  // flops, so the 384-bit operand select starts at a flop.

  logic [3:0]   nbox_pending;
  logic [3:0]   nbox_pick;
  logic         nbox_fire;
  logic         nbox_valid;
  logic [3:0]   nbox_ctx;
  logic [9:0]   nbox_index;
  logic [191:0] nbox_box;

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      nbox_pending[set] = busy[set] & ~(issue_valid & (issue_set == 2'(set)))
                        & (have[set][SLOT_L] | arriving[set][SLOT_L])
                        & (have[set][SLOT_R] | arriving[set][SLOT_R])
                        & ~nbox_done[set] & ~nbox_pick[set];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nbox_pick <= '0;
      nbox_valid <= 1'b0;
    end else begin
      nbox_pick <= nbox_pending & ~(nbox_pending - 4'd1);
      nbox_valid <= nbox_fire;
    end
  end

  assign nbox_fire = |nbox_pick;

  logic [3:0]   nbox_ctx_next;
  logic [9:0]   nbox_index_next;
  logic [191:0] nbox_box_next;

  always_comb begin
    logic [191:0] left_box;
    logic [191:0] right_box;
    left_box = '0;
    right_box = '0;
    for (int set = 0; set < 4; set++) begin
      left_box = left_box | ({192{nbox_pick[set]}} & operand_box[set][SLOT_L]);
      right_box = right_box | ({192{nbox_pick[set]}} & operand_box[set][SLOT_R]);
    end
    nbox_ctx_next = set_ctx[{nbox_pick[3] | nbox_pick[2], nbox_pick[3] | nbox_pick[1]}];
    nbox_index_next = set_index[{nbox_pick[3] | nbox_pick[2], nbox_pick[3] | nbox_pick[1]}];
    nbox_box_next = box_union(left_box, right_box);
  end

  always_ff @(posedge clk) begin
    if (nbox_fire) begin
      nbox_ctx <= nbox_ctx_next;
      nbox_index <= nbox_index_next;
      nbox_box <= nbox_box_next;
    end
  end

  // One copy of the early union on the north and one on the south edge, for
  // the half of the write crossbar along that edge. The south copy has flops
  // of its own, so that each copy can sit at its edge. Its enable also holds
  // during reset, which differs from the north copy's only there and keeps
  // synthesis from merging the two.
  logic [3:0]   south_nbox_ctx_q;
  logic [9:0]   south_nbox_index_q;
  logic [191:0] south_nbox_box_q;

  always_ff @(posedge clk) begin
    if (nbox_fire | rst) begin
      south_nbox_ctx_q <= nbox_ctx_next;
      south_nbox_index_q <= nbox_index_next;
      south_nbox_box_q <= nbox_box_next;
    end
  end

  assign north_nbox_valid = nbox_valid;
  assign north_nbox_ctx = nbox_ctx;
  assign north_nbox_index = nbox_index;
  assign north_nbox_box = nbox_box;
  assign south_nbox_valid = nbox_valid;
  assign south_nbox_ctx = south_nbox_ctx_q;
  assign south_nbox_index = south_nbox_index_q;
  assign south_nbox_box = south_nbox_box_q;

  // ---------------------------------------------------------------------------
  // Launch: oldest complete set, when the result queue has room and no launch
  // was made in the previous cycle. A set is complete when its flops hold
  // every operand, or in the cycle in which the top marks its last
  // grandchild on the lanes (lane_last, from a top flop). The lane tags
  // themselves never reach this decision.

  logic [3:0]            ready;
  logic [3:0]            launch_pick;
  logic                  launch_pick_valid;
  logic [1:0]            launch_pick_id;
  logic [1:0]            launch_set;
  logic [ENTRY_BITS-1:0] launch_entry;
  logic [ENTRY_BITS-1:0] next_entry;

  // lane_last arrives late in the cycle, so it enters the valid two gates
  // before the end: ready_now needs no mark, ready_last waits for it
  logic [3:0] ready_now;
  logic [3:0] ready_last;
  logic       launch_go;

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      logic operands_in;
      operands_in = busy[set] & have[set][SLOT_L] & have[set][SLOT_R] & (nbox_done[set] | nbox_pick[set]);
      ready_now[set] = operands_in & (missing[set] == 4'd0);
      ready_last[set] = operands_in & (missing[set] != 4'd0);
      ready[set] = ready_now[set] | (ready_last[set] & lane_last[set]);
    end
    launch_go = launch_allow & ~launch;
    for (int set = 0; set < 4; set++) begin
      launch_pick[set] = launch_go & ready[set] & ~(|(ready & older[set]));
    end
    launch_pick_valid = launch_go & ((|ready_now) | (|(ready_last & lane_last)));
    launch_pick_id = {launch_pick[3] | launch_pick[2], launch_pick[3] | launch_pick[1]};
  end

  // The top's mark must agree with the reads that the set is waiting for
  always_ff @(posedge clk) begin
    if (checking & !rst) begin
      assert (launch_pick_valid == (|launch_pick))
        else $error("launch valid without a picked set");
      for (int set = 0; set < 4; set++) begin
        assert (!(lane_last[set] & busy[set] & ((missing[set] & ~arriving[set][5:2]) != 4'd0)))
          else $error("set %0d marked complete with reads outstanding", set);
      end
    end
  end

  // older[a][b]: set b was issued before set a
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      nbox_done <= '0;
      launch <= 1'b0;
      next_entry <= '0;
      for (int set = 0; set < 4; set++) begin
        have[set] <= '0;
        older[set] <= '0;
      end
    end else begin
      launch <= launch_pick_valid;
      if (launch_pick_valid) begin
        next_entry <= (next_entry == ENTRY_BITS'(ENTRIES - 1)) ? '0 : next_entry + 1'b1;
      end
      for (int set = 0; set < 4; set++) begin
        have[set] <= have[set] | arriving[set];
        if (nbox_pick[set]) begin
          nbox_done[set] <= 1'b1;
        end
        if (launch_pick[set]) begin
          busy[set] <= 1'b0;
        end
        if (issue_valid & (issue_set == 2'(set))) begin
          busy[set] <= 1'b1;
          nbox_done[set] <= 1'b0;
          have[set] <= '0;
          older[set] <= busy & ~(4'b1 << set);
        end else if (issue_valid) begin
          older[set][issue_set] <= 1'b0;
        end
      end
    end
  end

  // Loaded every cycle and read only while launch is high, so the late
  // launch decision reaches no clock gate here
  always_ff @(posedge clk) begin
    launch_set <= launch_pick_id;
    launch_entry <= next_entry;
  end

  // ---------------------------------------------------------------------------
  // Feeds. Candidate c of the side is union(X, G(1 - c)), scored by unit
  // c % AREA_UNITS in feed cycle c / AREA_UNITS, which is launch + that. Its
  // box is formed from the set's flops on the way into the unit and also
  // written over G(1 - c), so the winning box can be read from the set at
  // select time.
  //
  // The set is released in its last feed cycle. The top can issue into it in
  // that cycle, and the first grandchild of the new node lands at least eight
  // cycles later, after this evaluation's select has read the box.

  logic [FEEDS-1:0] feed_step [4];
  logic [3:0]       moving_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 4; set++) begin
        feed_step[set] <= '0;
      end
    end else begin
      for (int set = 0; set < 4; set++) begin
        feed_step[set] <= FEEDS'({feed_step[set], launch_pick[set]});
      end
    end
  end

  // X is L for a rotation under R. Both links are in a cycle before any
  // launch, so the flop is current at the feed.
  always_ff @(posedge clk) begin
    moving_left <= side_right;
  end

  // Feed steps with the side folded in, for the selects of L and R. Each
  // set's one step flop drove the selects of all four of its boxes, 768
  // gates through four levels of placement buffers, and was the start of
  // the worst path at global route. These load as feed_step and moving_left
  // do, so feed_left is feed_step & moving_left in every cycle.
  logic [FEEDS-1:0] feed_left  [4];
  logic [FEEDS-1:0] feed_right [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 4; set++) begin
        feed_left[set] <= '0;
        feed_right[set] <= '0;
      end
    end else begin
      for (int set = 0; set < 4; set++) begin
        feed_left[set] <= FEEDS'({feed_step[set], launch_pick[set]}) & {FEEDS{side_right[set]}};
        feed_right[set] <= FEEDS'({feed_step[set], launch_pick[set]}) & {FEEDS{~side_right[set]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 4; set++) begin
        write_back[set] <= '0;
      end
    end else begin
      for (int set = 0; set < 4; set++) begin
        for (int candidate = 0; candidate < 2; candidate++) begin
          write_back[set][1 - candidate] <= feed_step[set][candidate / AREA_UNITS];
        end
      end
    end
  end

  // Released set, one pulse per launch
  logic [3:0] release_next;

  if (FEEDS == 1) begin : g_release_one
    assign release_next = launch_pick;
  end else begin : g_release_feed
    for (genvar set = 0; set < 4; set++) begin : g_set
      assign release_next[set] = feed_step[set][FEEDS-2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_free <= 1'b0;
    end else begin
      set_free <= |release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (|release_next) begin
      set_free_id <= {release_next[3] | release_next[2], release_next[3] | release_next[1]};
    end
  end

  logic unit_in_valid;
  logic feeding;

  assign feeding = |{feed_step[0], feed_step[1], feed_step[2], feed_step[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_in_valid <= 1'b0;
    end else begin
      unit_in_valid <= feeding;
    end
  end

  always_comb begin
    for (int unit = 0; unit < AREA_UNITS; unit++) begin
      logic [191:0] moving;
      logic [191:0] staying;
      moving = '0;
      staying = '0;
      for (int set = 0; set < 4; set++) begin
        for (int step = 0; step < FEEDS; step++) begin
          int candidate;
          candidate = step * AREA_UNITS + unit;
          moving = moving | ({192{feed_left[set][step]}} & operand_box[set][SLOT_L])
                          | ({192{feed_right[set][step]}} & operand_box[set][SLOT_R]);
          staying = staying | ({192{feed_step[set][step]}} & operand_box[set][BOX_G0 + 1 - candidate]);
        end
      end
      feed_union[unit] = box_union(moving, staying);
    end
  end

  always_ff @(posedge clk) begin
    if (feeding) begin
      for (int unit = 0; unit < AREA_UNITS; unit++) begin
        unit_box[unit] <= feed_union[unit];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Launch entries: what the select stage needs of a set after its release.
  // The entry of a launch in cycle k is read until cycle k + DEPTH + 1.

  logic [3:0]   entry_ctx    [ENTRIES];
  logic [9:0]   entry_index  [ENTRIES];
  logic [29:0]  entry_family [ENTRIES];
  logic [19:0]  entry_grand  [ENTRIES];
  logic [35:0]  entry_moving [ENTRIES];
  logic [15:0]  entry_old    [ENTRIES];
  logic         entry_exists [ENTRIES];
  logic         entry_left   [ENTRIES];
  logic [1:0]   entry_set    [ENTRIES];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (launch & (launch_entry == ENTRY_BITS'(entry))) begin
        logic left;
        logic [45:10] rebuilt;
        left = moving_left[launch_set];
        rebuilt = left ? operand_link[launch_set][1][45:10] : operand_link[launch_set][0][45:10];
        entry_ctx[entry] <= set_ctx[launch_set];
        entry_index[entry] <= set_index[launch_set];
        entry_family[entry] <= set_family[launch_set];
        entry_grand[entry] <= rebuilt[29:10];
        entry_moving[entry] <= left ? operand_link[launch_set][0][45:10] : operand_link[launch_set][1][45:10];
        entry_old[entry] <= rebuilt[45:30];
        entry_exists[entry] <= rotations_on & (side_right[launch_set] | side_left[launch_set])
                             & (rebuilt[19:10] != 10'd0) & (rebuilt[29:20] != 10'd0);
        entry_left[entry] <= left;
        entry_set[entry] <= launch_set;
      end
    end
  end

  // Launch pipeline: stage t is valid t cycles after the launch
  logic                  stage_valid [1:DEPTH+1];
  logic [ENTRY_BITS-1:0] stage_entry [1:DEPTH+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= DEPTH + 1; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= launch;
      for (int stage = 2; stage <= DEPTH + 1; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_entry[1] <= launch_entry;
    for (int stage = 2; stage <= DEPTH + 1; stage++) begin
      stage_entry[stage] <= stage_entry[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Area units

  logic [AREA_UNITS-1:0] unit_out_valid;
  logic [15:0]           unit_area [AREA_UNITS];

  // The stage pipeline already knows when areas arrive
  logic unused_area_valid;

  assign unused_area_valid = ^unit_out_valid;

  for (genvar unit = 0; unit < AREA_UNITS; unit++) begin : g_unit
    rfu_area u_area (
      .clk      (clk),
      .rst      (rst),
      .in_valid (unit_in_valid),
      .in_box   (unit_box[unit]),
      .out_valid(unit_out_valid[unit]),
      .out_area (unit_area[unit])
    );
  end

  // ---------------------------------------------------------------------------
  // Select, over two cycles. In stage DEPTH both candidates' areas are in
  // hand (with one unit the first is held for a cycle), their savings are
  // formed and compared, and the choice is registered. In stage DEPTH + 1 the
  // result words, the winning box and Y's new area are formed from flops.
  // With two units the areas are still in the units' output flops then,
  // because those load at most every second cycle, and with one unit both
  // are held for the cycle.

  logic                  compare_valid;
  logic [15:0]           new_area [2];
  logic [15:0]           late_area [2];

  assign compare_valid = stage_valid[DEPTH];

  if (AREA_UNITS == 2) begin : g_both
    assign new_area[0] = unit_area[0];
    assign new_area[1] = unit_area[1];
    assign late_area[0] = unit_area[0];
    assign late_area[1] = unit_area[1];

    always_ff @(posedge clk) begin
      if (checking & !rst) begin
        assert (!(stage_valid[DEPTH+1] & (|unit_out_valid)))
          else $error("area units reloaded before the select read them");
      end
    end
  end else begin : g_held
    logic [15:0] first_area;
    logic [15:0] held_area [2];

    always_ff @(posedge clk) begin
      if (stage_valid[DEPTH-1]) begin
        first_area <= unit_area[0];
      end
      if (stage_valid[DEPTH]) begin
        held_area[0] <= first_area;
        held_area[1] <= unit_area[0];
      end
    end

    assign new_area[0] = first_area;
    assign new_area[1] = unit_area[0];
    assign late_area[0] = held_area[0];
    assign late_area[1] = held_area[1];
  end

  // Old area and existence, one cycle ahead
  logic [15:0] compare_old;
  logic        compare_exists;

  always_ff @(posedge clk) begin
    if (stage_valid[DEPTH-1]) begin
      compare_old <= entry_old[stage_entry[DEPTH-1]];
      compare_exists <= entry_exists[stage_entry[DEPTH-1]];
    end
  end

  // An infinite old area gives both candidates an infinite saving, a tie
  logic [1:0]  cand_valid;
  logic [23:0] cand_saving [2];
  logic        old_infinite;
  logic        choose_valid;
  logic        choose_second;

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      cand_valid[candidate] = compare_exists & area_below(new_area[candidate], compare_old);
      cand_saving[candidate] = saving(compare_old[14:0], new_area[candidate][14:0]);
    end
    old_infinite = compare_old[14:7] == 8'hff;
    choose_valid = |cand_valid;
    choose_second = cand_valid[1]
                  & (~cand_valid[0] | (~old_infinite & (cand_saving[1] > cand_saving[0])));
  end

  logic pick_valid;
  logic pick_second;

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      pick_valid <= choose_valid;
      pick_second <= choose_second;
    end
  end

  logic                  select_valid;
  logic [ENTRY_BITS-1:0] select_entry;

  assign select_valid = stage_valid[DEPTH+1];
  assign select_entry = stage_entry[DEPTH+1];

  // A set's candidate boxes must stay in place until its select has read them
  logic [3:0] awaiting_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting_select <= '0;
    end else begin
      for (int set = 0; set < 4; set++) begin
        if (launch_pick[set]) begin
          awaiting_select[set] <= 1'b1;
        end else if (select_valid & (entry_set[select_entry] == 2'(set))) begin
          awaiting_select[set] <= 1'b0;
        end
        assert (!checking | !(awaiting_select[set] & (|arriving[set][5:2])))
          else $error("grandchild landed in set %0d before its select", set);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result words. Candidate c swaps X with G(c) under Y, and Y' gets X in
  // G's place:
  //   rotation 0 (c = 0, X = L, Y = R): Y' = (L, RR), N = (RL, R)
  //   rotation 1 (c = 1, X = L, Y = R): Y' = (RL, L), N = (RR, R)
  //   rotation 2 (c = 0, X = R, Y = L): Y' = (R, LR), N = (L, LL)
  //   rotation 3 (c = 1, X = R, Y = L): Y' = (LL, R), N = (L, LR)

  logic         moved_left;
  logic [9:0]   family_parent;
  logic [9:0]   left_index;
  logic [9:0]   right_index;
  logic [9:0]   x_index;
  logic [9:0]   y_index;
  logic [9:0]   g_index;
  logic [9:0]   grand0;
  logic [9:0]   grand1;
  logic [9:0]   n_child0;
  logic [9:0]   n_child1;
  logic [9:0]   y_child0;
  logic [9:0]   y_child1;
  logic [3:0]   select_set;
  logic [191:0] winner_box;

  always_comb begin
    moved_left = entry_left[select_entry];
    family_parent = entry_family[select_entry][9:0];
    left_index = entry_family[select_entry][19:10];
    right_index = entry_family[select_entry][29:20];
    grand0 = entry_grand[select_entry][9:0];
    grand1 = entry_grand[select_entry][19:10];
    x_index = moved_left ? left_index : right_index;
    y_index = moved_left ? right_index : left_index;
    g_index = pick_second ? grand1 : grand0;
    y_child0 = pick_second ? grand0 : x_index;
    y_child1 = pick_second ? x_index : grand1;
    n_child0 = (pick_valid & moved_left) ? g_index : left_index;
    n_child1 = (pick_valid & ~moved_left) ? g_index : right_index;

    // Candidate c was written over G(1 - c)
    select_set = 4'b0001 << entry_set[select_entry];
    winner_box = '0;
    for (int set = 0; set < 4; set++) begin
      winner_box = winner_box
                 | ({192{select_set[set] & ~pick_second}} & operand_box[set][BOX_G0 + 1])
                 | ({192{select_set[set] & pick_second}} & operand_box[set][BOX_G0]);
    end
  end

  logic         res_valid;
  logic [3:0]   res_ctx;
  logic         res_rotated;
  logic [1:0]   res_rotation;
  logic [9:0]   res_n_index;
  logic [45:0]  res_n_link;
  logic [9:0]   res_y_index;
  logic [191:0] res_y_box;
  logic [45:0]  res_y_link;
  logic [9:0]   res_x_index;
  logic [45:0]  res_x_link;
  logic [9:0]   res_g_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= select_valid;
    end
  end

  logic [3:0]   res_ctx_next;
  logic [9:0]   res_n_index_next;
  logic [45:0]  res_n_link_next;
  logic [45:0]  res_y_link_next;
  logic [45:0]  res_x_link_next;

  assign res_ctx_next = entry_ctx[select_entry];
  assign res_n_index_next = entry_index[select_entry];
  assign res_n_link_next = {16'd0, n_child1, n_child0, family_parent};
  assign res_y_link_next = {pick_second ? late_area[1] : late_area[0], y_child1, y_child0, entry_index[select_entry]};
  assign res_x_link_next = {entry_moving[select_entry], y_index};

  always_ff @(posedge clk) begin
    if (select_valid) begin
      res_ctx <= res_ctx_next;
      res_rotated <= pick_valid;
      res_rotation <= {~moved_left, pick_second};
      res_n_index <= res_n_index_next;
      res_n_link <= res_n_link_next;
      res_y_index <= y_index;
      res_y_box <= winner_box;
      res_y_link <= res_y_link_next;
      res_x_index <= x_index;
      res_x_link <= res_x_link_next;
      res_g_index <= g_index;
    end
  end

  // South copy of the result flops, apart from the north copy in the same
  // way as the early union's
  logic [3:0]   south_res_ctx_q;
  logic         south_res_rotated_q;
  logic [1:0]   south_res_rotation_q;
  logic [9:0]   south_res_n_index_q;
  logic [45:0]  south_res_n_link_q;
  logic [9:0]   south_res_y_index_q;
  logic [191:0] south_res_y_box_q;
  logic [45:0]  south_res_y_link_q;
  logic [9:0]   south_res_x_index_q;
  logic [45:0]  south_res_x_link_q;
  logic [9:0]   south_res_g_index_q;

  always_ff @(posedge clk) begin
    if (select_valid | rst) begin
      south_res_ctx_q <= res_ctx_next;
      south_res_rotated_q <= pick_valid;
      south_res_rotation_q <= {~moved_left, pick_second};
      south_res_n_index_q <= res_n_index_next;
      south_res_n_link_q <= res_n_link_next;
      south_res_y_index_q <= y_index;
      south_res_y_box_q <= winner_box;
      south_res_y_link_q <= res_y_link_next;
      south_res_x_index_q <= x_index;
      south_res_x_link_q <= res_x_link_next;
      south_res_g_index_q <= g_index;
    end
  end

  // Choice ahead of the result. The compare stage loads these beside the
  // choice, so the top can register its lane selects a cycle before the
  // result words arrive.
  logic       pick_rotated;
  logic [1:0] pick_y_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_rotated <= 1'b0;
    end else begin
      pick_rotated <= compare_valid & choose_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      pick_y_slice <= entry_left[stage_entry[DEPTH]] ? entry_family[stage_entry[DEPTH]][21:20]
                                                      : entry_family[stage_entry[DEPTH]][11:10];
    end
  end

  // One copy of the result on the north and one on the south edge
  assign north_pick_rotated = pick_rotated;
  assign north_pick_y_slice = pick_y_slice;
  assign north_res_valid = res_valid;
  assign north_res_ctx = res_ctx;
  assign north_res_rotated = res_rotated;
  assign north_res_rotation = res_rotation;
  assign north_res_n_index = res_n_index;
  assign north_res_n_link = res_n_link;
  assign north_res_y_index = res_y_index;
  assign north_res_y_box = res_y_box;
  assign north_res_y_link = res_y_link;
  assign north_res_x_index = res_x_index;
  assign north_res_x_link = res_x_link;
  assign north_res_g_index = res_g_index;

  assign south_pick_rotated = pick_rotated;
  assign south_pick_y_slice = pick_y_slice;
  assign south_res_valid = res_valid;
  assign south_res_ctx = south_res_ctx_q;
  assign south_res_rotated = south_res_rotated_q;
  assign south_res_rotation = south_res_rotation_q;
  assign south_res_n_index = south_res_n_index_q;
  assign south_res_n_link = south_res_n_link_q;
  assign south_res_y_index = south_res_y_index_q;
  assign south_res_y_box = south_res_y_box_q;
  assign south_res_y_link = south_res_y_link_q;
  assign south_res_x_index = south_res_x_index_q;
  assign south_res_x_link = south_res_x_link_q;
  assign south_res_g_index = south_res_g_index_q;

  // Crossing for the top
  assign through_record_out = through_record_in;

endmodule
