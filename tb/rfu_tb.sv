`timescale 1ns / 1ps

// Top-level testbench of the refit and rotation unit
module rfu_tb;

  import rfu_tb_model_pkg::*;
  import rfu_tb_tree_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5246_5501;
  localparam int ADDR_ID = 0;
  localparam int ADDR_CONFIG = 1;
  localparam int ADDR_CONTROL = 2;
  localparam int ADDR_STATUS = 3;
  localparam int ADDR_CYCLES = 4;
  localparam int ADDR_ROTATIONS = 5;
  localparam int CONTEXTS_SEED = 44;

  // Run settings
  string test_name;
  string also_name;
  int seed;
  real period_ns;
  real ring_period_ns = 10.0;
  real ring_offset_ns;
  bit clocks_on = 0;

  // Clocks
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_offset_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Ports
  logic rst_n = 1;
  logic tl_start = 0;
  wire tl_busy;
  wire tl_done;
  logic in_valid = 0;
  wire in_ready;
  logic [9:0] in_index = 0;
  logic [191:0] in_box = 0;
  logic [9:0] in_parent = 0;
  logic [9:0] in_child0 = 0;
  logic [9:0] in_child1 = 0;
  logic [15:0] in_area = 0;
  wire out_valid;
  logic out_ready = 1;
  wire [9:0] out_index;
  wire [191:0] out_box;
  wire [9:0] out_parent;
  wire [9:0] out_child0;
  wire [9:0] out_child1;
  wire [15:0] out_area;
  logic ring_rst_n = 1;
  logic [3:0] ring_station = 4'd5;
  logic ring_in_valid = 0;
  logic ring_in_write = 0;
  logic [3:0] ring_in_station = 0;
  logic [3:0] ring_in_address = 0;
  logic [31:0] ring_in_data = 0;
  logic [1:0] ring_in_response = 0;
  wire ring_out_valid;
  wire ring_out_write;
  wire [3:0] ring_out_station;
  wire [3:0] ring_out_address;
  wire [31:0] ring_out_data;
  wire [1:0] ring_out_response;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  rfu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tl_start         (tl_start),
    .tl_busy          (tl_busy),
    .tl_done          (tl_done),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_index         (in_index),
    .in_box           (in_box),
    .in_parent        (in_parent),
    .in_child0        (in_child0),
    .in_child1        (in_child1),
    .in_area          (in_area),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_index        (out_index),
    .out_box          (out_box),
    .out_parent       (out_parent),
    .out_child0       (out_child0),
    .out_child1       (out_child1),
    .out_area         (out_area),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_station     (ring_station),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_station  (ring_in_station),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_response (ring_in_response),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_station (ring_out_station),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .ring_out_response(ring_out_response),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Failures

  int failures = 0;
  longint cycle = 0;

  // Armed at the first reset
  bit checking = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL [cycle %0d, %0.2f ns] %s", cycle, $realtime, message);
  endfunction

  task automatic end_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", failures, test_name);
    end
    $finish;
  endtask

  // Failure limit
  always @(posedge clk) begin
    if (failures >= 100)
      end_run();
  end

  // Main-domain tracking

  treelet_c active;
  treelet_c prepared;
  treelet_c draining;
  int treelet_count = 0;
  bit busy_expected = 0;
  bit last_busy = 0;
  bit last_done = 0;
  bit stalled = 0;
  record_t stalled_record;
  bit shown_idle = 0;
  // Record still on out_valid when an aborted treelet ended
  treelet_c left_by;
  record_t left_record;
  int reset_edges = 0;
  longint last_activity = 0;

  // Edges since rst_n rose, and the first edge at which the unit takes a transfer. In test mode
  // the pins drive the resets without the synchronizers.
  int release_edges = 0;
  int main_reset_end = 3;
  int ring_reset_end = 3;
  bit [31:0] start_edges = 0;
  event treelet_end;
  realtime done_rise_time = 0;

  always @(posedge tl_done)
    done_rise_time = $realtime;

  // Handle tests go through a function, because Verilator misevaluates them when they are
  // mixed with logic operands in one expression.
  function automatic bit open(treelet_c t);
    return t != null;
  endfunction

  function automatic record_t port_in_record();
    record_t r;
    r.index = in_index;
    r.box = in_box;
    r.parent = in_parent;
    r.child0 = in_child0;
    r.child1 = in_child1;
    r.area = in_area;
    return r;
  endfunction

  function automatic record_t port_out_record();
    record_t r;
    r.index = out_index;
    r.box = out_box;
    r.parent = out_parent;
    r.child0 = out_child0;
    r.child1 = out_child1;
    r.area = out_area;
    return r;
  endfunction

  function automatic int slice(int index);
    return index % 4;
  endfunction

  function automatic void accept_record(treelet_c t, record_t r);
    if (t.accepted >= t.send.size())
      fail($sformatf("treelet %0d: more records accepted than offered", t.number));
    else if (t.send[t.accepted] != r)
      fail($sformatf("treelet %0d: accepted record differs from the one offered (%s)", t.number, record_text(r)));
    if (t.accept_cycle[r.index] < 0)
      t.accept_cycle[r.index] = cycle;
    if (t.first_in_cycle < 0)
      t.first_in_cycle = cycle;
    t.accepted++;
    last_activity = cycle;
  endfunction

  function automatic void receive_record(treelet_c t, record_t r);
    int index;
    index = r.index;
    t.records_out++;
    t.last_out_cycle = cycle;
    last_activity = cycle;
    if (!t.present[index]) begin
      fail($sformatf("treelet %0d: output record for index %0d, which is not in the treelet", t.number, index));
      return;
    end
    // Five reported per treelet, the rest counted at its end
    if (t.check_content && !t.legitimate(r)) begin
      t.illegitimate++;
      if (t.illegitimate <= 5) begin
        fail($sformatf("treelet %0d: output record is no legitimate state of node %0d: %s", t.number, index, record_text(r)));
        if (t.history[index].size() > 0)
          $display("    newest model state: %s", record_text(t.history[index][$]));
        else
          $display("    the model has no state for this node yet");
      end
    end
    t.seen[index]++;
    t.last[index] = r;
    if (t.first_out_cycle[index] < 0)
      t.first_out_cycle[index] = cycle;
  endfunction

  // Latency bounds
  int latency_checked = 0;
  int latency_split = 0;

  // Nodes covered by the bounds in Interface specification, section Timing. We cannot see
  // when a child's LINK and SETPARENT writes end, so a node whose last child to land rotated
  // is skipped. The slow feed keeps the other child quiet for 60 cycles, so its writes are done.
  function automatic bit conflict_free(treelet_c t, int n);
    int l;
    int r;
    int g[$];
    int last_child;
    if (t.rotation_of[n] == -2)
      return 0;
    l = t.footprint[n][0];
    r = t.footprint[n][1];
    for (int k = 2; k < 6; k++)
      if (t.footprint[n][k] >= 0)
        g.push_back(slice(t.footprint[n][k]));

    // No bank conflicts
    if (slice(n) == slice(l) || slice(n) == slice(r) || slice(l) == slice(r))
      return 0;
    foreach (g[a])
      foreach (g[b])
        if (a != b && g[a] == g[b])
          return 0;

    // Grandchild in N's slice
    foreach (g[a])
      if (g[a] == slice(n))
        return 0;

    // Child's rotation writes possibly under way
    last_child = (t.first_out_cycle[l] > t.first_out_cycle[r]) ? l : r;
    if (t.rotation_of[last_child] >= 0)
      return 0;
    return 1;
  endfunction

  // Called from the test thread, because inlined into the monitor's always block its local
  // counters read back as 0.
  task automatic latency_bounds(treelet_c t);
    int checked;
    int split_rotations;
    longint worst_internal;
    longint worst_any;
    longint worst_pair;
    longint child_out;
    longint leaf_in;
    longint d;
    int l;
    int r;
    checked = 0;
    split_rotations = 0;
    worst_internal = 0;
    worst_any = 0;
    worst_pair = 0;
    for (int n = 0; n < 1024; n++) begin
      if (!t.present[n] || t.is_leaf_input(n))
        continue;
      l = t.input_record[n].child0;
      r = t.input_record[n].child1;
      child_out = (t.first_out_cycle[l] > t.first_out_cycle[r]) ? t.first_out_cycle[l] : t.first_out_cycle[r];
      if (t.first_out_cycle[n] - child_out > worst_any)
        worst_any = t.first_out_cycle[n] - child_out;
      if (!conflict_free(t, n))
        continue;
      checked++;
      l = t.input_record[n].child0;
      r = t.input_record[n].child1;
      child_out = (t.first_out_cycle[l] > t.first_out_cycle[r]) ? t.first_out_cycle[l] : t.first_out_cycle[r];
      d = t.first_out_cycle[n] - child_out;
      if (d > worst_internal)
        worst_internal = d;
      if (d > 30) begin
        int c;
        c = (t.first_out_cycle[l] > t.first_out_cycle[r]) ? l : r;
        fail($sformatf("treelet %0d: node %0d sent its first record %0d cycles after its last child's record (bound 30)", t.number, n, d));
        $display("    node %0d slice %0d, children %0d/%0d slices %0d/%0d; last child %0d: %s, rotation %0d (Y %0d, X %0d, G %0d in slices %0d, %0d, %0d)",
                 n, slice(n), l, r, slice(l), slice(r), c, t.is_leaf_input(c) ? "leaf" : "internal", t.rotation_of[c],
                 t.footprint[c][6], t.footprint[c][7], t.footprint[c][8],
                 (t.footprint[c][6] >= 0) ? slice(t.footprint[c][6]) : -1, (t.footprint[c][7] >= 0) ? slice(t.footprint[c][7]) : -1,
                 (t.footprint[c][8] >= 0) ? slice(t.footprint[c][8]) : -1);
        $display("    node %0d reads L %0d R %0d LL %0d LR %0d RL %0d RR %0d; rotation %0d", n, t.footprint[n][0], t.footprint[n][1],
                 t.footprint[n][2], t.footprint[n][3], t.footprint[n][4], t.footprint[n][5], t.rotation_of[n]);
      end
      if (t.is_leaf_input(l) && t.is_leaf_input(r)) begin
        leaf_in = (t.accept_cycle[l] > t.accept_cycle[r]) ? t.accept_cycle[l] : t.accept_cycle[r];
        d = t.first_out_cycle[n] - leaf_in;
        if (d > worst_pair)
          worst_pair = d;
        if (d > 40)
          fail($sformatf("treelet %0d: node %0d sent its first record %0d cycles after its later leaf was accepted (bound 40)", t.number, n, d));
      end
      if (t.rotation_of[n] >= 0 && slice(n) != slice(t.footprint[n][6]))
        split_rotations++;
    end
    $display("    latency: %0d conflict-free nodes checked, worst %0d cycles after the last child (30), worst %0d after the later leaf (40), %0d rotations with N and Y' in different slices",
             checked, worst_internal, worst_pair, split_rotations);
    $display("    latency: worst over every internal node, conflicts included: %0d cycles after the last child", worst_any);
    latency_checked += checked;
    latency_split += split_rotations;
  endtask

  // Expected ring status

  typedef struct {
    int epoch;
    int ordinal;
    bit aborted;
    bit dup;
    bit over;
    bit start;
    int index;
    longint cycles;
    bit exempt;
    realtime end_time;
    int number;
    bit cancelled;
    bit shown;
  } end_t;

  end_t ends[$];
  int epoch = 0;
  int epoch_ordinal = 0;
  int epoch_offset[int];
  int confirmed_pos = -1;
  logic [31:0] confirmed_word = 0;
  bit zero_allowed = 1;
  realtime ring_release_time = 0;
  realtime main_fall_time = 0;
  realtime main_rise_time = 0;

  function automatic void push_end(treelet_c t);
    end_t e;
    e.epoch = epoch;
    e.ordinal = ++epoch_ordinal;
    e.aborted = t.aborted;
    e.dup = t.expect_dup;
    e.over = t.expect_over;
    e.start = t.expect_start;
    e.index = t.expect_index;
    e.cycles = t.end_cycle - t.start_cycle;
    e.exempt = 0;
    e.end_time = $realtime;
    e.number = t.number;
    e.cancelled = 0;
    e.shown = 0;
    ends.push_back(e);
  endfunction

  function automatic void new_epoch();
    foreach (ends[k])
      if (k > confirmed_pos)
        ends[k].exempt = 1;
    epoch++;
    epoch_ordinal = 0;
  endfunction

  function automatic bit status_matches(logic [31:0] v, end_t e, int offset);
    if (v[7:0] != 8'(e.ordinal + offset))
      return 0;
    if (v[8] != e.aborted || v[9] != e.dup || v[10] != e.over || v[11] != e.start)
      return 0;
    if ((e.dup || e.over) && v[21:12] != 10'(e.index))
      return 0;
    return 1;
  endfunction

  function automatic string status_text(logic [31:0] v);
    return $sformatf("%h (sequence %0d, aborted %0d, DUP %0d, OVER %0d, START %0d, index %0d)",
                     v, v[7:0], v[8], v[9], v[10], v[11], v[21:12]);
  endfunction

  // The first treelet after a main reset may carry sequence number 0 or 1, and the first
  // match fixes which.
  bit last_read_zero = 0;

  // Sequence offset of a word, 1 for none
  function automatic int status_offset(logic [31:0] v, int pos);
    if (epoch_offset.exists(ends[pos].epoch))
      return status_matches(v, ends[pos], epoch_offset[ends[pos].epoch]) ? epoch_offset[ends[pos].epoch] : 1;
    if (status_matches(v, ends[pos], 0))
      return 0;
    if (status_matches(v, ends[pos], -1))
      return -1;
    return 1;
  endfunction

  function automatic void status_check(logic [31:0] v);
    int offset;
    // The reset value 0 never fixes the sequence base, since a first treelet may carry 0 as well.
    last_read_zero = v == 0;
    if (zero_allowed && v == 0)
      return;
    // The first treelet after a main reset can repeat the word of the last one before it, so a
    // repeated word is taken as stale and only a CYCLES read can move past it.
    if (confirmed_pos >= 0 && v == confirmed_word)
      return;
    for (int pos = ends.size() - 1; pos > confirmed_pos; pos--) begin
      if (ends[pos].cancelled)
        continue;
      offset = status_offset(v, pos);
      if (offset != 1) begin
        epoch_offset[ends[pos].epoch] = offset;
        confirmed_pos = pos;
        confirmed_word = v;
        ends[pos].shown = 1;
        zero_allowed = 0;
        return;
      end
    end
    if (zero_allowed && v == 0)
      return;
    fail($sformatf("STATUS read %s matches no treelet that ended since the last one read", status_text(v)));
    if (ends.size() > 0)
      $display("    newest treelet ended: number %0d, aborted %0d, DUP %0d, OVER %0d, START %0d, index %0d",
               ends[$].number, ends[$].aborted, ends[$].dup, ends[$].over, ends[$].start, ends[$].index);
  endfunction

  function automatic void cycles_check(logic [31:0] v);
    int low;
    if (zero_allowed && v == 0)
      return;
    if (ends.size() == 0 && v == 0)
      return;
    low = (confirmed_pos < 0) ? 0 : confirmed_pos;
    for (int pos = low; pos < ends.size(); pos++) begin
      if (ends[pos].cancelled)
        continue;
      if (ends[pos].aborted)
        return;
      if (longint'(v) >= ends[pos].cycles - 1 && longint'(v) <= ends[pos].cycles + 1) begin
        // Newer treelet behind a repeated word
        if (pos > confirmed_pos && confirmed_pos >= 0 && status_offset(confirmed_word, pos) != 1) begin
          epoch_offset[ends[pos].epoch] = status_offset(confirmed_word, pos);
          confirmed_pos = pos;
        end
        return;
      end
    end
    fail($sformatf("CYCLES read %0d matches no treelet that ended recently (newest %0d cycles)", v,
                   (ends.size() > 0) ? ends[$].cycles : 0));
  endfunction

  function automatic void finish_treelet(treelet_c t, bit aborted);
    int missing;
    int wrong;
    int repeated;
    bit named[1024];
    t.ended = 1;
    t.aborted = aborted;
    t.end_cycle = cycle;
    missing = 0;
    wrong = 0;
    repeated = 0;
    if (t.illegitimate > 5)
      fail($sformatf("treelet %0d: %0d more output records were no legitimate state", t.number, t.illegitimate - 5));
    if (!aborted) begin
      if (t.expect_abort)
        fail($sformatf("treelet %0d: tl_done for a treelet that cannot complete", t.number));
      if (!t.complete)
        fail($sformatf("treelet %0d: tl_done but the model says the root never lands", t.number));
      if (t.accepted != t.send.size())
        fail($sformatf("treelet %0d: tl_done after %0d of %0d records were accepted", t.number, t.accepted, t.send.size()));

      // Nodes that an applied rotation moves, raises or rebuilds
      foreach (named[i])
        named[i] = 0;
      for (int n = 0; n < 1024; n++)
        if (t.present[n] && t.rotation_of[n] >= 0)
          for (int k = 6; k < 9; k++)
            if (t.footprint[n][k] >= 0)
              named[t.footprint[n][k]] = 1;

      for (int i = 0; i < 1024; i++) begin
        if (!t.present[i] || !t.landed[i])
          continue;
        if (t.seen[i] == 0) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("treelet %0d: node %0d never appeared on the output", t.number, i));
        end else if (t.check_content && t.last[i] != t.node[i]) begin
          wrong++;
          if (wrong <= 5) begin
            fail($sformatf("treelet %0d: last record of node %0d is not final", t.number, i));
            $display("    last  %s", record_text(t.last[i]));
            $display("    model %s", record_text(t.node[i]));
          end
        end

        // Written once by its own record, so one record out
        if (!named[i] && t.seen[i] > 1) begin
          repeated++;
          if (repeated <= 5)
            fail($sformatf("treelet %0d: node %0d, which no applied rotation names, went out %0d times (once expected)",
                           t.number, i, t.seen[i]));
        end
      end
    end
    push_end(t);
    $display("TREELET %0d %s: %0d nodes, %0d rotations (%0d/%0d/%0d/%0d, %0d ties), rotations %s, %0d records out, %0d cycles tl_start to end, %0d first in to last out, %s",
             t.number, t.name, t.node_count, t.rotations, t.rotation_count[0], t.rotation_count[1],
             t.rotation_count[2], t.rotation_count[3], t.ties, t.rotate_enable ? "on" : "off",
             t.records_out, t.end_cycle - t.start_cycle, t.last_out_cycle - t.first_in_cycle,
             aborted ? "aborted" : ((missing + wrong == 0) ? "final records match" : "MISMATCH"));
    ->treelet_end;
  endfunction

  // Outputs read 0 from the moment rst_n falls, not only from the next clk edge
  always @(negedge rst_n) begin : reset_fall_monitor
    #(0.05);
    if (checking && !rst_n && (in_ready || out_valid || tl_busy || tl_done))
      fail($sformatf("outputs not cleared as rst_n fell: in_ready %b out_valid %b tl_busy %b tl_done %b",
                     in_ready, out_valid, tl_busy, tl_done));
  end

  // Main-domain monitor

  always @(posedge clk) begin : main_monitor
    record_t r;
    treelet_c owner;
    cycle++;
    if (!checking) begin
      last_busy = 0;
      last_done = 0;
      release_edges = 0;
      start_edges = 0;
    end else if (!rst_n) begin
      if (in_ready)
        fail("in_ready high during reset");
      if (reset_edges > 0 && (out_valid || tl_busy || tl_done))
        fail($sformatf("outputs not cleared in reset: out_valid %b tl_busy %b tl_done %b", out_valid, tl_busy, tl_done));
      reset_edges++;
      if (active != null) begin
        active.lost = 1;
        $display("TREELET %0d %s: lost in main reset after %0d records in, %0d out", active.number, active.name,
                 active.accepted, active.records_out);
        active = null;
      end
      draining = null;
      left_by = null;
      stalled = 0;
      shown_idle = 0;
      busy_expected = 0;
      last_busy = 0;
      last_done = 0;
      release_edges = 0;
      start_edges = 0;
    end else if (release_edges < main_reset_end) begin
      // Reset still held inside the unit
      reset_edges = 0;
      release_edges++;
      if (tl_start)
        start_edges[release_edges] = 1;
      if (in_ready || out_valid || tl_busy || tl_done)
        fail($sformatf("outputs not cleared at rising edge %0d after rst_n rose: in_ready %b out_valid %b tl_busy %b tl_done %b",
                       release_edges, in_ready, out_valid, tl_busy, tl_done));
    end else begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
      if (tl_start && release_edges < 32)
        start_edges[release_edges] = 1;

      if (busy_expected && !tl_busy) begin
        fail("tl_busy did not rise in the cycle after tl_start was accepted");
        if (open(active)) begin
          active.started = 0;
          prepared = active;
          active = null;
        end
      end
      busy_expected = 0;

      // Treelet start
      if (tl_start) begin
        if (!tl_busy) begin
          if (out_valid)
            fail($sformatf("tl_start accepted while out_valid still shows a record: %s", record_text(port_out_record())));
          if (prepared == null) begin
            fail("tl_start accepted while the bench had no treelet prepared");
          end else begin
            if (active != null)
              fail("tl_start accepted while the previous treelet is still open");
            active = prepared;
            prepared = null;
            active.started = 1;
            active.start_cycle = cycle;
            busy_expected = 1;
          end
        end else if (active != null) begin
          active.expect_start = 1;
        end
      end

      // Input port
      if (in_ready && !tl_busy)
        fail("in_ready high while the unit is idle");
      if (in_valid && in_ready) begin
        r = port_in_record();
        if (!open(active) || !tl_busy)
          fail($sformatf("record accepted with no treelet open: %s", record_text(r)));
        else
          accept_record(active, r);
      end

      // Output port
      if (stalled) begin
        if (!out_valid)
          fail("out_valid withdrawn before the record was taken");
        else if (port_out_record() != stalled_record)
          fail($sformatf("output record changed while stalled: %s became %s", record_text(stalled_record),
                         record_text(port_out_record())));
      end
      stalled = 0;
      if (out_valid) begin
        r = port_out_record();
        owner = (active != null) ? active : draining;
        if (owner == null)
          fail($sformatf("out_valid with no treelet open: %s", record_text(r)));
        if (out_ready) begin
          if (open(left_by)) begin
            if (r == left_record) begin
              if (owner != left_by) begin
                fail($sformatf("record left by aborted treelet %0d taken as a record of treelet %0d: %s", left_by.number,
                               open(owner) ? owner.number : 0, record_text(r)));
                owner = left_by;
              end
            end
            left_by = null;
          end
          if (owner != null)
            receive_record(owner, r);
        end else begin
          stalled = 1;
          stalled_record = r;
        end
      end else if (active == null) begin
        draining = null;
      end

      // Treelet end
      if (tl_done && last_done)
        fail("tl_done high for more than one cycle");
      if (tl_done) begin
        if (active == null) begin
          fail("tl_done with no treelet open");
        end else begin
          if (tl_busy)
            fail("tl_busy still high in the tl_done cycle");
          if (out_valid)
            fail("tl_done while a record is still on out_valid");
          finish_treelet(active, 0);
          active = null;
        end
      end else if (last_busy && !tl_busy && open(active)) begin
        if (active.abort_requested) begin
          finish_treelet(active, 1);
          if (out_valid && !out_ready) begin
            left_by = active;
            left_record = port_out_record();
          end
          draining = active;
          active = null;
        end else begin
          fail($sformatf("tl_busy fell without tl_done in treelet %0d", active.number));
          active = null;
        end
      end
      if (tl_busy && !open(active))
        fail($sformatf("tl_busy high with no treelet open (prepared %0d, tl_start %b, tl_done %b)", prepared != null, tl_start, tl_done));

      // Once per stretch, since the record may wait for out_ready a long time
      if (out_valid && !tl_busy && !tl_done) begin
        if (!shown_idle)
          fail($sformatf("tl_busy low while out_valid shows a record: %s", record_text(port_out_record())));
        shown_idle = 1;
      end else begin
        shown_idle = 0;
      end
      last_busy = tl_busy;
      last_done = tl_done;
    end
  end

  // Input driver

  typedef struct {
    record_t r;
    int gap;
  } drive_t;

  drive_t drive_queue[$];
  bit drive_enable = 0;
  bit drive_loaded = 0;
  int drive_gap = 0;

  always @(posedge clk) begin : input_driver
    if (!rst_n) begin
      in_valid <= 0;
      drive_loaded = 0;
    end else begin
      if (in_valid && in_ready) begin
        if (drive_queue.size() > 0)
          void'(drive_queue.pop_front());
        drive_loaded = 0;
      end
      if (in_valid && !in_ready) begin
        in_valid <= 1;
      end else if (drive_enable && drive_queue.size() > 0) begin
        if (!drive_loaded) begin
          drive_gap = drive_queue[0].gap;
          drive_loaded = 1;
        end
        if (drive_gap > 0) begin
          drive_gap--;
          in_valid <= 0;
        end else begin
          in_valid <= 1;
          in_index <= drive_queue[0].r.index;
          in_box <= drive_queue[0].r.box;
          in_parent <= drive_queue[0].r.parent;
          in_child0 <= drive_queue[0].r.child0;
          in_child1 <= drive_queue[0].r.child1;
          in_area <= drive_queue[0].r.area;
        end
      end else begin
        in_valid <= 0;
      end
    end
  end

  // Background processes draw from their own generator, so the treelets of a run depend on
  // the seed alone and not on the unit's timing.
  logic [31:0] background_state = 32'h1234_5678;

  function automatic logic [31:0] background_random();
    background_state ^= background_state << 13;
    background_state ^= background_state >> 17;
    background_state ^= background_state << 5;
    return background_state;
  endfunction

  // Output ready (0 high, 1 random, 2 low)
  int ready_mode = 0;
  int ready_percent = 100;

  always @(posedge clk) begin : output_ready
    case (ready_mode)
      0: out_ready <= 1;
      1: out_ready <= (background_random() % 100) < ready_percent;
      default: out_ready <= 0;
    endcase
  end

  // Register ring

  typedef struct packed {
    logic valid;
    logic write;
    logic [3:0] station;
    logic [3:0] address;
    logic [31:0] data;
    logic [1:0] response;
  } packet_t;

  typedef enum int {KIND_IDLE, KIND_FILL, KIND_TEST, KIND_PROBE, KIND_POLL} kind_t;

  typedef struct {
    packet_t p;
    int tag;
  } request_t;

  request_t ring_requests[$];
  int ring_tag = 0;
  bit ring_answered[int];
  packet_t ring_answer[int];
  bit ring_dropped[int];
  realtime ring_sampled[int];
  bit ring_fill = 1;
  bit ring_poll = 1;
  // Probe packets in the resets run
  bit ring_probe = 0;
  // Edges since ring_rst_n rose
  int ring_release_edges = 0;
  bit probe_sampled[4];
  bit probe_out[4];
  realtime ring_quiet_until = 0;
  bit config_copy = 1;
  // Sample time of the last CONTROL write taken
  realtime control_taken_time = -1000.0;
  longint ring_cycle = 0;
  kind_t kind_driven = KIND_IDLE;
  int tag_driven = -1;
  packet_t previous_packet;
  kind_t previous_kind = KIND_IDLE;
  int previous_tag = -1;
  int previous_edge = 0;
  bit previous_main_reset = 0;
  realtime previous_time = 0;
  bit have_previous = 0;
  int status_reads = 0;
  int cycles_reads = 0;
  int forwarded = 0;
  realtime status_timeout_ns = 1500.0;

  function automatic packet_t ring_out_packet();
    return {ring_out_valid, ring_out_write, ring_out_station, ring_out_address, ring_out_data, ring_out_response};
  endfunction

  function automatic packet_t ring_in_packet();
    return {ring_in_valid, ring_in_write, ring_in_station, ring_in_address, ring_in_data, ring_in_response};
  endfunction

  function automatic string packet_text(packet_t p);
    return $sformatf("{valid %0d write %0d station %0d address %0d data %h response %0d}",
                     p.valid, p.write, p.station, p.address, p.data, p.response);
  endfunction

  // Main domain (0 in reset, 1 running, 2 near a reset edge)
  function automatic int main_state(bit main_reset_sampled, realtime t);
    if (main_reset_sampled)
      return (t - main_fall_time >= 40.0) ? 0 : 2;
    if (t - main_rise_time >= 80.0 && t - ring_release_time >= 30.0 && t - main_fall_time >= 80.0)
      return 1;
    return 2;
  endfunction

  function automatic void register_check(packet_t p, packet_t o, kind_t kind, int state, realtime sampled);
    bit error;
    bit crossing;
    error = o.response == 2;
    case (p.address)
      ADDR_ID: begin
        if (p.write && !error)
          fail($sformatf("write to ID answered without error: %s", packet_text(o)));
        if (!p.write && (error || o.data != ID_VALUE))
          fail($sformatf("ID read answered %s", packet_text(o)));
      end
      ADDR_CONFIG, ADDR_CONTROL: begin
        if (state == 0 && !error)
          fail($sformatf("%s access answered without error while the main domain is in reset: %s",
                         (p.address == ADDR_CONFIG) ? "CONFIG" : "CONTROL", packet_text(o)));
        if (state == 1 && !p.write && error)
          fail($sformatf("%s read answered with an error: %s", (p.address == ADDR_CONFIG) ? "CONFIG" : "CONTROL", packet_text(o)));
        if (state == 1 && p.write && p.address == ADDR_CONFIG && error)
          fail($sformatf("CONFIG write answered with an error while the main domain runs: %s", packet_text(o)));
        // The previous CONTROL write crosses until 6 ring_clk cycles after it was taken
        if (state == 1 && p.write && p.address == ADDR_CONTROL) begin
          crossing = sampled - control_taken_time < 5.5 * ring_period_ns;
          if (error && !crossing)
            fail($sformatf("CONTROL write answered with an error %0.1f ns after the previous one was taken: %s",
                           sampled - control_taken_time, packet_text(o)));
          if (!error && crossing)
            fail($sformatf("CONTROL write taken %0.1f ns after the previous one, while that one was crossing: %s",
                           sampled - control_taken_time, packet_text(o)));
        end
        if (!error) begin
          if (p.write && o.data != p.data)
            fail($sformatf("write answer does not carry the write data: %s", packet_text(o)));
          if (!p.write && p.address == ADDR_CONFIG && o.data[0] != config_copy)
            fail($sformatf("CONFIG read %h, expected rotations bit %0d", o.data, config_copy));
          if (!p.write && p.address == ADDR_CONTROL && o.data != 0)
            fail($sformatf("CONTROL read %h, expected 0", o.data));
          // A ring reset that arrived after the write has already set the copy back to 1.
          if (p.write && p.address == ADDR_CONFIG && ring_rst_n)
            config_copy = p.data[0];
          if (p.write && p.address == ADDR_CONTROL)
            control_taken_time = sampled;
        end
      end
      ADDR_STATUS, ADDR_CYCLES: begin
        if (p.write && !error)
          fail($sformatf("write to a read-only register answered without error: %s", packet_text(o)));
        if (!p.write) begin
          if (state == 0 && !error)
            fail($sformatf("%s read answered without error while the main domain is in reset: %s",
                           (p.address == ADDR_STATUS) ? "STATUS" : "CYCLES", packet_text(o)));
          if (state == 1 && error)
            fail($sformatf("%s read answered with an error: %s", (p.address == ADDR_STATUS) ? "STATUS" : "CYCLES", packet_text(o)));
          if (!error) begin
            if (p.address == ADDR_STATUS) begin
              status_reads++;
              status_check(o.data);
            end else begin
              cycles_reads++;
              cycles_check(o.data);
            end
          end
        end
      end
      ADDR_ROTATIONS: begin
        if (p.write && !error)
          fail($sformatf("write to ROTATIONS answered without error: %s", packet_text(o)));
        if (!p.write && state == 1 && (error || o.data != 0))
          fail($sformatf("ROTATIONS read answered %s", packet_text(o)));
      end
      default: begin
        if (!error)
          fail($sformatf("access to unused address %0d answered without error: %s", p.address, packet_text(o)));
      end
    endcase
  endfunction

  // Previous packet against the output
  function automatic void ring_check(packet_t p, kind_t kind, int tag, int sampled_edge, bit reset_now,
                                     bit main_reset_then, realtime t, packet_t o);
    if (sampled_edge < ring_reset_end) begin
      if (o.valid && sampled_edge == 0)
        fail($sformatf("ring_out_valid high after a ring cycle in reset: %s", packet_text(o)));
      else if (o.valid)
        fail($sformatf("packet sampled at ring_clk edge %0d after ring_rst_n rose came out: in %s out %s",
                       sampled_edge, packet_text(p), packet_text(o)));
      if (kind == KIND_TEST)
        ring_dropped[tag] = 1;
      return;
    end
    if (!reset_now && !o.valid) begin
      if (kind == KIND_TEST)
        ring_dropped[tag] = 1;
      return;
    end
    if (!p.valid) begin
      if (o.valid)
        fail($sformatf("ring_out_valid high with no packet in: %s", packet_text(o)));
      return;
    end
    if (p.response != 0 || p.station != ring_station) begin
      if (o != p)
        fail($sformatf("ring packet not forwarded unchanged: in %s out %s", packet_text(p), packet_text(o)));
      forwarded++;
      return;
    end
    if (!o.valid || o.write != p.write || o.station != p.station || o.address != p.address ||
        !(o.response == 1 || o.response == 2)) begin
      fail($sformatf("request not answered in place: in %s out %s", packet_text(p), packet_text(o)));
    end else begin
      register_check(p, o, kind, main_state(main_reset_then, t), t);
    end
    if (kind == KIND_TEST) begin
      ring_answered[tag] = 1;
      ring_answer[tag] = o;
    end
  endfunction

  function automatic packet_t request_packet(bit write, int address, logic [31:0] data);
    packet_t p;
    p.valid = 1;
    p.write = write;
    p.station = ring_station;
    p.address = 4'(address);
    p.data = data;
    p.response = 0;
    return p;
  endfunction

  function automatic packet_t filler_packet();
    packet_t p;
    int pick;
    p = {1'b0, 1'(background_random()), 4'(background_random()), 4'(background_random()), 32'(background_random()), 2'(background_random())};
    pick = background_random() % 100;
    if (pick < 35) begin
      p.valid = 0;
    end else if (pick < 65) begin
      p.valid = 1;
      p.response = 2'(background_random() % 3);
      while (p.station == ring_station)
        p.station = 4'(background_random());
    end else if (pick < 80) begin
      p.valid = 1;
      p.station = ring_station;
      p.response = 2'(1 + background_random() % 2);
    end else if (pick < 90) begin
      p = request_packet(1'(background_random()), 6 + background_random() % 10, background_random());
    end else if (pick < 95) begin
      p = request_packet(1, ((background_random() % 4) == 0) ? ADDR_ID : (ADDR_STATUS + background_random() % 3), background_random());
    end else begin
      p = request_packet(0, (background_random() % 2) ? ADDR_ID : ADDR_ROTATIONS, background_random());
    end
    return p;
  endfunction

  always @(posedge ring_clk) begin : ring_side
    packet_t next;
    kind_t next_kind;
    int next_tag;
    ring_cycle++;
    if (have_previous && checking) begin
      ring_check(previous_packet, previous_kind, previous_tag, previous_edge, ring_rst_n,
                 previous_main_reset, previous_time, ring_out_packet());
      if (previous_kind == KIND_PROBE && previous_edge >= 1 && previous_edge <= 3) begin
        probe_sampled[previous_edge] = 1;
        probe_out[previous_edge] = ring_out_valid;
      end
    end
    if (!ring_rst_n) begin
      ring_release_edges = 0;
      probe_sampled = '{default: 0};
      probe_out = '{default: 0};
    end else if (ring_release_edges < 1000) begin
      ring_release_edges++;
    end
    previous_packet = ring_in_packet();
    previous_kind = kind_driven;
    previous_tag = tag_driven;
    previous_edge = ring_rst_n ? ring_release_edges : 0;
    previous_main_reset = !rst_n;
    previous_time = $realtime;
    have_previous = 1;
    if (kind_driven == KIND_TEST)
      ring_sampled[tag_driven] = $realtime;

    // STATUS deadline
    if (ends.size() > 0 && confirmed_pos < int'(ends.size()) - 1 && !ends[$].exempt && ring_poll) begin
      realtime since;
      since = (ends[$].end_time > ring_release_time) ? ends[$].end_time : ring_release_time;
      if ($realtime - since > status_timeout_ns) begin
        fail($sformatf("STATUS never showed treelet %0d within %0.0f ns", ends[$].number, status_timeout_ns));
        ends[$].exempt = 1;
      end
    end

    // Next packet
    next_tag = -1;
    if (ring_probe && ring_release_edges < 3) begin
      next = request_packet(0, ADDR_ID, 0);
      next_kind = KIND_PROBE;
    end else if (!ring_rst_n || $realtime < ring_quiet_until) begin
      next = '0;
      next_kind = KIND_IDLE;
    end else if (ring_requests.size() > 0) begin
      request_t q;
      q = ring_requests.pop_front();
      next = q.p;
      next_tag = q.tag;
      next_kind = KIND_TEST;
    end else if (ring_poll && ring_cycle % 3 == 0) begin
      next = request_packet(0, ADDR_STATUS, background_random());
      next_kind = KIND_POLL;
    end else if (ring_poll && ring_cycle % 7 == 1) begin
      next = request_packet(0, ADDR_CYCLES, background_random());
      next_kind = KIND_POLL;
    end else if (ring_fill) begin
      next = filler_packet();
      next_kind = KIND_FILL;
    end else begin
      next = '0;
      next_kind = KIND_IDLE;
    end
    kind_driven = next_kind;
    tag_driven = next_tag;
    ring_in_valid <= next.valid;
    ring_in_write <= next.write;
    ring_in_station <= next.station;
    ring_in_address <= next.address;
    ring_in_data <= next.data;
    ring_in_response <= next.response;
  end

  // Bench tasks

  task automatic mid_cycle();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic hang(string what);
    fail($sformatf("timeout: %s (tl_busy %b in_ready %b out_valid %b)", what, tl_busy, in_ready, out_valid));
    end_run();
  endtask

  // Request queued, answered in the background
  function automatic int ring_send(bit write, int address, logic [31:0] data);
    request_t q;
    q.p = request_packet(write, address, data);
    q.tag = ring_tag++;
    ring_requests.push_back(q);
    return q.tag;
  endfunction

  task automatic wait_answer(int tag);
    realtime limit;
    limit = $realtime + 2000.0;
    while (!ring_answered.exists(tag) && !ring_dropped.exists(tag)) begin
      @(posedge ring_clk);
      if ($realtime > limit)
        hang("ring request never answered");
    end
  endtask

  task automatic ring_access(bit write, int address, logic [31:0] data, output packet_t answer, output bit dropped);
    int tag;
    tag = ring_send(write, address, data);
    wait_answer(tag);
    dropped = ring_dropped.exists(tag);
    answer = dropped ? '0 : ring_answer[tag];
  endtask

  // Access with an expected response
  task automatic ring_expect(bit write, int address, logic [31:0] data, int response, output logic [31:0] value);
    packet_t answer;
    bit dropped;
    ring_access(write, address, data, answer, dropped);
    value = answer.data;
    if (dropped)
      fail($sformatf("ring %s of address %0d was dropped", write ? "write" : "read", address));
    else if (answer.response != 2'(response))
      fail($sformatf("ring %s of address %0d answered %s, expected response %0d", write ? "write" : "read", address,
                     packet_text(answer), response));
  endtask

  // Answer of a queued request
  task automatic answer_expect(int tag, int response, string what);
    wait_answer(tag);
    if (ring_dropped.exists(tag))
      fail($sformatf("%s was dropped", what));
    else if (ring_answer[tag].response != 2'(response))
      fail($sformatf("%s answered %s, expected %s", what, packet_text(ring_answer[tag]),
                     (response == 2) ? "an error" : $sformatf("response %0d", response)));
  endtask

  // Wait until the request is sampled
  task automatic wait_sampled(int tag);
    realtime limit;
    limit = $realtime + 2000.0;
    while (!ring_sampled.exists(tag)) begin
      #(0.05);
      if ($realtime > limit)
        hang("ring request never sent");
    end
  endtask

  task automatic delay_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic wait_idle();
    longint limit;
    limit = cycle + 20000;
    while (open(active) || open(prepared) || tl_busy || open(draining)) begin
      @(posedge clk);
      if (cycle > limit)
        hang("unit never became idle");
    end
  endtask

  task automatic load_driver(treelet_c t);
    drive_t d;
    foreach (t.send[k]) begin
      d.r = t.send[k];
      d.gap = t.gap[k];
      drive_queue.push_back(d);
    end
    drive_enable = 1;
  endtask

  // Treelet start
  task automatic start_treelet(treelet_c t, bit load = 1);
    wait_idle();
    t.number = ++treelet_count;
    for (int attempt = 0; attempt < 3; attempt++) begin
      prepared = t;
      mid_cycle();
      tl_start = 1;
      mid_cycle();
      tl_start = 0;
      // The monitor sees tl_busy one edge later.
      mid_cycle();
      if (t.started)
        break;
      fail($sformatf("tl_start for treelet %0d was not accepted", t.number));
    end
    if (!t.started)
      hang("tl_start never accepted");
    if (load)
      load_driver(t);
  endtask

  // Retry after a refused tl_start
  task automatic retry_start(treelet_c t);
    prepared = null;
    t.started = 0;
    wait_cycles(10);
    treelet_count--;
    start_treelet(t, 0);
  endtask

  task automatic wait_end(treelet_c t, int timeout_cycles = 30000);
    longint limit;
    limit = cycle + timeout_cycles;
    while (!t.ended && !t.lost) begin
      @(posedge clk);
      if (cycle > limit)
        hang($sformatf("treelet %0d %s never ended (%0d of %0d records in, %0d out)", t.number, t.name,
                       t.accepted, t.send.size(), t.records_out));
    end
  endtask

  // STATUS and CYCLES of a treelet
  task automatic check_status(treelet_c t);
    int pos;
    realtime limit;
    logic [31:0] value;
    pos = -1;
    foreach (ends[k])
      if (ends[k].number == t.number)
        pos = k;
    if (pos < 0) begin
      fail($sformatf("treelet %0d has no status entry", t.number));
      return;
    end
    limit = $realtime + status_timeout_ns;
    while (confirmed_pos < pos) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        // A first treelet with sequence number 0 and no flags reads as the reset value.
        if (ends[pos].ordinal == 1 && !epoch_offset.exists(ends[pos].epoch) && last_read_zero && zero_allowed &&
            !ends[pos].aborted && !ends[pos].dup && !ends[pos].over && !ends[pos].start) begin
          $display("    STATUS reads 0: sequence number 0 for the first treelet, or no status yet");
          return;
        end
        fail($sformatf("STATUS did not show treelet %0d within %0.0f ns", t.number, status_timeout_ns));
        return;
      end
    end
    if (confirmed_pos == pos && pos == ends.size() - 1) begin
      ring_expect(0, ADDR_CYCLES, 0, 1, value);
      $display("    STATUS %s, CYCLES %0d", status_text(confirmed_word), value);
    end
  endtask

  task automatic run_treelet(treelet_c t, bit status = 1, int timeout_cycles = 30000);
    start_treelet(t);
    wait_end(t, timeout_cycles);
    if (status && !t.lost)
      check_status(t);
  endtask

  // Resets

  task automatic assert_main_reset();
    rst_n = 0;
    main_fall_time = $realtime;
    drive_queue.delete();
    drive_enable = 0;
    tl_start = 0;
    new_epoch();
  endtask

  task automatic release_main_reset();
    rst_n = 1;
    main_rise_time = $realtime;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 0;
    config_copy = 1;
    zero_allowed = 1;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1;
    ring_release_time = $realtime;
  endtask

  // Mid-cycle releases
  task automatic release_main_mid_cycle();
    @(posedge clk);
    #(period_ns * 0.5);
    release_main_reset();
  endtask

  task automatic release_ring_mid_cycle();
    @(posedge ring_clk);
    #(ring_period_ns * 0.5);
    release_ring_reset();
  endtask

  // tl_start at one edge after the release
  task automatic start_at_release_edge(int target);
    repeat (target - 1) @(posedge clk);
    #(period_ns * 0.25);
    tl_start = 1;
    @(posedge clk);
    #(period_ns * 0.25);
    tl_start = 0;
    if (release_edges != target || start_edges != 32'(1 << target))
      fail($sformatf("bench: tl_start meant for rising edge %0d after rst_n rose was sampled at edges %b (now edge %0d)",
                     target, start_edges, release_edges));
  endtask

  // tl_start sampled at one rising edge of clk from now
  task automatic start_at_edge(treelet_c t, int target);
    t.number = ++treelet_count;
    prepared = t;
    repeat (target - 1) @(posedge clk);
    #(period_ns * 0.25);
    tl_start = 1;
    @(posedge clk);
    #(period_ns * 0.25);
    tl_start = 0;
    mid_cycle();
    if (!t.started) begin
      fail($sformatf("tl_start for treelet %0d at the rising edge %0d from now was not accepted", t.number, target));
      retry_start(t);
    end
    load_driver(t);
  endtask

  // Early tl_start
  task automatic early_start_ignored();
    prepared = null;
    start_at_release_edge(3);
    for (int k = 3; k <= 12; k++) begin
      if (tl_busy) begin
        fail($sformatf("tl_start at rising edge 3 after rst_n rose was accepted: tl_busy high after edge %0d", k));
        break;
      end
      mid_cycle();
    end
  endtask

  // Probes after the ring release
  task automatic check_ring_release();
    realtime limit;
    limit = $realtime + 100.0;
    while (ring_release_edges < 5) begin
      @(posedge ring_clk);
      if ($realtime > limit)
        hang("ring never left reset");
    end
    for (int k = 1; k <= 3; k++) begin
      if (!probe_sampled[k])
        fail($sformatf("bench: no probe packet sampled at ring_clk edge %0d after ring_rst_n rose", k));
      else if (k < ring_reset_end && probe_out[k])
        fail($sformatf("probe packet sampled at ring_clk edge %0d after ring_rst_n rose came out", k));
      else if (k >= ring_reset_end && !probe_out[k])
        fail($sformatf("probe packet sampled at ring_clk edge %0d after ring_rst_n rose was not taken%s", k,
                       test_mode ? " in test mode" : ""));
    end
  endtask

  // Treelet building

  function automatic treelet_c finish_build(treelet_c t, int order_kind, int gap_percent = 0, int gap_max = 0);
    int order[$];
    t.evaluate();
    case (order_kind)
      0: breadth_first(t, order);
      1: leaves_first(t, order);
      2: internal_then_sides(t, order);
      4: internal_then_reversed_sides(t, order);
      5: internal_then_sides_from(t, 1, 0, order);
      6: internal_then_sides_from(t, 0, 1, order);
      default: random_order(t, order);
    endcase
    t.queue_order(order, gap_percent, gap_max);
    return t;
  endfunction

  function automatic treelet_c numbered(treelet_c shape, string name);
    int map[1024];
    treelet_c t;
    random_numbering(shape, 0, map);
    t = renumber(shape, map, name);
    return t;
  endfunction

  function automatic treelet_c rotation_tree(int nodes, int kinds[$], string name);
    rotation_builder_c b;
    treelet_c t;
    b = new();
    b.start();
    b.grow(nodes, kinds);
    t = builder_treelet(b, name);
    return t;
  endfunction

  function automatic bit every_upper_rotated(treelet_c t);
    for (int i = 0; i < 1024; i++) begin
      if (!t.present[i] || t.is_leaf_input(i))
        continue;
      if (t.is_leaf_input(t.input_record[i].child0) && t.is_leaf_input(t.input_record[i].child1))
        continue;
      if (t.rotation_of[i] < 0)
        return 0;
    end
    return 1;
  endfunction

  // Arithmetic self-check. The area vectors' boxes are kept for the random run.

  box_t vector_boxes[$];

  task automatic check_vectors();
    int fd;
    int count;
    int bad;
    string line;
    logic [191:0] a;
    logic [191:0] b;
    logic [191:0] u;
    logic [15:0] area;
    fd = $fopen("tests/cases/area_vectors.hex", "r");
    count = 0;
    bad = 0;
    if (fd == 0) begin
      fail("tests/cases/area_vectors.hex cannot be read");
    end else begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        if ($sscanf(line, "%h %h", a, area) != 2)
          continue;
        count++;
        vector_boxes.push_back(a);
        if (box_area(a) != area) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("area vector %0d: box %h gives %h, file says %h", count, a, box_area(a), area));
        end
      end
      $fclose(fd);
      if (count == 0)
        fail("tests/cases/area_vectors.hex holds no vectors");
    end
    $display("AREA VECTORS %0d checked, %0d mismatches", count, bad);
    fd = $fopen("tests/cases/union_vectors.hex", "r");
    count = 0;
    bad = 0;
    if (fd == 0) begin
      fail("tests/cases/union_vectors.hex cannot be read");
    end else begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        if ($sscanf(line, "%h %h %h", a, b, u) != 3)
          continue;
        count++;
        if (box_union(a, b) != u) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("union vector %0d: union(%h, %h) gives %h, file says %h", count, a, b, box_union(a, b), u));
        end
      end
      $fclose(fd);
      if (count == 0)
        fail("tests/cases/union_vectors.hex holds no vectors");
    end
    $display("UNION VECTORS %0d checked, %0d mismatches", count, bad);
  endtask


  // Tests

  function automatic treelet_c single_leaf(string name);
    treelet_c t;
    t = new(name);
    t.add_leaf(0, 0, random_box());
    return t;
  endfunction

  // Same records, new leaf boxes
  function automatic treelet_c rebox(treelet_c src, string name);
    treelet_c t;
    t = new(name);
    for (int i = 0; i < 1024; i++) begin
      if (!src.present[i])
        continue;
      if (src.is_leaf_input(i))
        t.add_leaf(i, src.input_record[i].parent, random_box());
      else
        t.add_internal(i, src.input_record[i].parent, src.input_record[i].child0, src.input_record[i].child1);
    end
    return t;
  endfunction

  // Balanced treelet of 1,023 nodes with the leaf boxes of a file, leaf 511 first
  function automatic treelet_c balanced_from_file(string path, string name);
    treelet_c t;
    box_t boxes[$];
    box_t b;
    logic [15:0] area;
    string line;
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s cannot be read", path));
      return null;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", b) == 1)
        boxes.push_back(b);
    end
    $fclose(fd);
    if (boxes.size() != 512) begin
      fail($sformatf("%s holds %0d leaf boxes, not 512", path, boxes.size()));
      return null;
    end
    t = new(name);
    for (int i = 0; i < 1023; i++) begin
      if (i < 511) begin
        t.add_internal(i, (i == 0) ? 0 : (i - 1) / 2, 2 * i + 1, 2 * i + 2);
      end else begin
        area = box_area(boxes[i - 511]);
        if (area == 0 || area == BF16_INF || bf16_is_nan(area))
          fail($sformatf("%s: leaf %0d has box %h with area %h", path, i, boxes[i - 511], area));
        t.add_leaf(i, (i - 1) / 2, boxes[i - 511]);
      end
    end
    return t;
  endfunction

  task automatic test_workload();
    treelet_c list[$];
    treelet_c t;
    string order_name[4];
    int order_kind[4];
    int pair_kind[8];
    string pair_order[8];
    string pair_slices;
    string worst_name;
    longint worst;
    longint span;
    order_name[0] = "breadth first";
    order_name[1] = "leaves first";
    order_name[2] = "internal, child0 leaves, child1 leaves";
    order_name[3] = "internal, child0 and child1 leaves by bit-reversed parent";
    order_kind = '{0, 1, 2, 4};
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 3; k++)
        list.push_back(finish_build(balanced_tree(10, $sformatf("balanced 1023, %s", order_name[k])), order_kind[k]));
    end

    // Leaf boxes that make nearly every upper node rotate
    for (int file = 1; file <= 3; file++) begin
      for (int k = 0; k < 4; k++) begin
        t = balanced_from_file($sformatf("tests/cases/rotation_heavy_%0d.hex", file),
                               $sformatf("balanced 1023, rotation heavy %0d, %s", file, order_name[k]));
        if (t != null)
          list.push_back(finish_build(t, order_kind[k]));
      end
    end

    // Internal nodes in slices 1 and 2 and leaves in slices 3 and 0, every upper node rotating.
    // Alternating leaf pairs by bit-reversed parent are the slowest, so they get three draws.
    pair_kind = '{4, 4, 4, 2, 5, 6, 4, 2};
    pair_order = '{order_name[3], order_name[3], order_name[3], order_name[2],
                   "internal, child1 leaves, child0 leaves",
                   "internal, child0 and child1 leaves by descending parent",
                   order_name[3], order_name[2]};
    for (int k = 0; k < 8; k++) begin
      if (k >= 6)
        pair_slices = "child0 in slice 3 and child1 in slice 0";
      else if (k < 3)
        pair_slices = $sformatf("pairs in slices 3 and 0 by turns (draw %0d)", k + 1);
      else
        pair_slices = "pairs in slices 3 and 0 by turns";
      t = two_slice_treelet(k >= 6, $sformatf("balanced 1023, leaves in two slices, %s, %s", pair_slices,
                                              pair_order[k]));
      if (t == null) begin
        fail("generator: balanced 1023 does not fit the two-slice numbering");
        continue;
      end
      list.push_back(finish_build(t, pair_kind[k]));
      if (t.rotations != 255 || !every_upper_rotated(t))
        fail($sformatf("generator: %s has %0d rotations, not 255", t.name, t.rotations));
    end

    foreach (list[k]) begin
      start_treelet(list[k]);
      wait_end(list[k]);
    end
    worst = 0;
    worst_name = "";
    foreach (list[k]) begin
      span = list[k].last_out_cycle - list[k].first_in_cycle;
      $display("WORKLOAD %s: %0d rotations, %0d cycles from first record in to last record out", list[k].name,
               list[k].rotations, span);
      if (span > worst) begin
        worst = span;
        worst_name = list[k].name;
      end
    end
    check_status(list[$]);
    $display("FIGURE treelet_cycles %0d", worst);
    if (worst > 2500)
      fail($sformatf("worst balanced treelet (%s) took %0d cycles from first record in to last record out (limit 2500)",
                     worst_name, worst));
  endtask

  // Flat, thin and special boxes, each as a leaf in every slice and as the box of a node in every
  // slice, so that every slice's area unit sees each case
  function automatic treelet_c special_slices(string name);
    box_t kinds[$];
    bit shift_x[$];
    int next[4];
    int level[$];
    int joined[$];
    treelet_c t;
    int p;
    int a;
    int c;
    kinds.push_back(grid_box(0, 0, 0, 4, 4, 4));
    kinds.push_back(grid_box(0, 0, 0, 4, 8, 12));
    kinds.push_back(grid_box(0, 0, 0, 4, 4, 0));
    kinds.push_back(grid_box(0, 0, 0, 4, 0, 4));
    kinds.push_back(grid_box(0, 0, 0, 0, 4, 4));
    kinds.push_back(grid_box(0, 0, 0, 1, 0, 2));
    kinds.push_back(grid_box(0, 0, 0, 1, 2, 0));
    kinds.push_back(grid_box(0, 0, 0, 0, 1, 3));
    kinds.push_back(grid_box(0, 0, 0, 4000, 0, 1));
    kinds.push_back(grid_box(0, 0, 0, 1, 4000, 0));
    kinds.push_back(grid_box(0, 0, 0, 4, 0, 0));
    kinds.push_back(grid_box(0, 0, 0, 0, 4, 0));
    kinds.push_back(grid_box(0, 0, 0, 0, 0, 4));
    kinds.push_back(grid_box(4, 4, 4, 4, 4, 4));
    // 1e30 by 0 by 1e-30, 1e-20 by 3e-20 by 0, 1.001 by 1 by 1
    kinds.push_back({32'h0da2_4260, 32'h0000_0000, 32'h7149_f2ca, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000});
    kinds.push_back({32'h0000_0000, 32'h1f0d_abfe, 32'h1e3c_e508, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000});
    kinds.push_back({32'h3f80_0000, 32'h3f80_0000, 32'h3f80_20c5, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000});
    // Inverted on x, NaN in min y, infinite max x
    kinds.push_back(grid_box(4, 0, 0, 0, 4, 4));
    kinds.push_back({32'h3f80_0000, 32'h3f80_0000, 32'h3f80_0000, 32'h0000_0000, 32'h7fc0_0000, 32'h0000_0000});
    kinds.push_back({32'h3f80_0000, 32'h3f80_0000, 32'h7f80_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000});
    t = new(name);
    for (int s = 0; s < 4; s++)
      next[s] = (s == 0) ? 4 : s;
    foreach (kinds[k]) begin
      for (int s = 0; s < 4; s++) begin
        p = next[s];
        next[s] += 4;
        a = next[(s + 1) % 4];
        next[(s + 1) % 4] += 4;
        c = next[(s + 2) % 4];
        next[(s + 2) % 4] += 4;
        // Both children carry the box, so their union is the same case again
        t.add_leaf(a, p, kinds[k]);
        t.add_leaf(c, p, kinds[k]);
        t.add_internal(p, 0, a, c);
        level.push_back(p);
      end
    end

    // Join the nodes two by two, node 0 last
    while (level.size() > 2) begin
      joined.delete();
      while (level.size() >= 2) begin
        p = next[level.size() % 4];
        next[level.size() % 4] += 4;
        a = level.pop_front();
        c = level.pop_front();
        t.add_internal(p, 0, a, c);
        t.input_record[a].parent = 10'(p);
        t.input_record[c].parent = 10'(p);
        joined.push_back(p);
      end
      foreach (level[k])
        joined.push_back(level[k]);
      level = joined;
    end
    t.add_internal(0, 0, level[0], level[1]);
    t.input_record[level[0]].parent = 0;
    t.input_record[level[1]].parent = 0;
    return t;
  endfunction

  // Boxes of the area vectors as leaves, leaf k in slice k % 4, joined two by two up to node 0
  function automatic treelet_c vector_tree(int first, int count, string name);
    treelet_c shape;
    int level[$];
    int joined[$];
    int slice_of[1024];
    int map[1024];
    int next;
    int internal;
    int a;
    int c;
    shape = new("");
    foreach (slice_of[i])
      slice_of[i] = 0;
    next = 1;
    for (int k = 0; k < count; k++) begin
      shape.add_leaf(next, 0, vector_boxes[first + k]);
      slice_of[next] = k % 4;
      level.push_back(next++);
    end
    internal = 0;
    while (level.size() > 2) begin
      joined.delete();
      while (level.size() >= 2) begin
        a = level.pop_front();
        c = level.pop_front();
        shape.add_internal(next, 0, a, c);
        shape.input_record[a].parent = 10'(next);
        shape.input_record[c].parent = 10'(next);
        slice_of[next] = internal++ % 4;
        joined.push_back(next++);
      end
      foreach (level[k])
        joined.push_back(level[k]);
      level = joined;
    end
    shape.add_internal(0, 0, level[0], level[1]);
    if (!slice_numbering(shape, 0, slice_of, map))
      fail("generator: vector tree does not fit the slices");
    return renumber(shape, map, name);
  endfunction

  task automatic test_random();
    int chunks;
    int size;
    int leaves[$];
    treelet_c t;
    leaves = '{1, 2, 3, random_range(4, 16), random_range(17, 80), random_range(81, 250), random_range(251, 511), 512};
    foreach (leaves[k]) begin
      int mode;
      int special;
      mode = $urandom % 3;
      special = (k % 3 == 2) ? 10 : 0;
      t = numbered(random_tree(leaves[k], mode, special, ""),
                   $sformatf("random %0d leaves, shape %0d%s", leaves[k], mode, special ? ", special values" : ""));
      t = finish_build(t, 3, 30, 6);
      ready_mode = (k % 2) ? 1 : 0;
      ready_percent = 75;
      run_treelet(t);
    end
    ready_mode = 0;
    run_treelet(finish_build(special_slices("random: flat, thin and special boxes in every slice"), 3));

    // Every area vector through a slice's area unit
    chunks = (vector_boxes.size() + 499) / 500;
    size = (vector_boxes.size() + chunks - 1) / chunks;
    for (int first = 0; first < vector_boxes.size(); first += size) begin
      int count;
      count = (vector_boxes.size() - first < size) ? vector_boxes.size() - first : size;
      run_treelet(finish_build(vector_tree(first, count, $sformatf("random: area vectors %0d to %0d as leaves", first,
                                                                   first + count - 1)), 3));
    end
  endtask

  // One rotation whose candidate union spans zero on one axis, from -2^-11 up to 1, so
  // that the exact extent needs a twelfth bit and rounds up. The candidate is union(X, G0),
  // which the evaluator's second area unit scores.
  function automatic treelet_c crossing_tree(int axis, bit right_side, string name);
    box_t near_box;
    box_t far_box;
    box_t moving_box;
    treelet_c t;
    near_box = grid_box(0, 0, 0, 4, 4, 4);
    far_box = grid_box(40, 40, 40, 44, 44, 44);
    moving_box = near_box;
    moving_box[32*axis +: 32] = 32'hba00_0000;
    t = new(name);
    t.add_internal(0, 0, 1, 2);
    if (right_side) begin
      t.add_leaf(1, 0, moving_box);
      t.add_internal(2, 0, 3, 4);
    end else begin
      t.add_internal(1, 0, 3, 4);
      t.add_leaf(2, 0, moving_box);
    end
    t.add_leaf(3, right_side ? 2 : 1, near_box);
    t.add_leaf(4, right_side ? 2 : 1, far_box);
    return finish_build(t, 0);
  endfunction

  task automatic test_rotations();
    treelet_c list[$];
    int count[4];
    int tie_low;
    int tie_high;
    list.push_back(rotation_tree(300, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, "rotations, all step kinds"));
    list.push_back(rotation_tree(160, '{0, 1, 2, 3}, "rotations, leaf steps"));
    list.push_back(rotation_tree(220, '{4, 5, 6, 7, 8, 9, 9, 8}, "rotations, subtree and tie steps"));
    foreach (count[k])
      count[k] = 0;
    tie_low = 0;
    tie_high = 0;
    foreach (list[k]) begin
      void'(finish_build(list[k], (k == 1) ? 0 : 3, (k == 2) ? 20 : 0, 3));
      if (!every_upper_rotated(list[k]))
        fail($sformatf("generator: treelet %s has an upper node without a rotation", list[k].name));
      for (int i = 0; i < 1024; i++) begin
        if (!list[k].present[i] || list[k].rotation_of[i] < 0)
          continue;
        count[list[k].rotation_of[i]]++;
        if (list[k].tie_of[i] && list[k].rotation_of[i] == 0)
          tie_low++;
        if (list[k].tie_of[i] && list[k].rotation_of[i] == 2)
          tie_high++;
      end
    end
    $display("ROTATION COVERAGE rotation 0: %0d, 1: %0d, 2: %0d, 3: %0d, ties won by 0: %0d, by 2: %0d",
             count[0], count[1], count[2], count[3], tie_low, tie_high);
    if (count[0] == 0 || count[1] == 0 || count[2] == 0 || count[3] == 0 || tie_low == 0 || tie_high == 0)
      fail("generator: rotation coverage incomplete");
    foreach (list[k])
      run_treelet(list[k]);

    // Candidate extents across zero
    for (int axis = 0; axis < 3; axis++) begin
      for (int side = 0; side < 2; side++) begin
        treelet_c t;
        t = crossing_tree(axis, side == 0, $sformatf("rotations: candidate across zero on axis %0d, %s side",
                                                     axis, (side == 0) ? "R" : "L"));
        if (t.rotation_of[0] != ((side == 0) ? 1 : 3))
          fail($sformatf("generator: treelet %s takes rotation %0d", t.name, t.rotation_of[0]));
        run_treelet(t);
      end
    end
  endtask

  task automatic test_conflicts();
    int slice_of[1024];
    int map[1024];
    treelet_c shape;
    treelet_c t;
    int same;

    // One slice for every node
    shape = numbered(rotation_tree(230, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, ""), "");
    foreach (slice_of[i])
      slice_of[i] = 0;
    if (!slice_numbering(shape, 0, slice_of, map))
      fail("generator: slice 0 too small");
    t = finish_build(renumber(shape, map, "conflicts: rotation tree, every node in slice 0"), 3);
    same = 0;
    for (int i = 0; i < 1024; i++)
      if (t.present[i] && t.rotation_of[i] >= 0 && slice(i) == slice(t.footprint[i][6]))
        same++;
    $display("    %0d rotations with N, Y', X and G in one slice", same);
    if (same == 0)
      fail("generator: no rotation inside one slice");
    run_treelet(t);

    // Root's grandchild subtrees, one per slice
    shape = balanced_tree(9, "");
    for (int i = 0; i < 1024; i++) begin
      int a;
      a = i;
      while (a > 6)
        a = (a - 1) / 2;
      slice_of[i] = (a >= 3) ? a - 3 : 1;
    end
    slice_of[0] = 0;
    if (!slice_numbering(shape, 0, slice_of, map))
      fail("generator: slice numbering failed");
    t = finish_build(renumber(shape, map, "conflicts: balanced 511, one slice per grandchild subtree"), 1);
    run_treelet(t);

    // Deep tree in slice 2
    shape = numbered(random_tree(120, 1, 0, ""), "");
    foreach (slice_of[i])
      slice_of[i] = 2;
    if (!slice_numbering(shape, 0, slice_of, map))
      fail("generator: slice 2 too small");
    t = finish_build(renumber(shape, map, "conflicts: deep random tree in slice 2"), 0);
    run_treelet(t);
  endtask

  // Landings under one parent slice. Most evaluated nodes have their parent
  // in slice 2, and every third rotating unit lies wholly in slice 0,
  // so that its four ops hold the north write half while the south half runs
  // on. An NLINK that waits behind them can commit in the same cycle as a
  // later one from the south half, and the two increments for slice 2 must
  // then go out one after the other. The seed picks a treelet in which
  // contexts 6 and 7 land together with no lower context landed for slice 2.
  // The bench may not look inside the unit, so that was found with a probe on
  // the increment network, and a change to issue or write timing can move the
  // treelet off the case.
  task automatic test_contexts();
    int slice_of[1024];
    int map[1024];
    treelet_c shape;
    treelet_c t;
    int joins;
    int units;
    int held;

    // Same treelet whatever ran before
    void'($urandom(CONTEXTS_SEED));
    joins = 127;
    units = 128;
    shape = rotating_units(7, "");

    // Joins and unit roots in slice 2
    for (int i = 0; i < joins + units; i++)
      slice_of[i] = 2;

    // Units by thirds in slices 0, 1 and 3
    for (int u = 0; u < units; u++) begin
      int first;
      first = joins + units + 4 * u;
      for (int k = 0; k < 4; k++)
        slice_of[first + k] = (u % 3 == 0) ? 0 : (u % 3 == 1) ? 1 : 3;
      if (u % 3 == 0)
        slice_of[joins + u] = 0;
    end
    if (!slice_numbering(shape, 0, slice_of, map))
      fail("generator: slice numbering failed");
    t = finish_build(renumber(shape, map, "contexts: rotating units, parents in slice 2"), 0);

    held = 0;
    for (int i = 0; i < 1024; i++)
      if (t.present[i] && t.rotation_of[i] >= 0 && slice(i) == 0 && slice(t.footprint[i][6]) == 0)
        held++;
    $display("    %0d rotations with N and Y' in slice 0", held);
    if (held == 0)
      fail("generator: no rotation inside slice 0");
    run_treelet(t, 1, 6000);
  endtask

  // Slow feed
  task automatic feed_slowly(treelet_c t);
    int order[$];
    int internal_count;
    drive_t d;
    longint limit;
    breadth_first(t, order);
    internal_count = 0;
    foreach (order[k])
      if (!t.is_leaf_input(order[k])) begin
        t.queue_record(order[k]);
        internal_count++;
      end
    foreach (order[k])
      if (t.is_leaf_input(order[k]))
        t.queue_record(order[k]);
    start_treelet(t, 0);
    drive_enable = 1;
    for (int k = 0; k < t.send.size(); k++) begin
      d.r = t.send[k];
      d.gap = 0;
      drive_queue.push_back(d);
      if (k < internal_count - 1)
        continue;
      limit = cycle + 2000;
      while (t.accepted < k + 1 || cycle - last_activity < 60) begin
        @(posedge clk);
        if (cycle > limit)
          hang("slow feed stalled");
      end
    end
  endtask

  task automatic test_latency();
    treelet_c shapes[$];
    int slice_of[1024];
    int map[1024];
    treelet_c t;
    shapes.push_back(balanced_tree(5, ""));
    shapes.push_back(numbered(rotation_tree(25, '{0, 2, 4, 6, 8}, ""), ""));
    shapes.push_back(numbered(rotation_tree(23, '{1, 3, 5, 7, 9}, ""), ""));
    shapes.push_back(numbered(random_tree(12, 1, 0, ""), ""));
    shapes.push_back(numbered(rotating_units(2, ""), ""));
    shapes.push_back(numbered(rotating_units(2, ""), ""));
    foreach (shapes[k]) begin
      shapes[k].evaluate();
      if (!latency_slices(shapes[k], slice_of) || !slice_numbering(shapes[k], 0, slice_of, map)) begin
        fail("generator: no conflict-free numbering found");
        continue;
      end
      t = renumber(shapes[k], map, $sformatf("latency %0d, conflict-free, one evaluation at a time", k));
      t.evaluate();
      t.latency_check = 1;
      feed_slowly(t);
      wait_end(t);
      latency_bounds(t);
      check_status(t);
    end
    $display("LATENCY %0d nodes checked, %0d rotations with N and Y' in different slices", latency_checked, latency_split);
    if (latency_checked == 0 || latency_split == 0)
      fail("latency run checked no rotation with N and Y' in different slices");
  endtask

  task automatic test_chain();
    int slice_of[1024];
    int map[1024];
    treelet_c t;
    t = finish_build(numbered(chain_tree(150, ""), "chain of 150, random boxes"), 3);
    run_treelet(t);
    t = finish_build(rotation_tree(200, '{0, 1, 2, 3}, "chain of rotations"), 0);
    if (!every_upper_rotated(t))
      fail("generator: chain of rotations has a node without a rotation");
    run_treelet(t);
    t = chain_tree(100, "");
    for (int i = 0; i < 1024; i++)
      slice_of[i] = t.is_leaf_input(i) ? int'($urandom % 4) : 1;
    void'(slice_numbering(t, 0, slice_of, map));
    t = finish_build(renumber(t, map, "chain of 100, every internal node in slice 1"), 1);
    run_treelet(t);
  endtask

  task automatic toggle_ready(treelet_c t);
    longint stop_at;
    while (!t.ended && !t.lost) begin
      ready_mode = 2;
      stop_at = cycle + random_range(100, 500);
      while (cycle < stop_at && !t.ended)
        @(posedge clk);
      ready_mode = 1;
      ready_percent = random_range(10, 90);
      stop_at = cycle + random_range(40, 300);
      while (cycle < stop_at && !t.ended)
        @(posedge clk);
    end
    ready_mode = 0;
  endtask

  task automatic test_backpressure();
    treelet_c t;
    t = finish_build(numbered(random_tree(256, 0, 0, ""), "backpressure: random 511, ready low 400 then random"), 3);
    start_treelet(t);
    ready_mode = 2;
    wait_cycles(400);
    ready_mode = 1;
    ready_percent = 50;
    wait_end(t);
    ready_mode = 0;
    check_status(t);

    t = finish_build(balanced_tree(10, "backpressure: balanced 1023 leaves first, ready low 700 mid-treelet"), 1);
    start_treelet(t);
    wait_cycles(300);
    ready_mode = 2;
    wait_cycles(700);
    ready_mode = 1;
    ready_percent = 30;
    wait_end(t);
    ready_mode = 0;
    check_status(t);

    t = finish_build(rotation_tree(200, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, "backpressure: rotation tree, ready toggled"), 3);
    start_treelet(t);
    fork
      toggle_ready(t);
    join_none
    wait_end(t);
    check_status(t);
    wait_cycles(2);
    ready_mode = 0;
  endtask

  task automatic test_ring();
    logic [31:0] value;
    treelet_c t;
    treelet_c next;
    int first_tag;

    // Registers at rest
    ring_expect(0, ADDR_ID, 0, 1, value);
    ring_expect(0, ADDR_CONFIG, 0, 1, value);
    ring_expect(0, ADDR_CONTROL, 0, 1, value);
    ring_expect(0, ADDR_ROTATIONS, 0, 1, value);
    ring_expect(0, ADDR_STATUS, 0, 1, value);
    ring_expect(0, ADDR_CYCLES, 0, 1, value);
    ring_expect(1, ADDR_ID, 32'h1234, 2, value);
    ring_expect(1, ADDR_STATUS, 32'h1, 2, value);
    ring_expect(1, ADDR_CYCLES, 32'h1, 2, value);
    ring_expect(1, ADDR_ROTATIONS, 32'h1, 2, value);
    ring_expect(0, 9, 0, 2, value);
    ring_expect(1, 15, 32'hffff_ffff, 2, value);

    // CONFIG written during a treelet
    t = finish_build(numbered(random_tree(200, 0, 0, ""), "ring: rotations on, CONFIG written during it"), 3);
    start_treelet(t);
    wait_cycles(30);
    ring_expect(1, ADDR_CONFIG, 0, 1, value);
    ring_expect(0, ADDR_CONFIG, 0, 1, value);
    next = rotation_tree(200, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, "ring: rotation tree with rotations off");
    next.rotate_enable = 0;
    void'(finish_build(next, 3));
    wait_end(t);
    start_treelet(next);
    wait_end(next);
    check_status(next);

    // Writes during a CONTROL crossing, on consecutive ring_clk edges: CONFIG is
    // taken and governs tl_start at the third clk edge after its response, a
    // second CONTROL write is refused, and one 6 cycles after the first is taken
    for (int k = 0; k < 2; k++) begin
      t = rotation_tree(120, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9},
                        $sformatf("ring: rotations %s at the third clk edge after CONFIG", (k == 0) ? "on" : "off"));
      if (t.rotations == 0)
        fail($sformatf("generator: %s has no rotation", t.name));
      t.rotate_enable = (k == 0);
      void'(finish_build(t, 3));
      wait_idle();
      first_tag = ring_send(1, ADDR_CONTROL, 0);
      void'(ring_send(1, ADDR_CONFIG, 32'(k == 0)));
      void'(ring_send(1, ADDR_CONTROL, 0));
      repeat (3)
        void'(ring_send(0, ADDR_ID, 0));
      void'(ring_send(1, ADDR_CONTROL, 0));
      wait_sampled(first_tag + 1);
      start_at_edge(t, 3);
      wait_sampled(first_tag + 6);
      if (ring_sampled[first_tag + 6] - ring_sampled[first_tag] > 6.5 * ring_period_ns)
        fail($sformatf("bench: ring writes meant for consecutive edges sampled over %0.1f ns",
                       ring_sampled[first_tag + 6] - ring_sampled[first_tag]));
      answer_expect(first_tag, 1, "CONTROL write");
      answer_expect(first_tag + 1, 1, "CONFIG write during a CONTROL crossing");
      answer_expect(first_tag + 2, 2, "CONTROL write during a CONTROL crossing");
      answer_expect(first_tag + 6, 1, "CONTROL write 6 ring_clk cycles after the previous one");
      ring_expect(0, ADDR_CONFIG, 0, 1, value);
      wait_end(t);
      check_status(t);
    end

    // Short treelets, tl_start while busy
    for (int k = 0; k < 24; k++) begin
      t = single_leaf($sformatf("ring: single leaf %0d", k));
      t.evaluate();
      t.queue_record(0, (k % 2) ? 8 : 0);
      start_treelet(t);
      if (k % 2) begin
        mid_cycle();
        tl_start = 1;
        mid_cycle();
        tl_start = 0;
      end
      wait_end(t);
    end
    check_status(t);
    if (confirmed_pos != ends.size() - 1)
      fail("STATUS did not settle on the last treelet");
    repeat (3) begin
      ring_expect(0, ADDR_STATUS, 0, 1, value);
      if (value != confirmed_word)
        fail($sformatf("STATUS moved after the last treelet: %s", status_text(value)));
    end
  endtask

  // Release time clear of ring_clk edges
  function automatic realtime release_slot(realtime earliest);
    realtime t;
    realtime phase;
    t = real'(longint'(earliest / period_ns) + 1) * period_ns;
    forever begin
      phase = t - (ring_offset_ns + ring_period_ns / 2.0);
      while (phase < 0)
        phase += ring_period_ns;
      while (phase >= ring_period_ns)
        phase -= ring_period_ns;
      if (phase >= 2.0 && phase <= ring_period_ns - 2.0)
        return t;
      t += period_ns;
    end
  endfunction

  task automatic test_resets();
    logic [31:0] value;
    treelet_c t;
    treelet_c after;
    realtime release_at;
    int tag;
    int start_edge[$];
    int leaves;
    int kept_pos;
    logic [31:0] kept_status;
    logic [31:0] kept_cycles;

    check_ring_release();

    // Main reset in mid-treelet
    t = finish_build(numbered(random_tree(150, 0, 0, ""), "resets: lost in main reset"), 3);
    start_treelet(t);
    wait_cycles(150);
    #(0.37);
    assert_main_reset();
    #(45.0);
    ring_expect(0, ADDR_STATUS, 0, 2, value);
    ring_expect(0, ADDR_CYCLES, 0, 2, value);
    ring_expect(0, ADDR_CONFIG, 0, 2, value);
    ring_expect(1, ADDR_CONFIG, 0, 2, value);
    ring_expect(1, ADDR_CONTROL, 1, 2, value);
    ring_expect(0, ADDR_ID, 0, 1, value);
    wait_ring(3);
    after = finish_build(numbered(random_tree(16, 0, 0, ""), "resets: tl_start in the first cycle after main reset"), 3);
    after.number = ++treelet_count;
    prepared = after;
    release_main_mid_cycle();
    start_at_release_edge(4);
    mid_cycle();
    if (!after.started) begin
      fail("tl_start at rising edge 4 after rst_n rose, the first cycle after main reset, was not accepted");
      retry_start(after);
    end
    load_driver(after);
    wait_end(after);
    check_status(after);

    // CONFIG written just before a main reset, which falls before the
    // synchronizer has passed the new value
    tag = ring_send(1, ADDR_CONFIG, 0);
    wait_sampled(tag);
    #(0.61);
    assert_main_reset();
    #(60.0);
    release_main_mid_cycle();
    early_start_ignored();
    answer_expect(tag, 1, "CONFIG write just before a main reset");
    t = rotation_tree(80, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, "resets: CONFIG 0 written just before a main reset");
    t.rotate_enable = 0;
    run_treelet(finish_build(t, 3));

    // CONFIG 0 in the first cycles after a main reset alone
    ring_expect(1, ADDR_CONFIG, 0, 1, value);
    ring_expect(0, ADDR_CONFIG, 0, 1, value);
    start_edge = '{4, 6, 9, 13, 18};
    foreach (start_edge[k]) begin
      t = rotation_tree(random_range(172, 232), '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9},
                        $sformatf("resets: CONFIG 0, tl_start at rising edge %0d after a main reset alone", start_edge[k]));
      leaves = 0;
      for (int i = 0; i < 1024; i++)
        if (t.present[i] && t.is_leaf_input(i))
          leaves++;
      if (leaves < 80 || leaves > 120 || t.rotations == 0)
        fail($sformatf("generator: %s has %0d leaves and %0d rotations", t.name, leaves, t.rotations));
      t.rotate_enable = 0;
      void'(finish_build(t, 3));
      wait_idle();
      mid_cycle();
      assert_main_reset();
      #(40.0);
      release_main_reset();
      t.number = ++treelet_count;
      prepared = t;
      start_at_release_edge(start_edge[k]);
      mid_cycle();
      if (!t.started) begin
        fail($sformatf("tl_start at rising edge %0d after rst_n rose was not accepted", start_edge[k]));
        retry_start(t);
      end
      load_driver(t);
      wait_end(t);
      check_status(t);
      ring_expect(0, ADDR_CONFIG, 0, 1, value);
    end

    // Ring reset in mid-treelet
    t = numbered(random_tree(200, 0, 0, ""), "resets: ring reset in mid-treelet, rotations off");
    t.rotate_enable = 0;
    void'(finish_build(t, 3));
    start_treelet(t);
    wait_cycles(200);
    #(0.3);
    assert_ring_reset();
    #(60.0);
    release_ring_mid_cycle();
    check_ring_release();
    wait_end(t);
    ring_expect(0, ADDR_CONFIG, 0, 1, value);
    check_status(t);
    run_treelet(finish_build(rotation_tree(80, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, "resets: CONFIG 1 again after ring reset"), 3));

    // Main reset cancels a status crossing
    t = finish_build(numbered(random_tree(40, 0, 0, ""), "resets: status kept across main reset"), 3);
    run_treelet(t);
    kept_pos = ends.size() - 1;
    ring_expect(0, ADDR_STATUS, 0, 1, kept_status);
    ring_expect(0, ADDR_CYCLES, 0, 1, kept_cycles);
    if (confirmed_pos != kept_pos || kept_status != confirmed_word)
      fail($sformatf("STATUS did not settle on treelet %0d: %s", t.number, status_text(kept_status)));
    else if (!status_matches(kept_status, ends[kept_pos], epoch_offset[ends[kept_pos].epoch]))
      fail($sformatf("STATUS of treelet %0d read %s", t.number, status_text(kept_status)));
    if (longint'(kept_cycles) < ends[kept_pos].cycles - 1 || longint'(kept_cycles) > ends[kept_pos].cycles + 1)
      fail($sformatf("CYCLES of treelet %0d read %0d, expected %0d", t.number, kept_cycles, ends[kept_pos].cycles));
    after = single_leaf("resets: ends just before a main reset");
    after.evaluate();
    after.queue_record(0);
    start_treelet(after);
    @(treelet_end);
    if (!after.ended || ends[$].number != after.number)
      fail($sformatf("bench: treelet %0d did not end as expected", after.number));
    // The monitor takes tl_done at the next clk edge. The reset falls 0.4 periods after that
    // edge, well before the status can have crossed to the ring side.
    #(period_ns * 0.4);
    assert_main_reset();
    ends[$].cancelled = 1;
    if ($realtime - done_rise_time > 2.0 * period_ns)
      fail($sformatf("bench: main reset %0.2f ns after tl_done", $realtime - done_rise_time));
    if (ends[$].cycles >= ends[kept_pos].cycles - 2)
      fail("bench: the two treelets around the main reset take the same number of cycles");
    #(40.0);
    release_main_reset();

    // Well past the 12 ring_clk cycles that a crossing may take
    wait_ring(10);
    for (int k = 0; k < 6; k++) begin
      ring_expect(0, ADDR_STATUS, 0, 1, value);
      if (value != kept_status)
        fail($sformatf("STATUS after a main reset cut its crossing read %s, expected %s of treelet %0d", status_text(value),
                       status_text(kept_status), t.number));
      ring_expect(0, ADDR_CYCLES, 0, 1, value);
      if (value != kept_cycles)
        fail($sformatf("CYCLES after a main reset cut its crossing read %0d, expected %0d of treelet %0d", value,
                       kept_cycles, t.number));
      wait_ring(6);
    end
    $display("    main reset %0.2f ns after tl_done of treelet %0d, held 40 ns; STATUS %s and CYCLES %0d of treelet %0d kept",
             main_fall_time - done_rise_time, after.number, status_text(kept_status), kept_cycles, t.number);

    // Both resets from different states
    for (int k = 0; k < 5; k++) begin
      case (k)
        0: begin
          t = finish_build(numbered(random_tree(150, 0, 0, ""), "resets: lost in both resets"), 3);
          start_treelet(t);
          wait_cycles(random_range(20, 300));
        end
        1: begin
          t = finish_build(numbered(random_tree(6, 0, 0, ""), "resets: ends just before both resets"), 3);
          run_treelet(t, 0);
          wait_cycles(random_range(0, 20));
        end
        2: begin
          tag = ring_send(1, ADDR_CONFIG, 1);
          wait_sampled(tag);
          #(real'(random_range(0, 40)));
        end
        default: wait_cycles(random_range(1, 50));
      endcase
      release_at = release_slot($realtime + 40.0);
      delay_until(release_at - 40.0);
      assert_main_reset();
      assert_ring_reset();
      #(40.0);
      release_main_reset();
      release_ring_reset();
      if (k == 4) begin
        early_start_ignored();
        check_ring_release();
        continue;
      end
      after = finish_build(numbered(random_tree(10, 0, 0, ""), $sformatf("resets: tl_start in the first cycle after both resets (%0d)", k)), 3);
      after.number = ++treelet_count;
      prepared = after;
      start_at_release_edge(4);
      mid_cycle();
      if (!after.started) begin
        fail("tl_start at rising edge 4 after rst_n rose, the first cycle after both resets, was not accepted");
        retry_start(after);
      end
      load_driver(after);
      check_ring_release();
      wait_end(after);
      check_status(after);
    end

    // Ring reset soon after CONFIG 0: CONFIG is 1 again from the first ring_clk
    // edge in reset, and tl_start at the third clk edge after it, while the ring
    // reset is still held, has rotations on
    for (int step = 0; step <= 30; step++) begin
      realtime sampled;
      realtime fall;
      t = rotation_tree(15, '{0, 1, 2, 3}, $sformatf("resets: ring reset %0.1f ns after CONFIG 0", 2.0 * step + 0.13));
      if (t.rotations == 0)
        fail($sformatf("generator: %s has no rotation", t.name));
      void'(finish_build(t, 3));
      wait_idle();
      tag = ring_send(1, ADDR_CONFIG, 0);
      wait_sampled(tag);
      sampled = ring_sampled[tag];
      delay_until(sampled + 2.0 * step + 0.13);
      assert_ring_reset();
      fall = $realtime;
      @(posedge ring_clk);
      start_at_edge(t, 3);
      delay_until(fall + 41.0);
      release_ring_mid_cycle();
      check_ring_release();
      wait_end(t);
      check_status(t);
      ring_expect(0, ADDR_CONFIG, 0, 1, value);
    end

    // Test mode: both resets end with their pins, so the ring takes a packet at the first
    // ring_clk edge and tl_start is accepted at the second clk edge
    wait_idle();
    test_mode = 1;
    main_reset_end = 1;
    ring_reset_end = 1;
    release_at = release_slot($realtime + 41.0);
    delay_until(release_at - 41.0);
    assert_main_reset();
    assert_ring_reset();
    #(41.0);
    release_main_reset();
    release_ring_reset();
    after = finish_build(numbered(random_tree(10, 0, 0, ""), "resets: tl_start in the second cycle after both resets in test mode"), 3);
    after.number = ++treelet_count;
    prepared = after;
    start_at_release_edge(2);
    mid_cycle();
    if (!after.started) begin
      fail("tl_start at rising edge 2 after rst_n rose in test mode was not accepted");
      retry_start(after);
    end
    load_driver(after);
    check_ring_release();
    wait_end(after);
    check_status(after);
    test_mode = 0;
    main_reset_end = 3;
    ring_reset_end = 3;
  endtask

  task automatic test_errors();
    logic [31:0] value;
    treelet_c t;
    treelet_c shape;
    treelet_c list[$];
    record_t dup;
    int order[$];
    int missing;
    int pos;
    int first_end;
    int skipped;
    treelet_c next;
    longint limit;

    // Record before tl_start
    t = finish_build(numbered(random_tree(8, 0, 0, ""), "errors: first record offered before tl_start"), 3);
    wait_idle();
    t.number = ++treelet_count;
    load_driver(t);
    wait_cycles(30);
    if (t.accepted != 0)
      fail("record taken before tl_start");
    prepared = t;
    mid_cycle();
    tl_start = 1;
    mid_cycle();
    tl_start = 0;
    wait_end(t);
    check_status(t);

    // Missing record and abort
    shape = numbered(random_tree(16, 0, 0, ""), "errors: missing leaf, aborted");
    missing = 0;
    for (int i = 1024 - 1; i > 0; i--)
      if (shape.present[i] && shape.is_leaf_input(i))
        missing = i;
    t = rebox(shape, "errors: missing leaf, aborted");
    t.present[missing] = 0;
    t.node_count--;
    t.expect_abort = 1;
    void'(finish_build(t, 3));
    start_treelet(t);
    while (t.accepted < t.send.size())
      @(posedge clk);
    wait_cycles(300);
    if (t.ended)
      fail("treelet with a missing record ended");
    t.abort_requested = 1;
    ring_expect(1, ADDR_CONTROL, 1, 1, value);
    wait_end(t, 3000);
    if (!t.aborted)
      fail("abort did not end the treelet");
    check_status(t);
    run_treelet(finish_build(rebox(shape, "errors: clean treelet after abort"), 3));

    // Abort while a record waits on out_valid
    shape = numbered(random_tree(30, 0, 0, ""), "");
    t = finish_build(rebox(shape, "errors: aborted with out_ready low"), 3);
    t.expect_abort = 1;
    ready_mode = 2;
    start_treelet(t);
    limit = cycle + 3000;
    while (t.accepted < t.send.size() || !out_valid) begin
      @(posedge clk);
      if (cycle > limit)
        hang("records not accepted, or no record on out_valid, with out_ready low");
    end
    wait_cycles(100);
    t.abort_requested = 1;
    ring_expect(1, ADDR_CONTROL, 1, 1, value);

    // tl_busy stays high until the record is taken
    wait_cycles(400);
    if (t.ended || !tl_busy || !out_valid)
      fail($sformatf("400 cycles into an abort with out_ready low: tl_busy %b, out_valid %b", tl_busy, out_valid));
    ready_mode = 0;
    limit = cycle + 400;
    while (!t.ended) begin
      @(posedge clk);
      if (cycle > limit)
        hang("the aborted treelet did not end once out_ready rose");
    end
    if (t.records_out == 0)
      fail("the aborted treelet ended before its record on out_valid was taken");

    // tl_start two cycles after tl_busy falls
    next = finish_build(rebox(shape, "errors: same indices after an abort with out_ready low"), 3);
    start_at_edge(next, 2);
    wait_end(next, 5000);
    check_status(next);

    // Stray leaves, parent never sent
    t = new("errors: stray leaves, parent never sent");
    t.add_internal(0, 0, 1, 2);
    t.add_leaf(1, 0, random_box());
    t.add_internal(2, 0, 5, 6);
    t.add_leaf(5, 2, random_box());
    t.add_leaf(6, 2, random_box());
    t.present[2] = 0;
    t.node_count--;
    t.expect_abort = 1;
    void'(finish_build(t, 3));
    start_treelet(t);
    while (t.accepted < t.send.size())
      @(posedge clk);
    wait_cycles(200);
    t.abort_requested = 1;
    ring_expect(1, ADDR_CONTROL, 1, 1, value);
    wait_end(t, 3000);
    check_status(t);
    t = new("errors: parent of the stray leaves, children sent late");
    t.add_internal(0, 0, 1, 2);
    t.add_leaf(1, 0, random_box());
    t.add_internal(2, 0, 5, 6);
    t.add_leaf(5, 2, random_box());
    t.add_leaf(6, 2, random_box());
    t.evaluate();
    t.queue_record(2);
    t.queue_record(0);
    t.queue_record(1);
    t.queue_record(5, 100);
    t.queue_record(6, 3);
    run_treelet(t);

    // Duplicate leaf
    t = numbered(random_tree(12, 0, 0, ""), "errors: duplicate leaf");
    void'(finish_build(t, 3));
    pos = 0;
    while (!t.is_leaf_input(t.send[pos].index))
      pos++;
    dup = t.send[pos];
    dup.box = random_box();
    t.send.insert(pos + 1, dup);
    t.gap.insert(pos + 1, 0);
    t.expect_dup = 1;
    t.expect_index = dup.index;
    run_treelet(t);

    // Duplicate internal record
    shape = numbered(random_tree(12, 0, 0, ""), "errors: duplicate internal node");
    t = rebox(shape, "errors: duplicate internal node");
    t.evaluate();
    internal_then_sides(t, order);
    t.queue_order(order);
    pos = 1;
    dup = t.send[pos];
    dup.child0 = t.send[pos].child1;
    dup.child1 = t.send[pos].child0;
    t.send.insert(pos + 2, dup);
    t.gap.insert(pos + 2, 0);
    t.expect_dup = 1;
    t.expect_index = dup.index;
    run_treelet(t);

    // Duplicate internal record right behind the first, both on the lane in consecutive cycles
    t = rebox(shape, "errors: duplicate internal node back to back");
    t.evaluate();
    internal_then_sides(t, order);
    t.queue_order(order);
    pos = 2;
    dup = t.send[pos];
    dup.child0 = t.send[pos].child1;
    dup.child1 = t.send[pos].child0;
    t.send.insert(pos + 1, dup);
    t.gap.insert(pos + 1, 0);
    t.expect_dup = 1;
    t.expect_index = dup.index;
    run_treelet(t);

    // tl_start while busy
    t = finish_build(numbered(random_tree(20, 0, 0, ""), "errors: tl_start while busy"), 3, 30, 4);
    start_treelet(t);
    wait_cycles(5);
    mid_cycle();
    tl_start = 1;
    mid_cycle();
    tl_start = 0;
    wait_cycles(15);
    if (!t.ended) begin
      mid_cycle();
      tl_start = 1;
      mid_cycle();
      tl_start = 0;
    end
    wait_end(t);
    if (!t.expect_start)
      fail("no tl_start landed while the treelet was busy");
    check_status(t);

    // Count past 2
    t = new("errors: three leaves name node 1 as parent, aborted");
    t.add_internal(0, 0, 1, 2);
    t.add_internal(1, 0, 3, 4);
    t.add_internal(2, 0, 5, 6);
    t.add_leaf(3, 1, random_box());
    t.add_leaf(4, 1, random_box());
    t.add_leaf(5, 1, random_box());
    t.add_leaf(6, 2, random_box());
    t.evaluate();
    t.queue_record(1);
    t.queue_record(2);
    t.queue_record(0);
    t.queue_record(3);
    t.queue_record(4);
    t.queue_record(5, 100);
    t.queue_record(6);
    t.expect_over = 1;
    t.expect_index = 1;
    t.expect_abort = 1;
    start_treelet(t);
    while (t.accepted < t.send.size())
      @(posedge clk);
    wait_cycles(300);
    t.abort_requested = 1;
    ring_expect(1, ADDR_CONTROL, 1, 1, value);
    wait_end(t, 3000);
    check_status(t);
    t = rebox(t, "errors: clean treelet after the overflow");
    t.input_record[5].parent = 2;
    run_treelet(finish_build(t, 3));

    // A count past 2 at every address, in each slice in turn. A treelet starts as soon as the
    // previous one ends, and each must still show its own index in STATUS.
    list.delete();
    for (int a = 0; a < 256; a++)
      list.push_back(stray_treelet(4 * a + a % 4, $sformatf("errors: count past 2 at address %0d of slice %0d", a, a % 4)));
    first_end = ends.size();
    foreach (list[k]) begin
      start_treelet(list[k]);
      wait_end(list[k], 3000);
    end
    check_status(list[$]);
    skipped = 0;
    for (int pos = first_end; pos < ends.size(); pos++)
      if (!ends[pos].shown)
        skipped++;
    $display("OVERFLOW SWEEP %0d treelets, %0d not shown in STATUS", list.size(), skipped);
    if (skipped > 0)
      fail($sformatf("bench: STATUS never showed %0d of the %0d overflow treelets", skipped, list.size()));

    // Two landings in one cycle on a count of 1 at every address, in each slice in turn, with each
    // target's record ahead of its last child. Node 0 cannot take part, so address 0 is taken in
    // slice 1.
    for (int half = 0; half < 2; half++) begin
      int target[$];
      for (int a = 128 * half; a < 128 * (half + 1); a++)
        target.push_back(4 * a + ((a == 0) ? 1 : a % 4));
      t = paired_tree($sformatf("errors: two landings in one cycle on a count of 1, addresses %0d to %0d", 128 * half,
                                128 * half + 127), target, 1);
      foreach (target[k])
        if (!t.present[target[k]] || t.is_leaf_input(target[k]))
          fail($sformatf("generator: node %0d left out of %s", target[k], t.name));
      if (!t.complete)
        fail($sformatf("generator: treelet %s never completes", t.name));
      t.expect_over = 1;
      t.expect_index = target[0];
      run_treelet(t, 1, 8000);
    end
  endtask

  // Node n with two leaves and a stray leaf that names it as parent, under node 0 with one more
  // leaf. The three leaves land a few cycles apart before n's record, so n counts past 2 once.
  function automatic treelet_c stray_treelet(int n, string name);
    treelet_c t;
    int pool[$];
    int c0;
    int c1;
    int stray;
    int other;
    for (int i = 1; i < 1024; i++)
      if (i != n)
        pool.push_back(i);
    shuffle(pool);
    c0 = pool.pop_front();
    c1 = pool.pop_front();
    stray = pool.pop_front();
    other = pool.pop_front();
    t = new(name);
    t.add_internal(n, 0, c0, c1);
    t.add_leaf(c0, n, random_box());
    t.add_leaf(c1, n, random_box());
    t.add_leaf(stray, n, random_box());
    if (n != 0) begin
      t.add_internal(0, 0, n, other);
      t.add_leaf(other, 0, random_box());
    end
    t.evaluate();
    t.queue_record(c0);
    t.queue_record(c1, 4);
    t.queue_record(stray, 4);
    t.queue_record(n, 6);
    if (n != 0) begin
      t.queue_record(other);
      t.queue_record(0);
    end
    t.expect_over = 1;
    t.expect_index = n;
    return t;
  endfunction

  // Sources that reach each node's count: a leaf child in slice 0 to 3, or an internal child
  function automatic void increment_sources(treelet_c t, ref bit covered[1024][5]);
    int child;
    for (int i = 0; i < 1024; i++) begin
      if (!t.present[i] || t.is_leaf_input(i))
        continue;
      for (int k = 0; k < 2; k++) begin
        child = k ? t.input_record[i].child1 : t.input_record[i].child0;
        covered[i][t.is_leaf_input(child) ? slice(child) : 4] = 1;
      end
    end
  endfunction

  // Child leaves with the chosen node's first, its stray, the other strays, then the internal
  // records, so that every bottom node has counted three increments before it is loaded
  function automatic void stray_order(treelet_c t, int first);
    int leaves[$];
    int strays[$];
    int internal[$];
    int parent;
    for (int i = 0; i < 1024; i++) begin
      if (!t.present[i])
        continue;
      if (!t.is_leaf_input(i)) begin
        internal.push_back(i);
        continue;
      end
      parent = t.input_record[i].parent;
      if (t.input_record[parent].child0 != 10'(i) && t.input_record[parent].child1 != 10'(i))
        strays.push_back(i);
      else if (parent == first)
        leaves.push_front(i);
      else
        leaves.push_back(i);
    end
    for (int k = 0; k < strays.size(); k++) begin
      if (t.input_record[strays[k]].parent == 10'(first)) begin
        parent = strays[k];
        strays.delete(k);
        strays.push_front(parent);
        break;
      end
    end
    foreach (leaves[k])
      t.queue_record(leaves[k]);
    foreach (strays[k])
      t.queue_record(strays[k], (k == 1) ? 30 : 0);
    foreach (internal[k])
      t.queue_record(internal[k], (k == 0) ? 40 : 0);
  endfunction

  task automatic test_nodes();
    bit covered[1024][5];
    treelet_c list[$];
    treelet_c t;
    int bottom[$];
    int slice_a[$];
    int slice_b[$];
    int upper[$];
    int need[$];
    int first[8];
    int missing;

    // Every node as parent of a leaf from each slice and of an internal node. Address groups of
    // 32 take turns at the roles, so every index is a bottom node with leaves from slices 0 and 1,
    // one with leaves from slices 2 and 3, and twice an upper node.
    foreach (covered[i, s])
      covered[i][s] = 0;
    for (int k = 0; k < 8; k++) begin
      bottom.delete();
      slice_a.delete();
      slice_b.delete();
      upper.delete();
      for (int i = 1; i < 1024; i++) begin
        case ((k - i / 128 + 8) % 8)
          0: begin
            bottom.push_back(i);
            slice_a.push_back(0);
            slice_b.push_back(1);
          end
          3: begin
            bottom.push_back(i);
            slice_a.push_back(2);
            slice_b.push_back(3);
          end
          1, 5: upper.push_back(i);
          default: ;
        endcase
      end
      t = finish_build(joined_tree($sformatf("nodes: increment sources, set %0d", k), bottom, slice_a, slice_b, 0, upper), k % 4);
      increment_sources(t, covered);
      list.push_back(t);
    end

    // Patches for the pairs that the sets missed
    for (int round = 0; round < 4; round++) begin
      bottom.delete();
      slice_a.delete();
      slice_b.delete();
      upper.delete();
      for (int i = 1; i < 1024; i++) begin
        need.delete();
        for (int s = 0; s < 4; s++)
          if (!covered[i][s])
            need.push_back(s);
        if (need.size() > 0) begin
          bottom.push_back(i);
          slice_a.push_back(need[0]);
          slice_b.push_back((need.size() > 1) ? need[1] : (need[0] + 1) % 4);
        end else if (!covered[i][4]) begin
          upper.push_back(i);
        end
      end
      if (bottom.size() + upper.size() == 0)
        break;
      for (int i = 1; i < 1024 && bottom.size() < upper.size() + 2; i++) begin
        bit taken;
        taken = 0;
        foreach (bottom[k])
          taken |= bottom[k] == i;
        foreach (upper[k])
          taken |= upper[k] == i;
        if (!taken) begin
          bottom.push_back(i);
          slice_a.push_back((i + 1) % 4);
          slice_b.push_back((i + 2) % 4);
        end
      end
      t = finish_build(joined_tree($sformatf("nodes: increment sources, patch %0d", round), bottom, slice_a, slice_b, 0, upper), 3);
      increment_sources(t, covered);
      list.push_back(t);
    end

    // Root with leaf children
    for (int s = 0; s < 4; s += 2) begin
      bottom = '{0};
      slice_a = '{s};
      slice_b = '{s + 1};
      upper.delete();
      t = finish_build(joined_tree($sformatf("nodes: root with leaves from slices %0d and %0d", s, s + 1), bottom, slice_a, slice_b, 0, upper), 0);
      increment_sources(t, covered);
      list.push_back(t);
    end

    missing = 0;
    foreach (covered[i, s])
      if (!covered[i][s])
        missing++;
    $display("NODE SWEEP %0d treelets, %0d of 5120 node and source pairs covered", list.size(), 5120 - missing);
    if (missing > 0)
      fail($sformatf("generator: %0d node and source pairs never covered", missing));
    foreach (list[k]) begin
      if (!list[k].complete)
        fail($sformatf("generator: treelet %s never completes", list[k].name));
      start_treelet(list[k]);
      wait_end(list[k], 8000);
    end
    check_status(list[$]);

    // A count past 2 at every node. The first stray of each set goes to a node whose address is
    // 0x55 or 0xaa, a different slice each time, so STATUS shows every bit of the index both ways.
    list.delete();
    for (int k = 0; k < 8; k++)
      first[k] = 4 * ((k < 4) ? 'h55 : 'haa) + k % 4;
    for (int k = 0; k < 8; k++) begin
      bottom = '{first[k]};
      slice_a = '{(first[k] + 1) % 4};
      slice_b = '{(first[k] + 2) % 4};
      upper.delete();
      for (int i = 1; i < 1024; i++) begin
        bit designated;
        designated = 0;
        foreach (first[j])
          designated |= first[j] == i;
        if (!designated && i / 128 == k) begin
          bottom.push_back(i);
          slice_a.push_back((i + 1) % 4);
          slice_b.push_back((i + 2) % 4);
        end
      end
      t = joined_tree($sformatf("nodes: three increments before the record, set %0d", k), bottom, slice_a, slice_b, 1, upper);
      t.evaluate();
      stray_order(t, first[k]);
      t.expect_over = 1;
      t.expect_index = first[k];
      list.push_back(t);
    end
    bottom = '{0};
    slice_a = '{1};
    slice_b = '{2};
    t = joined_tree("nodes: three increments before the root's record", bottom, slice_a, slice_b, 1, upper);
    t.evaluate();
    stray_order(t, 0);
    t.expect_over = 1;
    t.expect_index = 0;
    list.push_back(t);
    foreach (list[k]) begin
      if (!list[k].complete)
        fail($sformatf("generator: treelet %s never completes", list[k].name));
      run_treelet(list[k], 1, 8000);
    end

    // Two landings for one node in one cycle, on a count of 1
    list.delete();
    for (int k = 0; k < 7; k++) begin
      bottom.delete();
      for (int i = 1 + k; i < 1024; i += 7)
        bottom.push_back(i);
      t = paired_tree($sformatf("nodes: two landings in one cycle on a count of 1, set %0d", k), bottom);
      foreach (bottom[j])
        if (!t.present[bottom[j]] || t.is_leaf_input(bottom[j]))
          fail($sformatf("generator: node %0d left out of %s", bottom[j], t.name));
      t.expect_over = 1;
      t.expect_index = bottom[0];
      list.push_back(t);
    end
    foreach (list[k]) begin
      if (!list[k].complete)
        fail($sformatf("generator: treelet %s never completes", list[k].name));
      run_treelet(list[k], 1, 8000);
    end
  endtask

  task automatic test_boundary();
    treelet_c list[$];
    treelet_c t;
    for (int k = 0; k < 18; k++) begin
      t = numbered(random_tree(random_range(1, 40), $urandom % 3, 0, ""), $sformatf("boundary %0d, variant %0d", k, k % 3));
      list.push_back(finish_build(t, 3, (k % 4 == 3) ? 20 : 0, 3));
    end
    start_treelet(list[0]);
    for (int k = 1; k < list.size(); k++) begin
      @(treelet_end);
      if (!list[k - 1].ended)
        fail("bench: wrong treelet ended");
      #(period_ns * 0.25);
      list[k].number = ++treelet_count;
      case (k % 3)
        0: begin
          // Records right after tl_start
          prepared = list[k];
          tl_start = 1;
          load_driver(list[k]);
          mid_cycle();
          tl_start = 0;
        end
        1: begin
          // Records held before tl_start
          load_driver(list[k]);
          repeat (random_range(1, 5))
            mid_cycle();
          prepared = list[k];
          tl_start = 1;
          mid_cycle();
          tl_start = 0;
        end
        default: begin
          // tl_start right after tl_done
          prepared = list[k];
          tl_start = 1;
          mid_cycle();
          tl_start = 0;
          load_driver(list[k]);
        end
      endcase
      if (!list[k].started)
        fail($sformatf("tl_start of treelet %0d was not accepted", list[k].number));
    end
    wait_end(list[$]);
    check_status(list[$]);
  endtask

  // Candidate units for the evaluator's area units and its choice. A unit is kept only when the
  // model gives it the rotation it was built for, and the rest are counted as skipped.

  task automatic run_units(candidate_plan_c plan, string what);
    unit_t part[$];
    int first;
    first = 0;
    while (first < plan.units.size()) begin
      part.delete();
      for (int k = first; k < plan.units.size() && k < first + 168; k++)
        part.push_back(plan.units[k]);
      run_treelet(finish_build(unit_tree(part, $sformatf("candidates: %s, units %0d to %0d", what, first,
                                                         first + part.size() - 1)), 3));
      first += part.size();
    end
    plan.units.delete();
  endtask

  task automatic test_candidates();
    candidate_plan_c plan;
    int ties;
    plan = new();

    // Every area vector as the winning candidate in each area unit
    foreach (vector_boxes[k])
      for (int c = 0; c < 2; c++)
        void'(plan.add_winner(c, (k + c) % 2, vector_boxes[k], vector_boxes[k]));
    run_units(plan, "area vectors");

    plan.near_extents();
    plan.round_up_extents();
    run_units(plan, "near-path extents");
    plan.far_extents();
    run_units(plan, "far-path and smallest extents");
    plan.product_sums();
    run_units(plan, "product sums");
    plan.feed_unions();
    run_units(plan, "feed unions one bit apart");

    ties = plan.ties;
    plan.savings();
    plan.infinite_old();
    if (plan.missed > 0)
      fail($sformatf("generator: %0d infinite old area cases are no tie won by the first candidate", plan.missed));
    if (plan.ties == ties)
      fail("generator: no tie between qualifying candidates");
    run_units(plan, "savings compared");

    $display("CANDIDATES %0d units, rotation 0: %0d, 1: %0d, 2: %0d, 3: %0d, %0d ties, %0d skipped",
             plan.count, plan.rotations[0], plan.rotations[1], plan.rotations[2], plan.rotations[3],
             plan.ties, plan.skipped);
    foreach (plan.rotations[k])
      if (plan.rotations[k] == 0)
        fail($sformatf("generator: no candidate unit takes rotation %0d", k));
  endtask

  // Run

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "rotations": test_rotations();
      "conflicts": test_conflicts();
      "contexts": test_contexts();
      "latency": test_latency();
      "chain": test_chain();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "resets": test_resets();
      "errors": test_errors();
      "boundary": test_boundary();
      "nodes": test_nodes();
      "candidates": test_candidates();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : run
    int hash;
    realtime limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // A second test can follow in the same run
    if (!$value$plusargs("also=%s", also_name))
      also_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    hash = seed;
    for (int k = 0; k < test_name.len(); k++)
      hash = hash * 31 + test_name[k];
    if (hash < 0)
      hash = -hash;
    // Ring phase clear of clk edges
    ring_offset_ns = real'(hash % 10) + 0.1 * real'(1 + (hash / 10) % 4) + ((hash % 3 == 0) ? 0.5 : 0.0);
    void'($urandom(seed * 7919 + hash % 1000));
    background_state = 32'(seed * 2654435761 + hash) | 32'h1;
    ring_station = 4'(1 + hash % 14);
    limit_ns = (also_name == "") ? 100000.0 : 200000.0;
    $display("RUN test %s%s seed %0d clk %0.2f ns ring %0.1f ns offset %0.2f ns station %0d",
             test_name, (also_name == "") ? "" : {" then ", also_name}, seed, period_ns, ring_period_ns,
             ring_offset_ns, ring_station);
    clocks_on = 1;

    fork
      begin
        #(limit_ns);
        fail($sformatf("run watchdog: %0.0f ns", limit_ns));
        end_run();
      end
    join_none

    check_vectors();

    // Both resets, released at mid-cycle
    #(0.2);
    rst_n = 0;
    ring_rst_n = 0;
    main_fall_time = $realtime;
    #(60.0);
    checking = 1;
    ring_probe = test_name == "resets";
    ring_quiet_until = ring_probe ? 0.0 : 120.0;
    release_ring_mid_cycle();
    release_main_mid_cycle();
    wait_cycles(20);

    run_test(test_name);
    if (also_name != "") begin
      wait_idle();
      run_test(also_name);
    end

    wait_idle();
    wait_ring(4);
    $display("RING %0d STATUS reads, %0d CYCLES reads, %0d packets forwarded", status_reads, cycles_reads, forwarded);
    end_run();
  end

endmodule
