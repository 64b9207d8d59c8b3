// Treelet shapes and input orders for the testbench
package rfu_tb_tree_pkg;

  import rfu_tb_model_pkg::*;

  // Coordinates are integers in quarter units, so every value is exact.
  localparam int GRID = -2;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic box_t grid_box(int x0, int y0, int z0, int x1, int y1, int z1);
    return {f32_from_int(z1, GRID), f32_from_int(y1, GRID), f32_from_int(x1, GRID),
            f32_from_int(z0, GRID), f32_from_int(y0, GRID), f32_from_int(x0, GRID)};
  endfunction

  function automatic void box_to_grid(box_t b, output int lo[3], output int hi[3]);
    for (int axis = 0; axis < 3; axis++) begin
      lo[axis] = f32_to_grid(b[32*axis +: 32], GRID);
      hi[axis] = f32_to_grid(b[32*(axis+3) +: 32], GRID);
    end
  endfunction

  function automatic box_t random_box(int span = 4000, int size_max = 160);
    int lo[3];
    int hi[3];
    for (int axis = 0; axis < 3; axis++) begin
      lo[axis] = random_range(0, span);
      hi[axis] = lo[axis] + random_range(1, size_max);
    end
    return grid_box(lo[0], lo[1], lo[2], hi[0], hi[1], hi[2]);
  endfunction

  // Random box with special values
  function automatic box_t special_box();
    box_t b;
    int field;
    b = random_box();
    field = random_range(0, 5);
    case (random_range(0, 7))
      0: b[32*0 +: 32] = 32'h8000_0000;
      1: b[32*field +: 32] = (field < 3) ? 32'hff80_0000 : 32'h7f80_0000;
      2: b[32*1 +: 32] = 32'h0000_0003;
      3: b[32*field +: 32] = 32'h7fc0_0000;
      4: b[32*4 +: 32] = 32'h0000_0000;
      5: b[32*2 +: 32] = 32'h7f7f_ffff;
      6: b[32*5 +: 32] = 32'h8000_0000;
      default: b[32*field +: 32] = 32'h7f80_0001;
    endcase
    return b;
  endfunction

  function automatic box_t random_sub_box(box_t outer);
    int lo[3];
    int hi[3];
    int a;
    int b;
    box_to_grid(outer, lo, hi);
    for (int axis = 0; axis < 3; axis++) begin
      a = random_range(lo[axis], hi[axis]);
      b = random_range(lo[axis], hi[axis]);
      lo[axis] = (a < b) ? a : b;
      hi[axis] = (a < b) ? b : a;
    end
    return grid_box(lo[0], lo[1], lo[2], hi[0], hi[1], hi[2]);
  endfunction

  function automatic void shuffle(ref int q[$]);
    int j;
    int tmp;
    for (int i = q.size() - 1; i > 0; i--) begin
      j = int'($urandom % (i + 1));
      tmp = q[i];
      q[i] = q[j];
      q[j] = tmp;
    end
  endfunction

  // Shapes

  // Balanced tree
  function automatic treelet_c balanced_tree(int levels, string name);
    treelet_c t;
    int count;
    t = new(name);
    count = (1 << levels) - 1;
    for (int i = 0; i < count; i++) begin
      int parent;
      parent = (i == 0) ? 0 : (i - 1) / 2;
      if (2 * i + 1 < count)
        t.add_internal(i, parent, 2 * i + 1, 2 * i + 2);
      else
        t.add_leaf(i, parent, random_box());
    end
    return t;
  endfunction

  // Random tree (mode 0 any, 1 deep, 2 wide)
  function automatic treelet_c random_tree(int leaves, int mode, int special_percent, string name);
    treelet_c t;
    int open[$];
    int parent_of[1024];
    int child0[1024];
    int child1[1024];
    int next;
    int pick;
    int n;
    t = new(name);
    open.push_back(0);
    parent_of[0] = 0;
    child0[0] = 0;
    child1[0] = 0;
    next = 1;
    while (open.size() < leaves) begin
      case (mode)
        1: pick = open.size() - 1 - int'($urandom % ((open.size() < 3) ? open.size() : 3));
        2: pick = 0;
        default: pick = int'($urandom % open.size());
      endcase
      n = open[pick];
      open.delete(pick);
      child0[n] = next;
      child1[n] = next + 1;
      for (int k = 0; k < 2; k++) begin
        parent_of[next + k] = n;
        child0[next + k] = 0;
        child1[next + k] = 0;
        open.push_back(next + k);
      end
      next += 2;
    end
    for (int i = 0; i < next; i++) begin
      if (child0[i] != 0)
        t.add_internal(i, parent_of[i], child0[i], child1[i]);
      else if (special_percent > 0 && ($urandom % 100) < special_percent)
        t.add_leaf(i, parent_of[i], special_box());
      else
        t.add_leaf(i, parent_of[i], random_box());
    end
    return t;
  endfunction

  // Chain
  function automatic treelet_c chain_tree(int internal_count, string name);
    treelet_c t;
    int down;
    int leaf;
    t = new(name);
    for (int k = 0; k < internal_count; k++) begin
      leaf = 2 * k + 1;
      down = 2 * k + 2;
      if ($urandom % 2)
        t.add_internal(2 * k, (k == 0) ? 0 : 2 * k - 2, leaf, down);
      else
        t.add_internal(2 * k, (k == 0) ? 0 : 2 * k - 2, down, leaf);
      t.add_leaf(leaf, 2 * k, random_box());
    end
    t.add_leaf(2 * internal_count, 2 * internal_count - 2, random_box());
    return t;
  endfunction

  // Rotation builder. A spine grows by one node per step, and each step attaches new material
  // placed against one of the spine's children, so that the new node's evaluation picks a
  // rotation. Every step is checked with the model before it is kept.

  class rotation_builder_c;
    treelet_c t;
    int spine;
    int next_id;
    int step_count[12];
    int failures;

    function new();
      t = new("build");
      next_id = 1;
      failures = 0;
      foreach (step_count[k])
        step_count[k] = 0;
    endfunction

    function int new_leaf(box_t b);
      int id;
      id = next_id++;
      t.add_leaf(id, 0, b);
      t.load_leaf_state(id);
      return id;
    endfunction

    function int new_internal(int child0, int child1);
      int id;
      id = next_id++;
      t.add_internal(id, 0, child0, child1);
      t.node[id] = t.input_record[id];
      t.input_record[child0].parent = 10'(id);
      t.input_record[child1].parent = 10'(id);
      t.node[child0].parent = 10'(id);
      t.node[child1].parent = 10'(id);
      return id;
    endfunction

    function void forget(int first_id);
      for (int id = first_id; id < next_id; id++) begin
        if (t.present[id])
          t.node_count--;
        t.present[id] = 0;
        t.landed[id] = 0;
        t.history[id].delete();
      end
      next_id = first_id;
      t.input_record[spine].parent = 0;
      t.node[spine].parent = 0;
    endfunction

    // Keep a node that rotates
    function bit settle(int id, bit require_rotation, bit require_tie);
      choice_t c;
      c = t.choose(id);
      if (require_rotation && c.rotation < 0)
        return 0;
      if (require_tie && !c.tie)
        return 0;
      t.apply(id, c);
      t.landed[id] = 1;
      return 1;
    endfunction

    function void start();
      int a;
      int b;
      a = new_leaf(grid_box(0, 0, 0, 40, 40, 40));
      b = new_leaf(grid_box(3000, 200, 100, 3050, 260, 150));
      spine = new_internal(a, b);
      void'(settle(spine, 0, 0));
    endfunction

    // Tie structure inside a box
    function int tie_structure(box_t outer, bit mirrored);
      int lo[3];
      int hi[3];
      int c;
      int m;
      int p;
      int q;
      int s;
      int w;
      box_to_grid(outer, lo, hi);
      if (hi[0] - lo[0] < 3 || hi[1] - lo[1] < 1 || hi[2] - lo[2] < 1)
        return -1;
      c = random_range(lo[0] + 1, hi[0] - 2);
      m = new_leaf(grid_box(c, lo[1], lo[2], c + 1, lo[1] + 1, lo[2] + 1));
      p = new_leaf(grid_box(c - 1, lo[1], lo[2], c, lo[1] + 1, lo[2] + 1));
      q = new_leaf(grid_box(c + 1, lo[1], lo[2], c + 2, lo[1] + 1, lo[2] + 1));
      s = new_internal(p, q);
      void'(settle(s, 0, 0));
      w = mirrored ? new_internal(s, m) : new_internal(m, s);
      if (!settle(w, 1, 1))
        return -1;
      return w;
    endfunction

    // One spine step
    function bit try_step(int kind);
      int first;
      int target;
      int part;
      int a;
      int b;
      int n;
      box_t copy;
      first = next_id;
      target = (kind % 2 == 0) ? int'(t.node[spine].child1) : int'(t.node[spine].child0);
      copy = t.node[target].box;
      case (kind)
        0, 1, 2, 3: part = new_leaf(copy);
        4, 5, 6, 7: begin
          a = new_leaf(copy);
          b = new_leaf(random_sub_box(copy));
          part = new_internal(a, b);
          void'(settle(part, 0, 0));
        end
        8, 9: begin
          part = tie_structure(t.node[int'(t.node[spine].child1)].box, kind == 9);
          if (part < 0) begin
            forget(first);
            return 0;
          end
        end
        default: begin
          int lo[3];
          int hi[3];
          box_to_grid(copy, lo, hi);
          for (int axis = 0; axis < 3; axis++) begin
            lo[axis] = lo[axis] + random_range(-20, 20);
            if (lo[axis] < 0)
              lo[axis] = 0;
            hi[axis] = lo[axis] + random_range(1, 60);
          end
          part = new_leaf(grid_box(lo[0], lo[1], lo[2], hi[0], hi[1], hi[2]));
        end
      endcase
      // New part first or second
      if (kind == 0 || kind == 1 || kind == 4 || kind == 5 || kind == 8 || (kind >= 10 && $urandom % 2))
        n = new_internal(part, spine);
      else
        n = new_internal(spine, part);
      if (!settle(n, 1, 0)) begin
        forget(first);
        return 0;
      end
      spine = n;
      step_count[kind]++;
      return 1;
    endfunction

    // Grow the spine
    function void grow(int target_nodes, int kinds[$]);
      int k;
      int tries;
      k = 0;
      tries = 0;
      while (t.node_count + 5 < target_nodes && tries < 20000) begin
        int kind;
        kind = kinds[k % kinds.size()];
        if (try_step(kind)) begin
          k++;
          tries = 0;
        end else begin
          tries++;
          if (!try_step(10 + int'($urandom % 2)))
            failures++;
          else
            k++;
        end
      end
    endfunction

  endclass

  // Each unit is N = (F, S) or (S, F), with S two leaves far apart and F inside one of them,
  // so the unit root rotates while its children never do. Units are joined two by two.
  function automatic treelet_c rotating_units(int levels, string name);
    treelet_c t;
    int joins;
    int units;
    int unit_root;
    int s;
    int a;
    int b;
    int f;
    int base;
    box_t box_a;
    box_t box_b;
    t = new(name);
    joins = (1 << levels) - 1;
    units = 1 << levels;
    for (int i = 0; i < joins; i++)
      t.add_internal(i, (i == 0) ? 0 : (i - 1) / 2, 2 * i + 1, 2 * i + 2);
    for (int u = 0; u < units; u++) begin
      unit_root = joins + u;
      s = joins + units + 4 * u;
      a = s + 1;
      b = s + 2;
      f = s + 3;
      base = 2000 * u;
      box_a = grid_box(base + random_range(0, 40), random_range(0, 40), random_range(0, 40),
                       base + random_range(60, 120), random_range(60, 120), random_range(60, 120));
      box_b = grid_box(base + 900 + random_range(0, 40), random_range(0, 40), random_range(0, 40),
                       base + 900 + random_range(60, 120), random_range(60, 120), random_range(60, 120));
      // Rotation of the unit root
      if (u % 4 < 2)
        t.add_internal(unit_root, (unit_root - 1) / 2, f, s);
      else
        t.add_internal(unit_root, (unit_root - 1) / 2, s, f);
      t.add_internal(s, unit_root, a, b);
      t.add_leaf(a, s, box_a);
      t.add_leaf(b, s, box_b);
      t.add_leaf(f, unit_root, random_sub_box((u % 2 == 0) ? box_b : box_a));
    end
    return t;
  endfunction

  // Bottom nodes with two leaf children each, from the slices given, and one stray leaf each when
  // asked, which names the bottom node as parent without being its child. Upper nodes join the
  // subtrees two by two, first from the list given and then from the unused indices, and node 0
  // makes the last join. A bottom node whose leaf slices have run dry is left out, and so is every
  // unused index. Node 0 may be a bottom node only on its own.
  function automatic treelet_c joined_tree(string name, int bottom[$], int slice_a[$], int slice_b[$],
                                           bit strays, int upper[$]);
    treelet_c t;
    bit used[1024];
    int pool[4][$];
    int subtrees[$];
    int spare[$];
    int stray_slice;
    int a;
    int b;
    int s;
    int n;
    t = new(name);
    foreach (used[i])
      used[i] = 0;
    used[0] = 1;
    foreach (bottom[k])
      used[bottom[k]] = 1;
    foreach (upper[k])
      used[upper[k]] = 1;
    for (int i = 1; i < 1024; i++)
      if (!used[i])
        pool[i % 4].push_back(i);
    for (int q = 0; q < 4; q++)
      shuffle(pool[q]);

    // Bottom nodes and their leaves
    stray_slice = 0;
    foreach (bottom[k]) begin
      n = bottom[k];
      if (pool[slice_a[k]].size() == 0 || pool[slice_b[k]].size() < ((slice_a[k] == slice_b[k]) ? 2 : 1))
        continue;
      a = pool[slice_a[k]].pop_front();
      b = pool[slice_b[k]].pop_front();
      t.add_leaf(a, n, random_box());
      t.add_leaf(b, n, random_box());
      t.add_internal(n, 0, a, b);
      if (strays) begin
        for (int tries = 0; tries < 4 && pool[stray_slice].size() == 0; tries++)
          stray_slice = (stray_slice + 1) % 4;
        if (pool[stray_slice].size() > 0)
          t.add_leaf(pool[stray_slice].pop_front(), n, random_box());
        stray_slice = (stray_slice + 1) % 4;
      end
      subtrees.push_back(n);
    end
    if (subtrees.size() == 1 && subtrees[0] == 0)
      return t;

    // Upper nodes, root last
    foreach (upper[k])
      spare.push_back(upper[k]);
    for (int q = 0; q < 4; q++)
      foreach (pool[q][k])
        spare.push_back(pool[q][k]);
    join_subtrees(t, subtrees, spare);
    return t;
  endfunction

  // Upper nodes from the spare indices join the subtrees two by two, and node 0 makes the last join
  function automatic void join_subtrees(treelet_c t, int subtrees[$], int spare[$]);
    int a;
    int b;
    int n;
    while (subtrees.size() > 2 && spare.size() > 0) begin
      n = spare.pop_front();
      a = subtrees.pop_front();
      b = subtrees.pop_front();
      t.add_internal(n, 0, a, b);
      t.input_record[a].parent = 10'(n);
      t.input_record[b].parent = 10'(n);
      subtrees.push_back(n);
    end
    if (subtrees.size() == 2) begin
      t.add_internal(0, 0, subtrees[0], subtrees[1]);
      t.input_record[subtrees[0]].parent = 0;
      t.input_record[subtrees[1]].parent = 0;
    end
  endfunction

  // Each target node gets a leaf child c0 and two stray leaves, the first in c0's slice and the
  // second in another. An upper node's record for c0's slice follows c0 by four cycles, so its
  // link op meets c0's LEAF at the link queue, which has to hold it for a cycle. The first stray
  // then waits behind it and lands in the same cycle as the second, as a pair on a count of 1. The
  // other child, then the targets and the other upper nodes come last. With records_early the
  // targets come before their other child, which then follows 40 cycles later, so a pair that
  // counted would let a target issue before that child is written. Targets then serve as upper
  // nodes for the pairs too, since a slice may run short of the others.
  function automatic treelet_c paired_tree(string name, int target[$], bit records_early = 0);
    treelet_c t;
    bit used[1024];
    int pool[4][$];
    int spare[$];
    int fillers[4][$];
    int c0[$];
    int c1[$];
    int first[$];
    int second[$];
    int a;
    int b;
    int any;
    int filler;
    int gap;
    bit sent[1024];
    t = new(name);
    foreach (used[i])
      used[i] = 0;
    used[0] = 1;
    foreach (target[k])
      used[target[k]] = 1;
    for (int i = 1; i < 1024; i++)
      if (!used[i])
        pool[i % 4].push_back(i);
    for (int q = 0; q < 4; q++)
      shuffle(pool[q]);
    any = 0;
    foreach (target[k]) begin
      a = k % 4;
      b = (a + 1 + (k / 4) % 3) % 4;
      for (int tries = 0; tries < 4 && pool[any].size() == 0; tries++)
        any = (any + 1) % 4;
      if (pool[a].size() < 2 || pool[b].size() == 0 || pool[any].size() == 0 || (any == b && pool[b].size() < 2))
        break;
      c0.push_back(pool[a].pop_front());
      first.push_back(pool[a].pop_front());
      second.push_back(pool[b].pop_front());
      c1.push_back(pool[any].pop_front());
      any = (any + 1) % 4;
      t.add_internal(target[k], 0, c0[k], c1[k]);
      t.add_leaf(c0[k], target[k], random_box());
      t.add_leaf(c1[k], target[k], random_box());
      t.add_leaf(first[k], target[k], random_box());
      t.add_leaf(second[k], target[k], random_box());
    end
    // Spares taken from the slices in turn, so every slice has upper nodes to send early
    while (pool[0].size() + pool[1].size() + pool[2].size() + pool[3].size() > 0)
      for (int q = 0; q < 4; q++)
        if (pool[q].size() > 0)
          spare.push_back(pool[q].pop_front());
    begin
      int subtrees[$];
      foreach (c0[k])
        subtrees.push_back(target[k]);
      join_subtrees(t, subtrees, spare);
    end
    for (int i = 0; i < 1024; i++) begin
      bit is_target;
      is_target = 0;
      foreach (target[k])
        is_target |= target[k] == i;
      if (t.present[i] && !t.is_leaf_input(i) && !is_target)
        fillers[i % 4].push_back(i);
    end
    if (records_early)
      foreach (c0[k])
        fillers[target[k] % 4].push_back(target[k]);
    foreach (sent[i])
      sent[i] = 0;
    t.evaluate();

    // Pairs
    foreach (c0[k]) begin
      t.queue_record(c0[k], (k == 0) ? 0 : 3);
      t.queue_record(first[k]);
      t.queue_record(second[k]);
      if (fillers[k % 4].size() > 0) begin
        filler = fillers[k % 4].pop_front();
        sent[filler] = 1;
        t.queue_record(filler, 1);
      end
    end

    // The rest
    if (records_early) begin
      gap = 40;
      foreach (c0[k]) begin
        if (!sent[target[k]]) begin
          t.queue_record(target[k], gap);
          sent[target[k]] = 1;
          gap = 0;
        end
      end
      foreach (c1[k])
        t.queue_record(c1[k], (k == 0) ? 40 : 0);
    end else begin
      foreach (c1[k])
        t.queue_record(c1[k]);
      foreach (c0[k])
        t.queue_record(target[k], (k == 0) ? 40 : 0);
    end
    for (int q = 0; q < 4; q++)
      foreach (fillers[q][k])
        if (!sent[fillers[q][k]])
          t.queue_record(fillers[q][k]);
    return t;
  endfunction

  // Numbering

  // Random numbering
  function automatic void random_numbering(treelet_c src, int root, ref int map[1024]);
    int pool[$];
    for (int i = 1; i < 1024; i++)
      pool.push_back(i);
    shuffle(pool);
    for (int i = 0; i < 1024; i++)
      map[i] = -1;
    for (int i = 0; i < 1024; i++) begin
      if (!src.present[i])
        continue;
      if (i == root)
        map[i] = 0;
      else
        map[i] = pool.pop_front();
    end
  endfunction

  // Numbering by slice
  function automatic bit slice_numbering(treelet_c src, int root, int slice_of[1024], ref int map[1024]);
    int pool[4][$];
    for (int i = 1; i < 1024; i++)
      pool[i % 4].push_back(i);
    for (int s = 0; s < 4; s++)
      shuffle(pool[s]);
    for (int i = 0; i < 1024; i++)
      map[i] = -1;
    for (int i = 0; i < 1024; i++) begin
      if (!src.present[i])
        continue;
      if (i == root) begin
        map[i] = 0;
      end else begin
        if (pool[slice_of[i]].size() == 0)
          return 0;
        map[i] = pool[slice_of[i]].pop_front();
      end
    end
    return 1;
  endfunction

  function automatic treelet_c renumber(treelet_c src, int map[1024], string name);
    treelet_c t;
    record_t r;
    t = new(name);
    for (int i = 0; i < 1024; i++) begin
      if (!src.present[i])
        continue;
      r = src.input_record[i];
      if (map[i] == 0)
        r.parent = 0;
      else
        r.parent = 10'(map[r.parent]);
      if (r.child0 == 0 && r.child1 == 0)
        t.add_leaf(map[i], r.parent, r.box);
      else
        t.add_internal(map[i], r.parent, map[r.child0], map[r.child1]);
    end
    return t;
  endfunction

  // Number and evaluate
  function automatic treelet_c builder_treelet(rotation_builder_c b, string name);
    int map[1024];
    treelet_c t;
    random_numbering(b.t, b.spine, map);
    t = renumber(b.t, map, name);
    t.evaluate();
    return t;
  endfunction

  // Unit cube at x, with y and z from 4,000,000 to 4,000,001
  function automatic box_t line_cube(int x);
    logic [31:0] side_low;
    logic [31:0] side_high;
    side_low = f32_from_int(4000000, 0);
    side_high = f32_from_int(4000001, 0);
    return {side_high, side_high, f32_from_int(x + 1, 0), side_low, side_low, f32_from_int(x, 0)};
  endfunction

  // Balanced 1023 of unit cubes on one line, internal nodes in slices 1 and 2, leaves in slices 3
  // and 0. Position p has children 2p+1 and 2p+2. Each subtree is placed from a start, a distance
  // and a direction: one child keeps them, and the other starts up to 2 further on with the
  // distance divided by 2.5 to 3.5 and a random direction, so every node with grandchildren
  // rotates. All x stay within 4,000,000 +- 2,000,100, well below 2^24, so they are exact. With
  // by_side the child0 leaves go to slice 3 and the child1 leaves to slice 0, otherwise the leaf
  // pairs under positions 255 to 510 alternate between slice 3 and slice 0.
  function automatic treelet_c two_slice_treelet(bit by_side, string name);
    treelet_c shape;
    int start[1023];
    int distance[1023];
    int direction[1023];
    int slice_of[1024];
    int map[1024];
    int middle[$];
    int spare;
    int kept;
    int moved;

    // Placement, parents before children
    start[0] = 4000000;
    distance[0] = 2000000;
    direction[0] = 1;
    for (int p = 0; p < 511; p++) begin
      kept = 2 * p + 1 + int'($urandom % 2);
      moved = (kept == 2 * p + 1) ? 2 * p + 2 : 2 * p + 1;
      start[kept] = start[p];
      distance[kept] = distance[p];
      direction[kept] = direction[p];
      if (p >= 255) begin
        start[moved] = start[p] + direction[p] * distance[p];
      end else begin
        start[moved] = start[p] + int'($urandom % 3);
        distance[moved] = int'(longint'(distance[p]) * 1000 / (2500 + $urandom % 1000));
        direction[moved] = ($urandom % 2) ? 1 : -1;
      end
    end
    shape = new("");
    for (int p = 0; p < 1023; p++) begin
      if (p < 511)
        shape.add_internal(p, (p == 0) ? 0 : (p - 1) / 2, 2 * p + 1, 2 * p + 2);
      else
        shape.add_leaf(p, (p - 1) / 2, line_cube(start[p]));
    end

    // Slices
    for (int k = 0; k < 512; k++)
      middle.push_back(1 + k % 2);
    shuffle(middle);
    for (int p = 1; p < 511; p++)
      slice_of[p] = middle.pop_front();
    for (int j = 0; j < 256; j++) begin
      slice_of[2 * (255 + j) + 1] = (by_side || j % 2 == 0) ? 3 : 0;
      slice_of[2 * (255 + j) + 2] = (!by_side && j % 2 == 0) ? 3 : 0;
    end

    // Index 0 is the root, so one leaf of slice 0 takes a spare index of slice 1 or 2
    spare = int'($urandom % 256);
    for (int p = 511; p < 1023; p++) begin
      if (slice_of[p] != 0)
        continue;
      if (spare == 0)
        slice_of[p] = middle.pop_front();
      spare--;
    end
    if (!slice_numbering(shape, 0, slice_of, map))
      return null;
    return renumber(shape, map, name);
  endfunction

  // Input orders

  function automatic void breadth_first(treelet_c t, ref int order[$]);
    int q[$];
    int n;
    order.delete();
    if (!t.present[0])
      return;
    q.push_back(0);
    while (q.size() > 0) begin
      n = q.pop_front();
      order.push_back(n);
      if (!t.is_leaf_input(n)) begin
        q.push_back(t.input_record[n].child0);
        q.push_back(t.input_record[n].child1);
      end
    end
  endfunction

  function automatic void leaves_first(treelet_c t, ref int order[$]);
    int bfs[$];
    breadth_first(t, bfs);
    order.delete();
    foreach (bfs[k])
      if (t.is_leaf_input(bfs[k]))
        order.push_back(bfs[k]);
    foreach (bfs[k])
      if (!t.is_leaf_input(bfs[k]))
        order.push_back(bfs[k]);
  endfunction

  // Internal, child0 leaves, child1 leaves
  function automatic void internal_then_sides(treelet_c t, ref int order[$]);
    int bfs[$];
    int side1[$];
    breadth_first(t, bfs);
    order.delete();
    foreach (bfs[k])
      if (!t.is_leaf_input(bfs[k]))
        order.push_back(bfs[k]);
    foreach (bfs[k]) begin
      int n;
      n = bfs[k];
      if (!t.is_leaf_input(n))
        continue;
      if (n != 0 && t.input_record[t.input_record[n].parent].child1 == 10'(n))
        side1.push_back(n);
      else
        order.push_back(n);
    end
    foreach (side1[k])
      order.push_back(side1[k]);
  endfunction

  // Internal, child0 and child1 leaves by bit-reversed parent
  function automatic void internal_then_reversed_sides(treelet_c t, ref int order[$]);
    int bfs[$];
    int parents[$];
    int visits[$];
    int bits;
    int reversed;
    int child;
    breadth_first(t, bfs);
    order.delete();
    if (bfs.size() == 1) begin
      order = bfs;
      return;
    end

    // Internal records and the parents of leaves
    foreach (bfs[k]) begin
      int n;
      n = bfs[k];
      if (t.is_leaf_input(n))
        continue;
      order.push_back(n);
      if (t.is_leaf_input(t.input_record[n].child0) || t.is_leaf_input(t.input_record[n].child1))
        parents.push_back(n);
    end

    // Parents by bit-reversed position, skipping positions past the list
    bits = 0;
    while ((1 << bits) < parents.size())
      bits++;
    for (int k = 0; k < (1 << bits); k++) begin
      reversed = 0;
      for (int b = 0; b < bits; b++)
        reversed |= ((k >> b) & 1) << (bits - 1 - b);
      if (reversed < parents.size())
        visits.push_back(parents[reversed]);
    end

    // Child0 leaves, then child1 leaves
    for (int side = 0; side < 2; side++)
      foreach (visits[k]) begin
        child = (side == 0) ? t.input_record[visits[k]].child0 : t.input_record[visits[k]].child1;
        if (t.is_leaf_input(child))
          order.push_back(child);
      end
  endfunction

  // Internal, then the leaves of one side and of the other, parents in breadth-first order or
  // reversed
  function automatic void internal_then_sides_from(treelet_c t, bit child1_first, bit descending,
                                                   ref int order[$]);
    int bfs[$];
    int parents[$];
    int child;
    breadth_first(t, bfs);
    order.delete();
    if (bfs.size() == 1) begin
      order = bfs;
      return;
    end
    foreach (bfs[k]) begin
      int n;
      n = bfs[k];
      if (t.is_leaf_input(n))
        continue;
      order.push_back(n);
      if (t.is_leaf_input(t.input_record[n].child0) || t.is_leaf_input(t.input_record[n].child1))
        parents.push_back(n);
    end
    if (descending)
      parents.reverse();
    for (int side = 0; side < 2; side++)
      foreach (parents[k]) begin
        if ((side == 0) != child1_first)
          child = t.input_record[parents[k]].child0;
        else
          child = t.input_record[parents[k]].child1;
        if (t.is_leaf_input(child))
          order.push_back(child);
      end
  endfunction

  function automatic void random_order(treelet_c t, ref int order[$]);
    order.delete();
    for (int i = 0; i < 1024; i++)
      if (t.present[i])
        order.push_back(i);
    shuffle(order);
  endfunction

  // Slices for a latency tree
  function automatic bit latency_slices(treelet_c t, ref int slice_of[1024]);
    int nodes[$];
    int conflict[1024][$];
    int tries;
    for (int i = 0; i < 1024; i++)
      if (t.present[i])
        nodes.push_back(i);
    for (int i = 0; i < 1024; i++) begin
      int group[$];
      if (!t.present[i] || t.rotation_of[i] == -2)
        continue;
      group.delete();
      group.push_back(i);
      group.push_back(t.footprint[i][0]);
      group.push_back(t.footprint[i][1]);
      foreach (group[a])
        foreach (group[b])
          if (a != b)
            conflict[group[a]].push_back(group[b]);
      group.delete();
      for (int k = 2; k < 6; k++)
        if (t.footprint[i][k] >= 0)
          group.push_back(t.footprint[i][k]);
      if (group.size() < 4)
        group.push_back(i);
      foreach (group[a])
        foreach (group[b])
          if (a != b)
            conflict[group[a]].push_back(group[b]);
    end
    // Greedy colouring with restarts
    for (tries = 0; tries < 2000; tries++) begin
      bit ok;
      ok = 1;
      for (int i = 0; i < 1024; i++)
        slice_of[i] = -1;
      slice_of[0] = 0;
      foreach (nodes[k]) begin
        int n;
        int free[$];
        n = nodes[k];
        if (n == 0)
          continue;
        for (int s = 0; s < 4; s++) begin
          bit used;
          used = 0;
          foreach (conflict[n][j])
            if (slice_of[conflict[n][j]] == s)
              used = 1;
          if (!used)
            free.push_back(s);
        end
        if (free.size() == 0) begin
          ok = 0;
          break;
        end
        slice_of[n] = free[$urandom % free.size()];
      end
      if (ok)
        return 1;
    end
    return 0;
  endfunction

  // Candidate units. N has a leaf X and an internal Y, whose leaves are G0 and G1. The
  // evaluator scores candidate c, union(X, G(1 - c)), in its area unit c, so a unit whose
  // G(1 - c) is close to X and whose G(c) is far away takes rotation c, or c + 2 with Y on the
  // left.

  typedef struct {
    bit y_left;
    box_t x_box;
    box_t g0_box;
    box_t g1_box;
  } unit_t;

  // Units joined two by two up to node 0, randomly numbered. At most 170 units fit.
  function automatic treelet_c unit_tree(unit_t units[$], string name);
    treelet_c shape;
    int subtrees[$];
    int spare[$];
    int map[1024];
    int n;
    int next;
    shape = new("");
    next = 1;
    foreach (units[k]) begin
      n = 0;
      if (units.size() > 1)
        n = next++;
      if (units[k].y_left)
        shape.add_internal(n, 0, next + 1, next);
      else
        shape.add_internal(n, 0, next, next + 1);
      shape.add_leaf(next, n, units[k].x_box);
      shape.add_internal(next + 1, n, next + 2, next + 3);
      shape.add_leaf(next + 2, next + 1, units[k].g0_box);
      shape.add_leaf(next + 3, next + 1, units[k].g1_box);
      next += 4;
      subtrees.push_back(n);
    end
    for (int i = next; i < 1024; i++)
      spare.push_back(i);
    if (subtrees.size() > 1)
      join_subtrees(shape, subtrees, spare);
    random_numbering(shape, 0, map);
    return renumber(shape, map, name);
  endfunction

  function automatic logic [31:0] power_of_two(int e);
    return {1'b0, 8'(e + 127), 23'd0};
  endfunction

  // Positive value with the given number of significant bits, leading one at 2^scale
  function automatic logic [31:0] few_bits(int scale, int bits);
    logic [23:0] man;
    man = 24'(1 << 23);
    for (int k = 1; k < bits && k < 24; k++)
      man[23 - k] = 1'($urandom);
    return {1'b0, 8'(scale + 127), man[22:0]};
  endfunction

  function automatic logic [31:0] negated(logic [31:0] v);
    return {~v[31], v[30:0]};
  endfunction

  // Candidate boxes by family. The methods are kept in a class, because Verilator would
  // otherwise inline the area model into every call.
  class candidate_plan_c;
    unit_t units[$];
    int count = 0;
    int rotations[4] = '{0, 0, 0, 0};
    int ties = 0;
    int skipped = 0;
    int missed = 0;

    function choice_t choice(unit_t u);
      box_t y_box;
      y_box = box_union(u.g0_box, u.g1_box);
      if (u.y_left)
        return choose_rotation(1, y_box, u.x_box, box_area(y_box), box_area(u.x_box),
                               1, u.g0_box, u.g1_box, 0, '0, '0);
      return choose_rotation(1, u.x_box, y_box, box_area(u.x_box), box_area(y_box),
                             0, '0, '0, 1, u.g0_box, u.g1_box);
    endfunction

    // Kept when the model takes the rotation given (any with -1)
    function bit add(unit_t u, int rotation);
      choice_t c;
      c = choice(u);
      if (c.rotation < 0 || (rotation >= 0 && c.rotation != rotation)) begin
        skipped++;
        return 0;
      end
      units.push_back(u);
      count++;
      rotations[c.rotation]++;
      if (c.tie)
        ties++;
      return 1;
    endfunction

    // Candidate c wins, against the first far leaf that lets it
    function bit add_winner(int c, bit y_left, box_t x_box, box_t staying);
      box_t far_box;
      unit_t u;
      u.y_left = y_left;
      u.x_box = x_box;
      for (int k = 0; k < 3; k++) begin
        case (k)
          0: far_box = {{3{power_of_two(21)}}, {3{power_of_two(20)}}};
          1: far_box = {{3{power_of_two(100)}}, {3{power_of_two(99)}}};
          default: far_box = {{3{32'h7f80_0000}}, {3{32'hff80_0000}}};
        endcase
        u.g0_box = (c == 0) ? far_box : staying;
        u.g1_box = (c == 0) ? staying : far_box;
        if (choice(u).rotation == c + (y_left ? 2 : 0))
          return add(u, c + (y_left ? 2 : 0));
      end
      skipped++;
      return 0;
    endfunction

    // One box in both area units, Y on a random side
    function void add_both(box_t b);
      for (int c = 0; c < 2; c++)
        void'(add_winner(c, 1'($urandom), b, b));
    endfunction

    // Difference with its leading one at top: eight significant bits (kind 0), the same with
    // one more set bit at least twelve places below (kind 1), or random bits below (kind 2)
    function int difference_bits(int top, int kind);
      int d;
      d = 1 << top;
      if (kind == 2) begin
        d |= int'($urandom) & ((1 << top) - 1);
      end else begin
        for (int k = 1; k < 8 && top - k >= 0; k++)
          if ($urandom % 2)
            d |= 1 << (top - k);
        if (kind == 1 && top >= 12)
          d |= 1 << random_range(0, top - 12);
      end
      return d;
    endfunction

    // Pair of one sign whose scales are equal or one apart, the exact difference d units of the
    // smaller operand's last place (d below 2^23 for equal scales, below 2^24 otherwise)
    function void near_pair(bit negative, int scale, bit one_apart, int d,
                            output logic [31:0] low, output logic [31:0] high);
      int lesser;
      int greater;
      logic [31:0] lesser_value;
      logic [31:0] greater_value;
      if (one_apart) begin
        // lesser + d reaches 2^24 and is even
        lesser = random_range((d >= (1 << 23)) ? (1 << 23) : (1 << 24) - d, (1 << 24) - 1);
        if ((lesser + d) % 2 != 0)
          lesser = (lesser == (1 << 24) - 1) ? lesser - 1 : lesser + 1;
        greater = (lesser + d) / 2;
      end else begin
        lesser = random_range(1 << 23, (1 << 24) - 1 - d);
        greater = lesser + d;
      end
      lesser_value = {1'b0, 8'(scale), 23'(lesser)};
      greater_value = {1'b0, 8'(scale + int'(one_apart)), 23'(greater)};
      low = negative ? negated(greater_value) : lesser_value;
      high = negative ? negated(lesser_value) : greater_value;
    endfunction

    // Pair on the far path: with one sign the smaller magnitude is at least two scales below,
    // and with opposite signs the magnitudes add. A small scale of 0 is a subnormal.
    function void far_pair(bit add, bit negative, int big_scale, int distance, bit single,
                           output logic [31:0] low, output logic [31:0] high);
      logic [31:0] greater_value;
      logic [31:0] lesser_value;
      logic [22:0] fraction;
      int lesser_scale;
      greater_value = few_bits(big_scale - 127, 8);
      lesser_scale = (big_scale - distance < 0) ? 0 : big_scale - distance;
      fraction = single ? 23'(1 << random_range(0, 22)) : 23'($urandom);
      if (lesser_scale == 0 && fraction == 0)
        fraction = 23'd1;
      lesser_value = {1'b0, 8'(lesser_scale), fraction};
      if (add) begin
        low = negative ? negated(greater_value) : negated(lesser_value);
        high = negative ? lesser_value : greater_value;
      end else begin
        low = negative ? negated(greater_value) : lesser_value;
        high = negative ? negated(lesser_value) : greater_value;
      end
    endfunction

    // Box whose area is twice the tested extent scaled into [1, 2): the axis runs from low to
    // high, the next one from 0 to 2^scale, and the third is flat
    function box_t extent_box(int axis, logic [31:0] low, logic [31:0] high);
      box_t b;
      f11_t e;
      int scale;
      int next;
      int flat;
      logic [31:0] level;
      e = f11_extent(low, high);
      scale = (e.zero || e.inf) ? 0 : -e.e;
      if (scale > 127)
        scale = 127;
      if (scale < -126)
        scale = -126;
      next = (axis + 1) % 3;
      flat = (axis + 2) % 3;
      case ($urandom % 4)
        0: level = 32'h0000_0000;
        1: level = 32'h8000_0000;
        2: level = few_bits(random_range(-20, 20), 12);
        default: level = negated(few_bits(random_range(-20, 20), 12));
      endcase
      b[32*axis +: 32] = low;
      b[32*(axis+3) +: 32] = high;
      b[32*next +: 32] = 32'h0000_0000;
      b[32*(next+3) +: 32] = power_of_two(scale);
      b[32*flat +: 32] = level;
      b[32*(flat+3) +: 32] = level;
      return b;
    endfunction

    // Near path: every axis and sign, scales equal or one apart, leading one at every place
    function void near_extents();
      logic [31:0] low;
      logic [31:0] high;
      int axis;
      int top;
      bit negative;
      bit one_apart;
      for (int k = 0; k < 288; k++) begin
        axis = k % 3;
        negative = (k / 3) % 2;
        one_apart = (k / 6) % 2;
        top = k / 12;
        if (top == 23 && !one_apart)
          continue;
        near_pair(negative, ($urandom % 4 == 0) ? random_range(1, 30) : random_range(40, 200), one_apart,
                  difference_bits(top, $urandom % 3), low, high);
        add_both(extent_box(axis, low, high));
      end
    endfunction

    // Near path with the round-up bit alone at each of the low places, and the smaller
    // operand clear there, so that the operands agree on the place above it
    function void round_up_extents();
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] lesser_value;
      int axis;
      int place;
      bit negative;
      bit one_apart;
      bit found;
      for (int k = 0; k < 132; k++) begin
        axis = k % 3;
        negative = (k / 3) % 2;
        one_apart = (k / 6) % 2;
        place = k / 12;
        found = 0;
        for (int tries = 0; tries < 50 && !found; tries++) begin
          near_pair(negative, random_range(40, 200), one_apart,
                    difference_bits(random_range(place + 12, 22 + int'(one_apart)), 0) | (1 << place), low, high);
          lesser_value = negative ? high : low;
          found = !lesser_value[place];
        end
        if (found)
          add_both(extent_box(axis, low, high));
      end
    endfunction

    // Far path: one sign with scales 2 to 30 apart, opposite signs 0 to 30 apart, and pairs of
    // subnormal, zero and smallest normal values
    function void far_extents();
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] edge_pair[$];
      bit add;
      for (int k = 0; k < 96; k++) begin
        add = (k / 3) % 2;
        far_pair(add, 1'($urandom), ($urandom % 3 == 0) ? random_range(1, 4) : random_range(30, 220),
                 2 * (k / 6) + (add ? 0 : 2), 1'($urandom), low, high);
        add_both(extent_box(k % 3, low, high));
      end
      edge_pair = '{32'h8000_0001, 32'h0000_0003, 32'h807f_ffff, 32'h0000_0001, 32'h8080_0000, 32'h0040_0000,
                    32'h8040_0000, 32'h0080_0000, 32'h80c0_0000, 32'h0000_0100, 32'h8100_0000, 32'h0001_0000,
                    32'h0000_0001, 32'h007f_ffff, 32'h0040_0000, 32'h0080_0001, 32'h0080_0000, 32'h00ff_ffff,
                    32'h8080_0001, 32'h8000_0001, 32'h0000_0000, 32'h0080_0000, 32'h8000_0000, 32'h0000_0005,
                    32'h80ff_ffff, 32'h8000_7fff, 32'h0100_0000, 32'h0180_0001};
      for (int k = 0; k < 3 * edge_pair.size() / 2; k++)
        add_both(extent_box(k % 3, edge_pair[2 * (k / 3)], edge_pair[2 * (k / 3) + 1]));
    endfunction

    // Boxes from the origin with few significant bits, so that many areas are exact on the
    // bfloat16 grid, and 1 by 1 by 2^-d in every order
    function void product_sums();
      box_t b;
      int base;
      for (int k = 0; k < 153; k++) begin
        b = '0;
        if (k < 90) begin
          base = random_range(-40, 40);
          for (int axis = 0; axis < 3; axis++)
            b[32*(axis+3) +: 32] = few_bits(base + random_range(-12, 12), random_range(1, 4));
        end else begin
          b = {{3{32'h3f80_0000}}, 96'd0};
          b[32*((k - 90) % 3 + 3) +: 32] = power_of_two(-(k - 90) / 3);
        end
        add_both(b);
      end
    endfunction

    // X and a staying leaf one bit apart in every field. Each place up to bit 28 is taken with
    // X's bit set and then clear, and the last cases pair zeros of both signs.
    function void feed_unions();
      box_t b;
      box_t s;
      logic [31:0] low;
      logic [31:0] high;
      int scale;
      int position;
      for (int k = 0; k < 66; k++) begin
        for (int axis = 0; axis < 3; axis++) begin
          scale = random_range(100, 140);
          case ((k + axis) % 3)
            0: begin
              low = {1'b0, 8'(scale), 23'($urandom)};
              high = {1'b0, 8'(scale + random_range(1, 3)), 23'($urandom)};
            end
            1: begin
              low = {1'b1, 8'(scale + random_range(1, 3)), 23'($urandom)};
              high = {1'b1, 8'(scale), 23'($urandom)};
            end
            default: begin
              low = {1'b1, 8'(scale), 23'($urandom)};
              high = {1'b0, 8'(scale), 23'($urandom)};
            end
          endcase
          b[32*axis +: 32] = low;
          b[32*(axis+3) +: 32] = high;
        end
        s = b;
        for (int field = 0; field < 6; field++) begin
          position = (k + 5 * field) % 29;
          b[32*field + position] = k < 29;
          s[32*field + position] = ~b[32*field + position];
        end
        if (k >= 58) begin
          b = {{3{32'h3f80_0000}}, 96'd0};
          s = b;
          for (int field = 0; field < 6; field++) begin
            if ((k + field) % 2) begin
              b[32*field +: 32] = (field < 3) ? 32'h8000_0000 : 32'h0000_0000;
              s[32*field +: 32] = (field < 3) ? 32'h0000_0000 : 32'h8000_0000;
            end
          end
        end
        for (int c = 0; c < 2; c++)
          void'(add_winner(c, (k / 2 + c) % 2, b, s));
      end
    endfunction

    // Both candidates qualify: X runs from 0 to u, G0 from -b to u - b and G1 from c - u to c
    // on x, so the candidates are b + u and c wide, with b from c - u - 8 to c - u + 8 units
    function void savings();
      unit_t u;
      logic [31:0] h;
      int q;
      int wide;
      int step;
      int left;
      for (int k = 0; k < 120; k++) begin
        q = random_range(-30, 30);
        wide = random_range(1 << 10, (1 << 11) - 1);
        step = 1 << random_range(0, 6);
        left = wide - step + random_range(-8, 8);
        if (k % 4 == 0)
          left = wide - step;
        h = power_of_two(q + 10 + random_range(-6, 8));
        u.y_left = 1'($urandom);
        u.x_box = {h, h, f32_from_int(step, q), 32'd0, 32'd0, 32'd0};
        u.g0_box = {h, h, f32_from_int(step - left, q), 32'd0, 32'd0, f32_from_int(-left, q)};
        u.g1_box = {h, h, f32_from_int(wide, q), 32'd0, 32'd0, f32_from_int(wide - step, q)};
        void'(add(u, -1));
      end
    endfunction

    // An infinite old area gives both candidates an infinite saving, so they tie whichever is
    // smaller. X runs from 2^97 to 2^98 on z, G0 from 0 to 2^97 and G1 from 2^99 to 2^100, or
    // the same mirrored, and Y's union is 2^100 long, with x and y from 0 to 2^26.
    function void infinite_old();
      unit_t u;
      logic [31:0] h;
      int q;
      for (int k = 0; k < 8; k++) begin
        q = 2 * (k % 4);
        h = power_of_two(26 + q);
        u.y_left = k / 4;
        if (k % 2) begin
          u.x_box = {negated(power_of_two(97 - q)), h, h, negated(power_of_two(98 - q)), 32'd0, 32'd0};
          u.g0_box = {negated(power_of_two(99 - q)), h, h, negated(power_of_two(100 - q)), 32'd0, 32'd0};
          u.g1_box = {32'd0, h, h, negated(power_of_two(97 - q)), 32'd0, 32'd0};
        end else begin
          u.x_box = {power_of_two(98 - q), h, h, power_of_two(97 - q), 32'd0, 32'd0};
          u.g0_box = {power_of_two(97 - q), h, h, 32'd0, 32'd0, 32'd0};
          u.g1_box = {power_of_two(100 - q), h, h, power_of_two(99 - q), 32'd0, 32'd0};
        end
        if (!choice(u).tie || !add(u, u.y_left ? 2 : 0))
          missed++;
      end
    endfunction

  endclass

endpackage
