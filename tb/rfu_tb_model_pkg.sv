// Reference model of the arithmetic and treelet refit
package rfu_tb_model_pkg;

  typedef logic [191:0] box_t;

  // Exact intermediate values
  typedef logic [319:0] wide_t;

  typedef struct packed {
    logic [9:0] index;
    logic [191:0] box;
    logic [9:0] parent;
    logic [9:0] child0;
    logic [9:0] child1;
    logic [15:0] area;
  } record_t;

  // F11 value m * 2^(e - 10)
  typedef struct {
    bit zero;
    bit inf;
    int e;
    int m;
  } f11_t;

  typedef struct {
    bit inf;
    wide_t value;
  } saving_t;

  typedef struct {
    int rotation;
    box_t box;
    logic [15:0] area;
    bit tie;
  } choice_t;

  localparam logic [31:0] F32_QNAN = 32'h7fc0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7fc0;
  localparam logic [15:0] BF16_INF = 16'h7f80;

  // FP32 fields

  function automatic bit f32_is_nan(logic [31:0] v);
    return v[30:23] == 8'hff && v[22:0] != 0;
  endfunction

  function automatic bit f32_is_inf(logic [31:0] v);
    return v[30:23] == 8'hff && v[22:0] == 0;
  endfunction

  // Both zeros map to one key, so -0 and +0 compare equal.
  function automatic logic [31:0] f32_key(logic [31:0] v);
    if (v[30:0] == 0)
      return 32'h8000_0000;
    if (v[31])
      return ~v;
    return v | 32'h8000_0000;
  endfunction

  function automatic bit f32_less(logic [31:0] a, logic [31:0] b);
    return f32_key(a) < f32_key(b);
  endfunction

  // Magnitude times 2^149
  function automatic wide_t f32_magnitude(logic [31:0] v);
    wide_t w;
    if (v[30:23] == 0)
      w = wide_t'(v[22:0]);
    else
      w = wide_t'({1'b1, v[22:0]}) << (int'(v[30:23]) - 1);
    return w;
  endfunction

  // FP32 value of v * 2^e2
  function automatic logic [31:0] f32_from_int(int v, int e2);
    logic [31:0] magnitude;
    logic sign;
    int top;
    if (v == 0)
      return 32'h0;
    sign = v < 0;
    magnitude = sign ? -v : v;
    top = 31;
    while (!magnitude[top])
      top--;
    magnitude = magnitude << (23 - top);
    return {sign, 8'(top + e2 + 127), magnitude[22:0]};
  endfunction

  // FP32 value in grid units
  function automatic int f32_to_grid(logic [31:0] v, int e2);
    int shift;
    longint unsigned m;
    if (v[30:0] == 0)
      return 0;
    m = {1'b1, v[22:0]};
    shift = int'(v[30:23]) - 150 - e2;
    if (shift >= 0)
      return int'(m << shift);
    return int'(m >> (-shift));
  endfunction

  function automatic int wide_msb(wide_t w);
    for (int chunk = 9; chunk >= 0; chunk--) begin
      if (w[32*chunk +: 32] != 0) begin
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
          if (w[32*chunk + bit_index])
            return 32*chunk + bit_index;
        end
      end
    end
    return -1;
  endfunction

  // Union

  function automatic box_t box_union(box_t a, box_t b);
    box_t result;
    logic [31:0] fa;
    logic [31:0] fb;
    for (int i = 0; i < 6; i++) begin
      fa = a[32*i +: 32];
      fb = b[32*i +: 32];
      if (f32_is_nan(fa) || f32_is_nan(fb))
        result[32*i +: 32] = F32_QNAN;
      else if (i < 3)
        result[32*i +: 32] = f32_less(fb, fa) ? fb : fa;
      else
        result[32*i +: 32] = f32_less(fa, fb) ? fb : fa;
    end
    return result;
  endfunction

  // F11 arithmetic

  function automatic f11_t f11_zero();
    f11_t r;
    r.zero = 1;
    r.inf = 0;
    r.e = 0;
    r.m = 0;
    return r;
  endfunction

  function automatic f11_t f11_inf();
    f11_t r;
    r.zero = 0;
    r.inf = 1;
    r.e = 128;
    r.m = 1024;
    return r;
  endfunction

  // Round up to F11
  function automatic f11_t ru11(wide_t mant, int exp2);
    f11_t r;
    int top;
    int shift;
    wide_t kept;
    wide_t lost;
    if (mant == 0)
      return f11_zero();
    r.zero = 0;
    r.inf = 0;
    top = wide_msb(mant);
    r.e = exp2 + top;
    if (top > 10) begin
      shift = top - 10;
      kept = mant >> shift;
      lost = mant & ((wide_t'(1) << shift) - 1);
      r.m = int'(kept[11:0]);
      if (lost != 0)
        r.m++;
      if (r.m == 2048) begin
        r.m = 1024;
        r.e++;
      end
    end else begin
      r.m = int'(mant[10:0]) << (10 - top);
    end
    if (r.e > 127)
      return f11_inf();
    if (r.e < -126) begin
      r.e = -126;
      r.m = 1024;
    end
    return r;
  endfunction

  function automatic f11_t f11_extent(logic [31:0] low, logic [31:0] high);
    wide_t difference;
    if (f32_key(low) == f32_key(high))
      return f11_zero();
    if (f32_is_inf(low) || f32_is_inf(high))
      return f11_inf();
    if (!high[31] && !low[31])
      difference = f32_magnitude(high) - f32_magnitude(low);
    else if (!high[31] && low[31])
      difference = f32_magnitude(high) + f32_magnitude(low);
    else
      difference = f32_magnitude(low) - f32_magnitude(high);
    return ru11(difference, -149);
  endfunction

  function automatic f11_t f11_mul(f11_t a, f11_t b);
    if (a.zero || b.zero)
      return f11_zero();
    if (a.inf || b.inf)
      return f11_inf();
    return ru11(wide_t'(a.m * b.m), a.e + b.e - 20);
  endfunction

  function automatic f11_t f11_add(f11_t a, f11_t b);
    int low;
    wide_t sum;
    if (a.inf || b.inf)
      return f11_inf();
    if (a.zero)
      return b;
    if (b.zero)
      return a;
    low = (a.e < b.e) ? a.e : b.e;
    sum = (wide_t'(a.m) << (a.e - low)) + (wide_t'(b.m) << (b.e - low));
    return ru11(sum, low - 10);
  endfunction

  // Area

  function automatic logic [15:0] box_area(box_t b);
    f11_t extent[3];
    f11_t p_xy;
    f11_t p_yz;
    f11_t p_zx;
    f11_t s1;
    f11_t s2;
    int e;
    int m8;
    for (int i = 0; i < 6; i++) begin
      if (f32_is_nan(b[32*i +: 32]))
        return BF16_QNAN;
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (f32_less(b[32*(axis+3) +: 32], b[32*axis +: 32]))
        return 16'h0000;
    end
    for (int axis = 0; axis < 3; axis++)
      extent[axis] = f11_extent(b[32*axis +: 32], b[32*(axis+3) +: 32]);
    p_xy = f11_mul(extent[0], extent[1]);
    p_yz = f11_mul(extent[1], extent[2]);
    p_zx = f11_mul(extent[2], extent[0]);
    s1 = f11_add(p_xy, p_yz);
    s2 = f11_add(s1, p_zx);
    if (s2.zero)
      return 16'h0000;
    if (s2.inf)
      return BF16_INF;
    e = s2.e + 1;
    m8 = s2.m >> 3;
    if ((s2.m & 7) != 0)
      m8++;
    if (m8 == 256) begin
      m8 = 128;
      e++;
    end
    if (e > 127)
      return BF16_INF;
    return {1'b0, 8'(e + 127), 7'(m8)};
  endfunction

  // Area compare and saving

  function automatic bit bf16_is_nan(logic [15:0] a);
    return a[14:7] == 8'hff && a[6:0] != 0;
  endfunction

  function automatic bit area_below(logic [15:0] a, logic [15:0] b);
    if (bf16_is_nan(a) || bf16_is_nan(b))
      return 0;
    return a < b;
  endfunction

  // bfloat16 magnitude times 2^133
  function automatic wide_t bf16_magnitude(logic [15:0] a);
    if (a[14:7] == 0)
      return wide_t'(a[6:0]);
    return wide_t'({1'b1, a[6:0]}) << (int'(a[14:7]) - 1);
  endfunction

  function automatic saving_t area_saving(logic [15:0] old_area, logic [15:0] new_area);
    saving_t s;
    int top;
    s.inf = old_area[14:0] == BF16_INF[14:0];
    s.value = 0;
    if (s.inf)
      return s;
    s.value = bf16_magnitude(old_area) - bf16_magnitude(new_area);
    top = wide_msb(s.value);
    if (top > 15)
      s.value = s.value & ~((wide_t'(1) << (top - 15)) - 1);
    return s;
  endfunction

  function automatic bit saving_greater(saving_t a, saving_t b);
    if (a.inf != b.inf)
      return a.inf;
    if (a.inf)
      return 0;
    return a.value > b.value;
  endfunction

  function automatic bit saving_equal(saving_t a, saving_t b);
    return a.inf == b.inf && (a.inf || a.value == b.value);
  endfunction

  // Rotation choice
  function automatic choice_t choose_rotation(bit enable,
                                              box_t l_box, box_t r_box,
                                              logic [15:0] l_area, logic [15:0] r_area,
                                              bit l_internal, box_t ll_box, box_t lr_box,
                                              bit r_internal, box_t rl_box, box_t rr_box);
    choice_t best;
    saving_t best_saving;
    saving_t gain;
    box_t candidate;
    logic [15:0] candidate_area;
    logic [15:0] old_area;
    best.rotation = -1;
    best.box = '0;
    best.area = '0;
    best.tie = 0;
    best_saving.inf = 0;
    best_saving.value = 0;
    if (!enable)
      return best;
    for (int rotation = 0; rotation < 4; rotation++) begin
      if (rotation < 2 && !r_internal)
        continue;
      if (rotation >= 2 && !l_internal)
        continue;
      case (rotation)
        0: candidate = box_union(l_box, rr_box);
        1: candidate = box_union(l_box, rl_box);
        2: candidate = box_union(r_box, lr_box);
        default: candidate = box_union(r_box, ll_box);
      endcase
      old_area = (rotation < 2) ? r_area : l_area;
      candidate_area = box_area(candidate);
      if (!area_below(candidate_area, old_area))
        continue;
      gain = area_saving(old_area, candidate_area);
      if (best.rotation < 0 || saving_greater(gain, best_saving)) begin
        best.rotation = rotation;
        best.box = candidate;
        best.area = candidate_area;
        best.tie = 0;
        best_saving = gain;
      end else if (saving_equal(gain, best_saving)) begin
        best.tie = 1;
      end
    end
    return best;
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("idx %0d box %h parent %0d c0 %0d c1 %0d area %h",
                     r.index, r.box, r.parent, r.child0, r.child1, r.area);
  endfunction

  // Treelet

  class treelet_c;
    string name;
    int number = 0;
    bit rotate_enable = 1;
    bit expect_abort = 0;
    bit check_content = 1;
    bit latency_check = 0;

    // Input
    bit present[1024];
    record_t input_record[1024];
    int node_count = 0;
    record_t send[$];
    int gap[$];

    // Model
    record_t node[1024];
    bit landed[1024];
    int rotation_of[1024];
    bit tie_of[1024];
    int footprint[1024][9];
    record_t history[1024][$];
    bit complete = 0;
    int evaluations = 0;
    int rotations = 0;
    int rotation_count[4] = '{0, 0, 0, 0};
    int ties = 0;

    // Expected error flags
    bit expect_dup = 0;
    bit expect_over = 0;
    bit expect_start = 0;
    int expect_index = -1;

    // Observed
    bit started = 0;
    bit ended = 0;
    bit aborted = 0;
    bit lost = 0;
    bit abort_requested = 0;
    longint start_cycle = 0;
    longint end_cycle = 0;
    longint first_in_cycle = -1;
    longint last_out_cycle = -1;
    int accepted = 0;
    int records_out = 0;
    int illegitimate = 0;
    int seen[1024];
    record_t last[1024];
    longint accept_cycle[1024];
    longint first_out_cycle[1024];

    function new(string name_in = "");
      name = name_in;
      for (int i = 0; i < 1024; i++) begin
        present[i] = 0;
        rotation_of[i] = -2;
        seen[i] = 0;
        accept_cycle[i] = -1;
        first_out_cycle[i] = -1;
      end
      node_count = 0;
    endfunction

    function void add_leaf(int index, int parent, box_t box);
      record_t r;
      r.index = 10'(index);
      r.box = box;
      r.parent = 10'(parent);
      r.child0 = 0;
      r.child1 = 0;
      r.area = 0;
      if (!present[index])
        node_count++;
      present[index] = 1;
      input_record[index] = r;
    endfunction

    function void add_internal(int index, int parent, int child0, int child1);
      record_t r;
      r.index = 10'(index);
      r.box = 0;
      r.parent = 10'(parent);
      r.child0 = 10'(child0);
      r.child1 = 10'(child1);
      r.area = 0;
      if (!present[index])
        node_count++;
      present[index] = 1;
      input_record[index] = r;
    endfunction

    function bit is_leaf_input(int index);
      return input_record[index].child0 == 0 && input_record[index].child1 == 0;
    endfunction

    // Record as offered
    function record_t offered(int index);
      record_t r;
      r = input_record[index];
      r.area = 16'($urandom);
      if (!is_leaf_input(index))
        r.box = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      return r;
    endfunction

    function void queue_record(int index, int gap_cycles = 0);
      send.push_back(offered(index));
      gap.push_back(gap_cycles);
    endfunction

    function void queue_order(int order[$], int gap_percent = 0, int gap_max = 0);
      foreach (order[k]) begin
        int g;
        g = 0;
        if (gap_percent > 0 && ($urandom % 100) < gap_percent)
          g = 1 + ($urandom % gap_max);
        queue_record(order[k], g);
      end
    endfunction

    // Node state updates

    function void push_state(int index);
      history[index].push_back(node[index]);
    endfunction

    function bit internal_now(int index);
      return node[index].child0 != 0 || node[index].child1 != 0;
    endfunction

    function choice_t choose(int n);
      int l;
      int r;
      l = node[n].child0;
      r = node[n].child1;
      return choose_rotation(rotate_enable,
                             node[l].box, node[r].box, node[l].area, node[r].area,
                             internal_now(l), node[node[l].child0].box, node[node[l].child1].box,
                             internal_now(r), node[node[r].child0].box, node[node[r].child1].box);
    endfunction

    function void apply(int n, choice_t c);
      int l;
      int r;
      int g;
      box_t own;
      l = node[n].child0;
      r = node[n].child1;
      footprint[n][0] = l;
      footprint[n][1] = r;
      footprint[n][2] = internal_now(l) ? int'(node[l].child0) : -1;
      footprint[n][3] = internal_now(l) ? int'(node[l].child1) : -1;
      footprint[n][4] = internal_now(r) ? int'(node[r].child0) : -1;
      footprint[n][5] = internal_now(r) ? int'(node[r].child1) : -1;
      footprint[n][6] = -1;
      footprint[n][7] = -1;
      footprint[n][8] = -1;
      own = box_union(node[l].box, node[r].box);
      node[n].box = own;
      node[n].area = box_area(own);
      rotation_of[n] = c.rotation;
      tie_of[n] = c.tie;
      evaluations++;
      case (c.rotation)
        0: begin
          g = node[r].child0;
          node[n].child0 = 10'(g);
          node[r].child0 = 10'(l);
          node[r].box = c.box;
          node[r].area = c.area;
          node[l].parent = 10'(r);
          node[g].parent = 10'(n);
          footprint[n][6] = r;
        end
        1: begin
          g = node[r].child1;
          node[n].child0 = 10'(g);
          node[r].child1 = 10'(l);
          node[r].box = c.box;
          node[r].area = c.area;
          node[l].parent = 10'(r);
          node[g].parent = 10'(n);
          footprint[n][6] = r;
        end
        2: begin
          g = node[l].child0;
          node[n].child1 = 10'(g);
          node[l].child0 = 10'(r);
          node[l].box = c.box;
          node[l].area = c.area;
          node[r].parent = 10'(l);
          node[g].parent = 10'(n);
          footprint[n][6] = l;
        end
        3: begin
          g = node[l].child1;
          node[n].child1 = 10'(g);
          node[l].child1 = 10'(r);
          node[l].box = c.box;
          node[l].area = c.area;
          node[r].parent = 10'(l);
          node[g].parent = 10'(n);
          footprint[n][6] = l;
        end
        default: g = -1;
      endcase
      push_state(n);
      if (c.rotation >= 0) begin
        footprint[n][7] = (c.rotation < 2) ? l : r;
        footprint[n][8] = g;
        rotations++;
        rotation_count[c.rotation]++;
        if (c.tie)
          ties++;
        push_state(l);
        push_state(r);
        push_state(g);
      end
    endfunction

    function void load_leaf_state(int index);
      node[index] = input_record[index];
      node[index].area = box_area(input_record[index].box);
      landed[index] = 1;
      push_state(index);
    endfunction

    // Refit, bottom-up
    function void evaluate();
      bit visited[1024];
      bit emitted[1024];
      int stack[$];
      int order[$];
      int n;
      int c0;
      int c1;
      evaluations = 0;
      rotations = 0;
      ties = 0;
      for (int k = 0; k < 4; k++)
        rotation_count[k] = 0;
      for (int i = 0; i < 1024; i++) begin
        history[i].delete();
        landed[i] = 0;
        rotation_of[i] = -2;
        tie_of[i] = 0;
        visited[i] = 0;
        emitted[i] = 0;
        node[i] = '0;
        if (present[i]) begin
          node[i] = input_record[i];
          if (is_leaf_input(i))
            load_leaf_state(i);
        end
      end
      for (int s = -1; s < 1024; s++) begin
        int start;
        start = (s < 0) ? 0 : s;
        if (!present[start] || visited[start])
          continue;
        stack.push_back(start);
        while (stack.size() > 0) begin
          n = stack[$];
          if (!visited[n]) begin
            visited[n] = 1;
            c0 = input_record[n].child0;
            c1 = input_record[n].child1;
            if (c1 != 0 && present[c1] && !visited[c1])
              stack.push_back(c1);
            if (c0 != 0 && present[c0] && !visited[c0])
              stack.push_back(c0);
          end else begin
            void'(stack.pop_back());
            if (!emitted[n]) begin
              emitted[n] = 1;
              order.push_back(n);
            end
          end
        end
      end
      foreach (order[k]) begin
        n = order[k];
        if (is_leaf_input(n))
          continue;
        c0 = input_record[n].child0;
        c1 = input_record[n].child1;
        if (c0 == 0 || c1 == 0 || !landed[c0] || !landed[c1])
          continue;
        apply(n, choose(n));
        landed[n] = 1;
      end
      complete = present[0] && landed[0];
    endfunction

    function bit legitimate(record_t r);
      int index;
      index = r.index;
      foreach (history[index][k]) begin
        if (history[index][k] == r)
          return 1;
      end
      return 0;
    endfunction

    // Nodes with an internal child
    function int upper_nodes();
      int count;
      count = 0;
      for (int i = 0; i < 1024; i++) begin
        if (present[i] && !is_leaf_input(i)) begin
          if (!is_leaf_input(input_record[i].child0) || !is_leaf_input(input_record[i].child1))
            count++;
        end
      end
      return count;
    endfunction

    function int upper_nodes_rotated();
      int count;
      count = 0;
      for (int i = 0; i < 1024; i++) begin
        if (present[i] && !is_leaf_input(i) && rotation_of[i] >= 0)
          count++;
      end
      return count;
    endfunction

  endclass

endpackage
