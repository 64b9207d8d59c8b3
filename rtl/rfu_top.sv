// Refit and rotation unit, top level
module rfu_top
  import rfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  tl_start,
  output logic                  tl_busy,
  output logic                  tl_done,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [BOX_BITS-1:0]   in_box,
  input  logic [INDEX_BITS-1:0] in_parent,
  input  logic [INDEX_BITS-1:0] in_child0,
  input  logic [INDEX_BITS-1:0] in_child1,
  input  logic [AREA_BITS-1:0]  in_area,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [BOX_BITS-1:0]   out_box,
  output logic [INDEX_BITS-1:0] out_parent,
  output logic [INDEX_BITS-1:0] out_child0,
  output logic [INDEX_BITS-1:0] out_child1,
  output logic [AREA_BITS-1:0]  out_area,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [3:0]            ring_station,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic [3:0]            ring_in_station,
  input  logic [3:0]            ring_in_address,
  input  logic [31:0]           ring_in_data,
  input  logic [1:0]            ring_in_response,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic [3:0]            ring_out_station,
  output logic [3:0]            ring_out_address,
  output logic [31:0]           ring_out_data,
  output logic [1:0]            ring_out_response,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // Main reset
  logic rst_n_sync;
  logic rst;

  rfu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

  // Slice buses, slice s in slot s
  logic [3:0]                          slice_wr_valid;
  logic [4*3-1:0]                      slice_wr_kind;
  logic [4*ADDR_BITS-1:0]              slice_wr_addr;
  logic [4*CTX_BITS-1:0]               slice_wr_ctx;
  logic [4*BOX_BITS-1:0]               slice_wr_box;
  logic [4*LINK_BITS-1:0]              slice_wr_link;
  logic [3:0]                          slice_wr_room;
  logic [3:0]                          slice_in_room;
  logic [3:0]                          slice_commit_valid;
  logic [3:0]                          slice_commit_leaf;
  logic [3:0]                          slice_commit_token;
  logic [4*ADDR_BITS-1:0]              slice_commit_addr;
  logic [4*CTX_BITS-1:0]               slice_commit_ctx;
  logic [4*INDEX_BITS-1:0]             slice_commit_parent;
  logic [4*INC_SOURCES-1:0]            slice_inc_valid;
  logic [4*INC_SOURCES*ADDR_BITS-1:0]  slice_inc_addr;
  logic [3:0]                          slice_offer_valid;
  logic [4*ADDR_BITS-1:0]              slice_offer_addr;
  logic [4*LINK_BITS-1:0]              slice_offer_link;
  logic [3:0]                          slice_offer_take;
  logic [3:0]                          slice_rd_valid_in;
  logic [4*ADDR_BITS-1:0]              slice_rd_addr;
  logic [3:0]                          slice_rd_box;
  logic [3:0]                          slice_rd_link;
  logic [4*TAG_BITS-1:0]               slice_rd_tag_in;
  logic [3:0]                          slice_rd_room;
  logic [3:0]                          slice_rd_valid;
  logic [4*TAG_BITS-1:0]               slice_rd_tag;
  logic [4*BOX_BITS-1:0]               slice_rd_data_box;
  logic [4*LINK_BITS-1:0]              slice_rd_data_link;
  logic [3:0]                          slice_rec_valid;
  logic [3:0]                          slice_rec_next;
  logic [4*INDEX_BITS-1:0]             slice_rec_index;
  logic [4*BOX_BITS-1:0]               slice_rec_box;
  logic [4*LINK_BITS-1:0]              slice_rec_link;
  logic [3:0]                          slice_rec_take;
  logic [3:0]                          slice_idle;
  logic [3:0]                          slice_err_dup_valid;
  logic [3:0]                          slice_err_over_valid;
  logic [4*ADDR_BITS-1:0]              slice_err_addr;

  // Evaluator buses
  logic                  rotate_enable;
  logic                  issue_valid;
  logic [SET_BITS-1:0]   issue_set;
  logic [CTX_BITS-1:0]   issue_ctx;
  logic [INDEX_BITS-1:0] issue_index;
  logic [LINK_BITS-1:0]  issue_link;
  logic [3:0]            lane_valid;
  logic [4*TAG_BITS-1:0] lane_tag;
  logic [OPERAND_SETS-1:0] lane_last;
  logic [OPERAND_SETS*6-1:0] slot_arrive;
  logic [4*BOX_BITS-1:0] lane_box;
  logic [4*LINK_BITS-1:0] lane_link;
  logic                  set_free;
  logic [SET_BITS-1:0]   set_free_id;
  logic                  launch_allow;
  logic                  launch;

  // Results and early unions, one copy for each half of the write crossbar,
  // north (0) and south (1)
  logic [1:0]            nbox_valid;
  logic [CTX_BITS-1:0]   nbox_ctx [2];
  logic [INDEX_BITS-1:0] nbox_index [2];
  logic [BOX_BITS-1:0]   nbox_box [2];
  logic [1:0]            pick_rotated;
  logic [1:0]            pick_y_slice [2];
  logic [1:0]            res_valid;
  logic [CTX_BITS-1:0]   res_ctx [2];
  logic [1:0]            res_rotated;
  logic [1:0]            res_rotation [2];
  logic [INDEX_BITS-1:0] res_n_index [2];
  logic [LINK_BITS-1:0]  res_n_link [2];
  logic [INDEX_BITS-1:0] res_y_index [2];
  logic [BOX_BITS-1:0]   res_y_box [2];
  logic [LINK_BITS-1:0]  res_y_link [2];
  logic [INDEX_BITS-1:0] res_x_index [2];
  logic [LINK_BITS-1:0]  res_x_link [2];
  logic [INDEX_BITS-1:0] res_g_index [2];

  // Control and station
  logic                  clear;
  logic                  run;
  logic                  open_next;
  logic                  emit_enable;
  logic                  config_rotate;
  logic                  abort_pulse;
  logic                  status_valid;
  logic                  status_aborted;
  logic [2:0]            status_flags;
  logic [INDEX_BITS-1:0] status_index;
  logic [31:0]           status_cycles;
  logic                  busy;
  logic                  done;
  logic                  root_landed;
  logic                  issue_empty;
  logic                  sequencer_empty;
  logic                  lanes_empty;
  logic                  increments_empty;
  logic                  input_empty;
  logic                  output_empty;
  logic [CONTEXTS-1:0]   context_busy;

  // Input stage
  logic                  ready;
  logic                  record_valid;
  logic [1:0]            record_slice;
  logic [2:0]            record_kind;
  logic [ADDR_BITS-1:0]  record_addr;
  logic [BOX_BITS-1:0]   record_box;
  logic [LINK_BITS-1:0]  record_link;
  logic                  record_pop;

  rfu_top_input u_input (
    .clk        (clk),
    .rst        (rst),
    .open_next  (open_next),
    .flush      (clear),
    .in_valid   (in_valid),
    .in_ready   (ready),
    .in_index   (in_index),
    .in_box     (in_box),
    .in_parent  (in_parent),
    .in_child0  (in_child0),
    .in_child1  (in_child1),
    .head_valid (record_valid),
    .head_slice (record_slice),
    .head_kind  (record_kind),
    .head_addr  (record_addr),
    .head_box   (record_box),
    .head_link  (record_link),
    .head_pop   (record_pop),
    .empty      (input_empty)
  );

  // Treelet control
  rfu_top_control u_control (
    .clk            (clk),
    .rst            (rst),
    .tl_start       (tl_start),
    .tl_busy        (busy),
    .tl_done        (done),
    .config_rotate  (config_rotate),
    .abort_pulse    (abort_pulse),
    .rotate_enable  (rotate_enable),
    .clear          (clear),
    .run            (run),
    .open_next      (open_next),
    .emit_enable    (emit_enable),
    .root_landed    (root_landed),
    .slice_idle     (slice_idle),
    .core_empty     (issue_empty & sequencer_empty & lanes_empty & increments_empty),
    .input_empty    (input_empty),
    .input_ready    (ready),
    .output_empty   (output_empty),
    .err_dup_valid  (slice_err_dup_valid),
    .err_over_valid (slice_err_over_valid),
    .err_addr       (slice_err_addr),
    .status_valid   (status_valid),
    .status_aborted (status_aborted),
    .status_flags   (status_flags),
    .status_index   (status_index),
    .status_cycles  (status_cycles)
  );

  // Outputs read 0 from the moment rst_n falls. The west and east ports get
  // copies of the synchronized reset, each placed beside its ports, since
  // one flop cannot reach the north, west and east edges within their output
  // budgets. Each copy is taken from the previous one so that synthesis
  // keeps them apart, and the ports open one and two cycles after the rest
  // of the unit, when they still read 0 anyway.
  if (1) begin : west_reset_sync
    logic stable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stable <= 1'b0;
      end else begin
        stable <= rst_n_sync;
      end
    end
  end

  if (1) begin : east_reset_sync
    logic stable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stable <= 1'b0;
      end else begin
        stable <= west_reset_sync.stable;
      end
    end
  end

  assign tl_busy = busy & rst_n_sync;
  assign tl_done = done & rst_n_sync;
  assign in_ready = ready & (test_mode ? rst_n : west_reset_sync.stable);

  // Issue arbiter
  rfu_top_issue u_issue (
    .clk          (clk),
    .rst          (rst),
    .enable       (run),
    .offer_valid  (slice_offer_valid),
    .offer_addr   (slice_offer_addr),
    .offer_link   (slice_offer_link),
    .offer_take   (slice_offer_take),
    .rd_room      (slice_rd_room),
    .inc_valid    (slice_inc_valid),
    .context_busy (context_busy),
    .set_free     (set_free),
    .set_free_id  (set_free_id),
    .issue_valid  (issue_valid),
    .issue_set    (issue_set),
    .issue_ctx    (issue_ctx),
    .issue_index  (issue_index),
    .issue_link   (issue_link),
    .empty        (issue_empty)
  );

  // Fetch sequencer and read lanes
  rfu_top_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .rotate_enable (rotate_enable),
    .issue_valid   (issue_valid),
    .issue_set     (issue_set),
    .issue_left    (issue_link[LINK_CHILD0_LSB +: INDEX_BITS]),
    .issue_right   (issue_link[LINK_CHILD1_LSB +: INDEX_BITS]),
    .rd_valid_in   (slice_rd_valid_in),
    .rd_addr       (slice_rd_addr),
    .rd_box        (slice_rd_box),
    .rd_link       (slice_rd_link),
    .rd_tag_in     (slice_rd_tag_in),
    .rd_room       (slice_rd_room),
    .rd_valid      (slice_rd_valid),
    .rd_tag        (slice_rd_tag),
    .rd_data_box   (slice_rd_data_box),
    .rd_data_link  (slice_rd_data_link),
    .lane_valid    (lane_valid),
    .lane_tag      (lane_tag),
    .lane_box      (lane_box),
    .lane_link     (lane_link),
    .lane_last     (lane_last),
    .slot_arrive   (slot_arrive),
    .empty         (sequencer_empty)
  );

  // Write lanes, one half along the north and one along the south edge. Half
  // h drives the lanes of slices 2h and 2h + 1, whose lane pins face that
  // edge.
  logic [1:0]             half_launch_allow;
  logic [1:0]             half_record_pop;
  logic [1:0]             half_empty;
  logic [1:0]             half_wr_room [2];
  logic [1:0]             half_in_room [2];
  logic [1:0]             half_wr_valid [2];
  logic [2*3-1:0]         half_wr_kind [2];
  logic [2*ADDR_BITS-1:0] half_wr_addr [2];
  logic [2*CTX_BITS-1:0]  half_wr_ctx [2];
  logic [2*BOX_BITS-1:0]  half_wr_box [2];
  logic [2*LINK_BITS-1:0] half_wr_link [2];

  for (genvar half = 0; half < 2; half++) begin : g_lanes
    rfu_top_write_lanes #(
      .SIDE (half)
    ) u_write_lanes (
      .clk          (clk),
      .rst          (rst),
      .nbox_valid   (nbox_valid[half]),
      .nbox_ctx     (nbox_ctx[half]),
      .nbox_index   (nbox_index[half]),
      .nbox_box     (nbox_box[half]),
      .pick_rotated (pick_rotated[half]),
      .pick_y_slice (pick_y_slice[half]),
      .res_valid    (res_valid[half]),
      .res_ctx      (res_ctx[half]),
      .res_n_index  (res_n_index[half]),
      .res_n_link   (res_n_link[half]),
      .res_y_index  (res_y_index[half]),
      .res_y_box    (res_y_box[half]),
      .res_y_link   (res_y_link[half]),
      .res_x_index  (res_x_index[half]),
      .res_x_link   (res_x_link[half]),
      .res_g_index  (res_g_index[half]),
      .launch       (launch),
      .launch_allow (half_launch_allow[half]),
      .record_valid (record_valid & run),
      .record_slice (record_slice),
      .record_kind  (record_kind),
      .record_addr  (record_addr),
      .record_box   (record_box),
      .record_link  (record_link),
      .record_pop   (half_record_pop[half]),
      .wr_room      (half_wr_room[half]),
      .in_room      (half_in_room[half]),
      .wr_valid     (half_wr_valid[half]),
      .wr_kind      (half_wr_kind[half]),
      .wr_addr      (half_wr_addr[half]),
      .wr_ctx       (half_wr_ctx[half]),
      .wr_box       (half_wr_box[half]),
      .wr_link      (half_wr_link[half]),
      .empty        (half_empty[half])
    );

    for (genvar j = 0; j < 2; j++) begin : g_lane
      localparam int S = 2 * half + j;

      assign half_wr_room[half][j] = slice_wr_room[S];
      assign half_in_room[half][j] = slice_in_room[S];
      assign slice_wr_valid[S] = half_wr_valid[half][j];
      assign slice_wr_kind[S * 3 +: 3] = half_wr_kind[half][j * 3 +: 3];
      assign slice_wr_addr[S * ADDR_BITS +: ADDR_BITS] = half_wr_addr[half][j * ADDR_BITS +: ADDR_BITS];
      assign slice_wr_ctx[S * CTX_BITS +: CTX_BITS] = half_wr_ctx[half][j * CTX_BITS +: CTX_BITS];
      assign slice_wr_box[S * BOX_BITS +: BOX_BITS] = half_wr_box[half][j * BOX_BITS +: BOX_BITS];
      assign slice_wr_link[S * LINK_BITS +: LINK_BITS] = half_wr_link[half][j * LINK_BITS +: LINK_BITS];
    end
  end

  assign launch_allow = &half_launch_allow;
  assign record_pop = |half_record_pop;
  assign lanes_empty = &half_empty;

  // Contexts and increment network
  rfu_top_increments u_increments (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .issue_valid   (issue_valid),
    .issue_ctx     (issue_ctx),
    .issue_index   (issue_index),
    .issue_parent  (issue_link[LINK_PARENT_LSB +: INDEX_BITS]),
    .res_valid     (res_valid[0]),
    .res_ctx       (res_ctx[0]),
    .res_rotated   (res_rotated[0]),
    .commit_valid  (slice_commit_valid),
    .commit_leaf   (slice_commit_leaf),
    .commit_token  (slice_commit_token),
    .commit_addr   (slice_commit_addr),
    .commit_ctx    (slice_commit_ctx),
    .commit_parent (slice_commit_parent),
    .inc_valid     (slice_inc_valid),
    .inc_addr      (slice_inc_addr),
    .context_busy  (context_busy),
    .root_landed   (root_landed),
    .empty         (increments_empty)
  );

  // Output stage
  logic                 out_valid_q;

  logic [LINK_BITS-1:0] out_link;
  logic [RECORD_BITS-1:0] west_record;
  logic [RECORD_BITS-1:0] west_record_through;
  logic [RECORD_BITS-1:1] west_record_east;

  // Slices 0 and 2 hold the even indices, so bit 0 of the west record is 0
  // and does not cross
  assign west_record_through = {west_record_east, 1'b0};

  rfu_top_output u_output (
    .clk        (clk),
    .rst        (rst),
    .enable     (emit_enable),
    .rec_valid  (slice_rec_valid),
    .rec_next   (slice_rec_next),
    .rec_index  (slice_rec_index),
    .rec_box    (slice_rec_box),
    .rec_link   (slice_rec_link),
    .rec_take   (slice_rec_take),
    .lane_valid (slice_wr_valid),
    .lane_kind  (slice_wr_kind),
    .out_valid  (out_valid_q),
    .out_ready  (out_ready),
    .out_index  (out_index),
    .out_box    (out_box),
    .out_link   (out_link),
    .west_record  (west_record),
    .west_through (west_record_through),
    .empty      (output_empty)
  );

  assign out_valid = out_valid_q & (test_mode ? rst_n : east_reset_sync.stable);
  assign out_parent = out_link[LINK_PARENT_LSB +: INDEX_BITS];
  assign out_child0 = out_link[LINK_CHILD0_LSB +: INDEX_BITS];
  assign out_child1 = out_link[LINK_CHILD1_LSB +: INDEX_BITS];
  assign out_area = out_link[LINK_AREA_LSB +: AREA_BITS];

  // Slices
  rfu_slice u_slice0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .slice_id       (2'd0),
    .clear          (clear),
    .emit_enable    (emit_enable),
    .wr_valid       (slice_wr_valid[0]),
    .wr_kind        (slice_wr_kind[0 * 3 +: 3]),
    .wr_addr        (slice_wr_addr[0 * ADDR_BITS +: ADDR_BITS]),
    .wr_ctx         (slice_wr_ctx[0 * CTX_BITS +: CTX_BITS]),
    .wr_box         (slice_wr_box[0 * BOX_BITS +: BOX_BITS]),
    .wr_link        (slice_wr_link[0 * LINK_BITS +: LINK_BITS]),
    .wr_room        (slice_wr_room[0]),
    .in_room        (slice_in_room[0]),
    .commit_valid   (slice_commit_valid[0]),
    .commit_leaf    (slice_commit_leaf[0]),
    .commit_token   (slice_commit_token[0]),
    .commit_addr    (slice_commit_addr[0 * ADDR_BITS +: ADDR_BITS]),
    .commit_ctx     (slice_commit_ctx[0 * CTX_BITS +: CTX_BITS]),
    .commit_parent  (slice_commit_parent[0 * INDEX_BITS +: INDEX_BITS]),
    .inc_valid      (slice_inc_valid[0 * INC_SOURCES +: INC_SOURCES]),
    .inc_addr       (slice_inc_addr[0 * INC_SOURCES * ADDR_BITS +: INC_SOURCES * ADDR_BITS]),
    .offer_valid    (slice_offer_valid[0]),
    .offer_addr     (slice_offer_addr[0 * ADDR_BITS +: ADDR_BITS]),
    .offer_link     (slice_offer_link[0 * LINK_BITS +: LINK_BITS]),
    .offer_take     (slice_offer_take[0]),
    .rd_valid_in    (slice_rd_valid_in[0]),
    .rd_addr        (slice_rd_addr[0 * ADDR_BITS +: ADDR_BITS]),
    .rd_box         (slice_rd_box[0]),
    .rd_link        (slice_rd_link[0]),
    .rd_tag_in      (slice_rd_tag_in[0 * TAG_BITS +: TAG_BITS]),
    .rd_room        (slice_rd_room[0]),
    .rd_valid       (slice_rd_valid[0]),
    .rd_tag         (slice_rd_tag[0 * TAG_BITS +: TAG_BITS]),
    .rd_data_box    (slice_rd_data_box[0 * BOX_BITS +: BOX_BITS]),
    .rd_data_link   (slice_rd_data_link[0 * LINK_BITS +: LINK_BITS]),
    .rec_valid      (slice_rec_valid[0]),
    .rec_next       (slice_rec_next[0]),
    .rec_index      (slice_rec_index[0 * INDEX_BITS +: INDEX_BITS]),
    .rec_box        (slice_rec_box[0 * BOX_BITS +: BOX_BITS]),
    .rec_link       (slice_rec_link[0 * LINK_BITS +: LINK_BITS]),
    .rec_take       (slice_rec_take[0]),
    .idle           (slice_idle[0]),
    .err_dup_valid  (slice_err_dup_valid[0]),
    .err_over_valid (slice_err_over_valid[0]),
    .err_addr       (slice_err_addr[0 * ADDR_BITS +: ADDR_BITS])
  );

  rfu_slice u_slice1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .slice_id       (2'd1),
    .clear          (clear),
    .emit_enable    (emit_enable),
    .wr_valid       (slice_wr_valid[1]),
    .wr_kind        (slice_wr_kind[1 * 3 +: 3]),
    .wr_addr        (slice_wr_addr[1 * ADDR_BITS +: ADDR_BITS]),
    .wr_ctx         (slice_wr_ctx[1 * CTX_BITS +: CTX_BITS]),
    .wr_box         (slice_wr_box[1 * BOX_BITS +: BOX_BITS]),
    .wr_link        (slice_wr_link[1 * LINK_BITS +: LINK_BITS]),
    .wr_room        (slice_wr_room[1]),
    .in_room        (slice_in_room[1]),
    .commit_valid   (slice_commit_valid[1]),
    .commit_leaf    (slice_commit_leaf[1]),
    .commit_token   (slice_commit_token[1]),
    .commit_addr    (slice_commit_addr[1 * ADDR_BITS +: ADDR_BITS]),
    .commit_ctx     (slice_commit_ctx[1 * CTX_BITS +: CTX_BITS]),
    .commit_parent  (slice_commit_parent[1 * INDEX_BITS +: INDEX_BITS]),
    .inc_valid      (slice_inc_valid[1 * INC_SOURCES +: INC_SOURCES]),
    .inc_addr       (slice_inc_addr[1 * INC_SOURCES * ADDR_BITS +: INC_SOURCES * ADDR_BITS]),
    .offer_valid    (slice_offer_valid[1]),
    .offer_addr     (slice_offer_addr[1 * ADDR_BITS +: ADDR_BITS]),
    .offer_link     (slice_offer_link[1 * LINK_BITS +: LINK_BITS]),
    .offer_take     (slice_offer_take[1]),
    .rd_valid_in    (slice_rd_valid_in[1]),
    .rd_addr        (slice_rd_addr[1 * ADDR_BITS +: ADDR_BITS]),
    .rd_box         (slice_rd_box[1]),
    .rd_link        (slice_rd_link[1]),
    .rd_tag_in      (slice_rd_tag_in[1 * TAG_BITS +: TAG_BITS]),
    .rd_room        (slice_rd_room[1]),
    .rd_valid       (slice_rd_valid[1]),
    .rd_tag         (slice_rd_tag[1 * TAG_BITS +: TAG_BITS]),
    .rd_data_box    (slice_rd_data_box[1 * BOX_BITS +: BOX_BITS]),
    .rd_data_link   (slice_rd_data_link[1 * LINK_BITS +: LINK_BITS]),
    .rec_valid      (slice_rec_valid[1]),
    .rec_next       (slice_rec_next[1]),
    .rec_index      (slice_rec_index[1 * INDEX_BITS +: INDEX_BITS]),
    .rec_box        (slice_rec_box[1 * BOX_BITS +: BOX_BITS]),
    .rec_link       (slice_rec_link[1 * LINK_BITS +: LINK_BITS]),
    .rec_take       (slice_rec_take[1]),
    .idle           (slice_idle[1]),
    .err_dup_valid  (slice_err_dup_valid[1]),
    .err_over_valid (slice_err_over_valid[1]),
    .err_addr       (slice_err_addr[1 * ADDR_BITS +: ADDR_BITS])
  );

  rfu_slice u_slice2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .slice_id       (2'd2),
    .clear          (clear),
    .emit_enable    (emit_enable),
    .wr_valid       (slice_wr_valid[2]),
    .wr_kind        (slice_wr_kind[2 * 3 +: 3]),
    .wr_addr        (slice_wr_addr[2 * ADDR_BITS +: ADDR_BITS]),
    .wr_ctx         (slice_wr_ctx[2 * CTX_BITS +: CTX_BITS]),
    .wr_box         (slice_wr_box[2 * BOX_BITS +: BOX_BITS]),
    .wr_link        (slice_wr_link[2 * LINK_BITS +: LINK_BITS]),
    .wr_room        (slice_wr_room[2]),
    .in_room        (slice_in_room[2]),
    .commit_valid   (slice_commit_valid[2]),
    .commit_leaf    (slice_commit_leaf[2]),
    .commit_token   (slice_commit_token[2]),
    .commit_addr    (slice_commit_addr[2 * ADDR_BITS +: ADDR_BITS]),
    .commit_ctx     (slice_commit_ctx[2 * CTX_BITS +: CTX_BITS]),
    .commit_parent  (slice_commit_parent[2 * INDEX_BITS +: INDEX_BITS]),
    .inc_valid      (slice_inc_valid[2 * INC_SOURCES +: INC_SOURCES]),
    .inc_addr       (slice_inc_addr[2 * INC_SOURCES * ADDR_BITS +: INC_SOURCES * ADDR_BITS]),
    .offer_valid    (slice_offer_valid[2]),
    .offer_addr     (slice_offer_addr[2 * ADDR_BITS +: ADDR_BITS]),
    .offer_link     (slice_offer_link[2 * LINK_BITS +: LINK_BITS]),
    .offer_take     (slice_offer_take[2]),
    .rd_valid_in    (slice_rd_valid_in[2]),
    .rd_addr        (slice_rd_addr[2 * ADDR_BITS +: ADDR_BITS]),
    .rd_box         (slice_rd_box[2]),
    .rd_link        (slice_rd_link[2]),
    .rd_tag_in      (slice_rd_tag_in[2 * TAG_BITS +: TAG_BITS]),
    .rd_room        (slice_rd_room[2]),
    .rd_valid       (slice_rd_valid[2]),
    .rd_tag         (slice_rd_tag[2 * TAG_BITS +: TAG_BITS]),
    .rd_data_box    (slice_rd_data_box[2 * BOX_BITS +: BOX_BITS]),
    .rd_data_link   (slice_rd_data_link[2 * LINK_BITS +: LINK_BITS]),
    .rec_valid      (slice_rec_valid[2]),
    .rec_next       (slice_rec_next[2]),
    .rec_index      (slice_rec_index[2 * INDEX_BITS +: INDEX_BITS]),
    .rec_box        (slice_rec_box[2 * BOX_BITS +: BOX_BITS]),
    .rec_link       (slice_rec_link[2 * LINK_BITS +: LINK_BITS]),
    .rec_take       (slice_rec_take[2]),
    .idle           (slice_idle[2]),
    .err_dup_valid  (slice_err_dup_valid[2]),
    .err_over_valid (slice_err_over_valid[2]),
    .err_addr       (slice_err_addr[2 * ADDR_BITS +: ADDR_BITS])
  );

  rfu_slice u_slice3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .slice_id       (2'd3),
    .clear          (clear),
    .emit_enable    (emit_enable),
    .wr_valid       (slice_wr_valid[3]),
    .wr_kind        (slice_wr_kind[3 * 3 +: 3]),
    .wr_addr        (slice_wr_addr[3 * ADDR_BITS +: ADDR_BITS]),
    .wr_ctx         (slice_wr_ctx[3 * CTX_BITS +: CTX_BITS]),
    .wr_box         (slice_wr_box[3 * BOX_BITS +: BOX_BITS]),
    .wr_link        (slice_wr_link[3 * LINK_BITS +: LINK_BITS]),
    .wr_room        (slice_wr_room[3]),
    .in_room        (slice_in_room[3]),
    .commit_valid   (slice_commit_valid[3]),
    .commit_leaf    (slice_commit_leaf[3]),
    .commit_token   (slice_commit_token[3]),
    .commit_addr    (slice_commit_addr[3 * ADDR_BITS +: ADDR_BITS]),
    .commit_ctx     (slice_commit_ctx[3 * CTX_BITS +: CTX_BITS]),
    .commit_parent  (slice_commit_parent[3 * INDEX_BITS +: INDEX_BITS]),
    .inc_valid      (slice_inc_valid[3 * INC_SOURCES +: INC_SOURCES]),
    .inc_addr       (slice_inc_addr[3 * INC_SOURCES * ADDR_BITS +: INC_SOURCES * ADDR_BITS]),
    .offer_valid    (slice_offer_valid[3]),
    .offer_addr     (slice_offer_addr[3 * ADDR_BITS +: ADDR_BITS]),
    .offer_link     (slice_offer_link[3 * LINK_BITS +: LINK_BITS]),
    .offer_take     (slice_offer_take[3]),
    .rd_valid_in    (slice_rd_valid_in[3]),
    .rd_addr        (slice_rd_addr[3 * ADDR_BITS +: ADDR_BITS]),
    .rd_box         (slice_rd_box[3]),
    .rd_link        (slice_rd_link[3]),
    .rd_tag_in      (slice_rd_tag_in[3 * TAG_BITS +: TAG_BITS]),
    .rd_room        (slice_rd_room[3]),
    .rd_valid       (slice_rd_valid[3]),
    .rd_tag         (slice_rd_tag[3 * TAG_BITS +: TAG_BITS]),
    .rd_data_box    (slice_rd_data_box[3 * BOX_BITS +: BOX_BITS]),
    .rd_data_link   (slice_rd_data_link[3 * LINK_BITS +: LINK_BITS]),
    .rec_valid      (slice_rec_valid[3]),
    .rec_next       (slice_rec_next[3]),
    .rec_index      (slice_rec_index[3 * INDEX_BITS +: INDEX_BITS]),
    .rec_box        (slice_rec_box[3 * BOX_BITS +: BOX_BITS]),
    .rec_link       (slice_rec_link[3 * LINK_BITS +: LINK_BITS]),
    .rec_take       (slice_rec_take[3]),
    .idle           (slice_idle[3]),
    .err_dup_valid  (slice_err_dup_valid[3]),
    .err_over_valid (slice_err_over_valid[3]),
    .err_addr       (slice_err_addr[3 * ADDR_BITS +: ADDR_BITS])
  );

  // Evaluator
  rfu_eval u_eval (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .rotate_enable (rotate_enable),
    .issue_valid   (issue_valid),
    .issue_set     (issue_set),
    .issue_ctx     (issue_ctx),
    .issue_index   (issue_index),
    .issue_link    (issue_link),
    .lane_valid    (lane_valid),
    .lane_tag      (lane_tag),
    .lane_box      (lane_box),
    .lane_link     (lane_link),
    .lane_last     (lane_last),
    .slot_arrive   (slot_arrive),
    .set_free      (set_free),
    .set_free_id   (set_free_id),
    .launch_allow  (launch_allow),
    .launch        (launch),
    .north_nbox_valid    (nbox_valid[0]),
    .north_nbox_ctx      (nbox_ctx[0]),
    .north_nbox_index    (nbox_index[0]),
    .north_nbox_box      (nbox_box[0]),
    .north_pick_rotated  (pick_rotated[0]),
    .north_pick_y_slice  (pick_y_slice[0]),
    .north_res_valid     (res_valid[0]),
    .north_res_ctx       (res_ctx[0]),
    .north_res_rotated   (res_rotated[0]),
    .north_res_rotation  (res_rotation[0]),
    .north_res_n_index   (res_n_index[0]),
    .north_res_n_link    (res_n_link[0]),
    .north_res_y_index   (res_y_index[0]),
    .north_res_y_box     (res_y_box[0]),
    .north_res_y_link    (res_y_link[0]),
    .north_res_x_index   (res_x_index[0]),
    .north_res_x_link    (res_x_link[0]),
    .north_res_g_index   (res_g_index[0]),
    .south_nbox_valid    (nbox_valid[1]),
    .south_nbox_ctx      (nbox_ctx[1]),
    .south_nbox_index    (nbox_index[1]),
    .south_nbox_box      (nbox_box[1]),
    .south_pick_rotated  (pick_rotated[1]),
    .south_pick_y_slice  (pick_y_slice[1]),
    .south_res_valid     (res_valid[1]),
    .south_res_ctx       (res_ctx[1]),
    .south_res_rotated   (res_rotated[1]),
    .south_res_rotation  (res_rotation[1]),
    .south_res_n_index   (res_n_index[1]),
    .south_res_n_link    (res_n_link[1]),
    .south_res_y_index   (res_y_index[1]),
    .south_res_y_box     (res_y_box[1]),
    .south_res_y_link    (res_y_link[1]),
    .south_res_x_index   (res_x_index[1]),
    .south_res_x_link    (res_x_link[1]),
    .south_res_g_index   (res_g_index[1]),
    .through_record_in  (west_record[RECORD_BITS-1:1]),
    .through_record_out (west_record_east)
  );

  // Register ring station
  rfu_ring_station u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .clk               (clk),
    .main_rst          (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .ring_station      (ring_station),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_station   (ring_in_station),
    .ring_in_address   (ring_in_address),
    .ring_in_data      (ring_in_data),
    .ring_in_response  (ring_in_response),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_station  (ring_out_station),
    .ring_out_address  (ring_out_address),
    .ring_out_data     (ring_out_data),
    .ring_out_response (ring_out_response),
    .config_rotate     (config_rotate),
    .abort_pulse       (abort_pulse),
    .status_valid      (status_valid),
    .status_aborted    (status_aborted),
    .status_flags      (status_flags),
    .status_index      (status_index),
    .status_cycles     (status_cycles)
  );

  // Top chains are stitched after synthesis
  assign scan_out[15:12] = 4'b0000;

  // The increments read the north copy of the result's context
  logic unused;
  assign unused = ^{in_area, res_rotation[0], res_rotation[1], res_valid[1], res_ctx[1],
                    res_rotated[1], scan_in[15:12]};

endmodule
