// Slice partition: a quarter of the nodes with their SRAMs and state
//
// The slice holds the box and link words of 256 nodes in three SRAMs and their
// state in flops. Write-lane ops update the SRAMs through the lane flop, the area
// pipe and the link queue, and landing increments make internal nodes ready. The
// picker offers ready nodes, the fetch port serves the evaluator's operand reads,
// and the emitter sends every dirty node to the output stage.
module rfu_slice
  import rfu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [1:0]                       scan_in,
  output logic [1:0]                       scan_out,
  input  logic [1:0]                       slice_id,

  input  logic                             clear,
  input  logic                             emit_enable,

  // Write lane
  input  logic                             wr_valid,
  input  logic [2:0]                       wr_kind,
  input  logic [ADDR_BITS-1:0]             wr_addr,
  input  logic [CTX_BITS-1:0]              wr_ctx,
  input  logic [BOX_BITS-1:0]              wr_box,
  input  logic [LINK_BITS-1:0]             wr_link,
  output logic                             wr_room,
  output logic                             in_room,

  // Commits
  output logic                             commit_valid,
  output logic                             commit_leaf,
  output logic                             commit_token,
  output logic [ADDR_BITS-1:0]             commit_addr,
  output logic [CTX_BITS-1:0]              commit_ctx,
  output logic [INDEX_BITS-1:0]            commit_parent,

  // Landing increments
  input  logic [INC_SOURCES-1:0]           inc_valid,
  input  logic [INC_SOURCES*ADDR_BITS-1:0] inc_addr,

  // Offer
  output logic                             offer_valid,
  output logic [ADDR_BITS-1:0]             offer_addr,
  output logic [LINK_BITS-1:0]             offer_link,
  input  logic                             offer_take,

  // Fetch reads
  input  logic                             rd_valid_in,
  input  logic [ADDR_BITS-1:0]             rd_addr,
  input  logic                             rd_box,
  input  logic                             rd_link,
  input  logic [TAG_BITS-1:0]              rd_tag_in,
  output logic                             rd_room,
  output logic                             rd_valid,
  output logic [TAG_BITS-1:0]              rd_tag,
  output logic [BOX_BITS-1:0]              rd_data_box,
  output logic [LINK_BITS-1:0]             rd_data_link,

  // Records
  output logic                             rec_valid,
  output logic                             rec_next,
  output logic [INDEX_BITS-1:0]            rec_index,
  output logic [BOX_BITS-1:0]              rec_box,
  output logic [LINK_BITS-1:0]             rec_link,
  input  logic                             rec_take,

  output logic                             idle,
  output logic                             err_dup_valid,
  output logic                             err_over_valid,
  output logic [ADDR_BITS-1:0]             err_addr
);

  // SRAMs
  logic                   box_sram_enable;
  logic                   box_sram_write;
  logic [ADDR_BITS-1:0]   box_sram_addr;
  logic [BOX_BITS-1:0]    box_data;
  logic [BOX_BITS-1:0]    box_read_data;

  logic                   link_sram_enable;
  logic                   link_sram_write;
  logic [ADDR_BITS-1:0]   link_sram_addr;
  logic [63:0]            link_data;
  logic [63:0]            link_read_word;
  logic [LINK_BITS-1:0]   link_read_data;

  rfu_sram_256x128 u_box_high (
    .clk        (clk),
    .enable     (box_sram_enable),
    .write      (box_sram_write),
    .addr       (box_sram_addr),
    .write_data (box_data[127:0]),
    .read_data  (box_read_data[127:0])
  );

  rfu_sram_256x64 u_box_low (
    .clk        (clk),
    .enable     (box_sram_enable),
    .write      (box_sram_write),
    .addr       (box_sram_addr),
    .write_data (box_data[BOX_BITS-1:128]),
    .read_data  (box_read_data[BOX_BITS-1:128])
  );

  rfu_sram_256x64 u_link (
    .clk        (clk),
    .enable     (link_sram_enable),
    .write      (link_sram_write),
    .addr       (link_sram_addr),
    .write_data (link_data),
    .read_data  (link_read_word)
  );

  assign link_read_data = link_read_word[LINK_BITS-1:0];

  assign rd_data_box = box_read_data;
  assign rd_data_link = link_read_data;

  // Write lane and area pipe
  logic                   record_valid;
  logic                   record_internal;
  logic [ADDR_BITS-1:0]   record_addr;
  logic                   record_kill;
  logic                   arrival_valid;

  logic                   box_claim;
  logic                   box_write;
  logic [ADDR_BITS-1:0]   box_addr;

  logic                   lane_claim;
  logic                   lane_valid;
  logic [2:0]             lane_kind;
  logic [ADDR_BITS-1:0]   lane_addr;
  logic [CTX_BITS-1:0]    lane_ctx;
  logic [LINK_BITS-1:0]   lane_link;

  logic                   leaf_valid;
  logic [ADDR_BITS-1:0]   leaf_addr;
  logic [LINK_BITS-1:0]   leaf_link;
  logic [BOX_BITS-1:0]    leaf_box;
  logic                   leaf_sent;
  logic [2:0]             leaf_count;

  logic                   hold_valid;
  logic [CTX_BITS-1:0]    hold_ctx;
  logic [AREA_BITS-1:0]   hold_area;

  logic                   lane_busy;

  rfu_slice_lane u_lane (
    .clk             (clk),
    .rst             (rst),
    .wr_valid        (wr_valid),
    .wr_kind         (wr_kind),
    .wr_addr         (wr_addr),
    .wr_ctx          (wr_ctx),
    .wr_box          (wr_box),
    .wr_link         (wr_link),
    .record_valid    (record_valid),
    .record_internal (record_internal),
    .record_addr     (record_addr),
    .record_kill     (record_kill),
    .box_claim       (box_claim),
    .box_write       (box_write),
    .box_addr        (box_addr),
    .box_data        (box_data),
    .lane_claim      (lane_claim),
    .lane_valid      (lane_valid),
    .lane_kind       (lane_kind),
    .lane_addr       (lane_addr),
    .lane_ctx        (lane_ctx),
    .lane_link       (lane_link),
    .leaf_valid      (leaf_valid),
    .leaf_addr       (leaf_addr),
    .leaf_link       (leaf_link),
    .leaf_box        (leaf_box),
    .leaf_count      (leaf_count),
    .hold_valid      (hold_valid),
    .hold_ctx        (hold_ctx),
    .hold_area       (hold_area),
    .busy            (lane_busy)
  );

  // Link queue
  logic                   link_claim;
  logic                   link_enable;
  logic                   link_write;
  logic [ADDR_BITS-1:0]   link_addr;

  logic                   write_valid;
  logic                   write_written;
  logic                   write_dirty;
  logic [ADDR_BITS-1:0]   write_addr;

  logic                   link_busy;
  logic                   full_waiting;
  logic                   fetch_first;

  rfu_slice_link u_link_queue (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .fetch_first    (fetch_first),
    .leaf_valid     (leaf_valid),
    .leaf_addr      (leaf_addr),
    .leaf_link      (leaf_link),
    .leaf_count     (leaf_count),
    .leaf_sent      (leaf_sent),
    .lane_claim     (lane_claim),
    .lane_valid     (lane_valid),
    .lane_kind      (lane_kind),
    .lane_addr      (lane_addr),
    .lane_ctx       (lane_ctx),
    .lane_link      (lane_link),
    .hold_valid     (hold_valid),
    .hold_ctx       (hold_ctx),
    .hold_area      (hold_area),
    .link_claim     (link_claim),
    .link_enable    (link_enable),
    .link_write     (link_write),
    .link_addr      (link_addr),
    .link_data      (link_data),
    .link_read_data (link_read_data[LINK_BITS-1:LINK_CHILD0_LSB]),
    .write_valid    (write_valid),
    .write_written  (write_written),
    .write_dirty    (write_dirty),
    .write_addr     (write_addr),
    .commit_valid   (commit_valid),
    .commit_leaf    (commit_leaf),
    .commit_token   (commit_token),
    .commit_addr    (commit_addr),
    .commit_ctx     (commit_ctx),
    .commit_parent  (commit_parent),
    .wr_room        (wr_room),
    .full_waiting   (full_waiting),
    .busy           (link_busy)
  );

  // Node state
  logic                   emit_go;
  logic [ADDR_BITS-1:0]   emit_addr;
  logic                   pick_go;
  logic [ADDR_BITS-1:0]   pick_addr;
  logic [255:0]           ready;
  logic [255:0]           dirty;
  logic                   inc_busy;

  assign arrival_valid = wr_valid & ((wr_kind == OP_LEAF) | (wr_kind == OP_INNER));

  rfu_slice_state u_state (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .arrival_valid   (arrival_valid),
    .arrival_addr    (wr_addr),
    .record_valid    (record_valid),
    .record_internal (record_internal),
    .record_addr     (record_addr),
    .record_kill     (record_kill),
    .write_valid     (write_valid),
    .write_written   (write_written),
    .write_dirty     (write_dirty),
    .write_addr      (write_addr),
    .emit_read       (emit_go),
    .emit_addr       (emit_addr),
    .issue_set       (pick_go),
    .issue_addr      (pick_addr),
    .inc_valid       (inc_valid),
    .inc_addr        (inc_addr),
    .ready           (ready),
    .dirty           (dirty),
    .inc_busy        (inc_busy),
    .err_dup_valid   (err_dup_valid),
    .err_over_valid  (err_over_valid),
    .err_addr        (err_addr)
  );

  // Fetch reads
  logic                   fetch_request;
  logic                   fetch_box;
  logic                   fetch_link;
  logic [ADDR_BITS-1:0]   fetch_addr;
  logic                   fetch_go;
  logic                   fetch_busy;

  rfu_slice_fetch u_fetch (
    .clk           (clk),
    .rst           (rst),
    .rd_valid_in   (rd_valid_in),
    .rd_addr       (rd_addr),
    .rd_box        (rd_box),
    .rd_link       (rd_link),
    .rd_tag_in     (rd_tag_in),
    .rd_room       (rd_room),
    .fetch_request (fetch_request),
    .fetch_box     (fetch_box),
    .fetch_link    (fetch_link),
    .fetch_addr    (fetch_addr),
    .fetch_go      (fetch_go),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .busy          (fetch_busy)
  );

  // Ready picker
  logic                   pick_request;
  logic                   any_ready;
  logic                   offer_busy;

  rfu_slice_offer u_offer (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .ready          (ready),
    .pick_request   (pick_request),
    .pick_addr      (pick_addr),
    .pick_go        (pick_go),
    .link_read_data (link_read_data),
    .offer_valid    (offer_valid),
    .offer_addr     (offer_addr),
    .offer_link     (offer_link),
    .offer_take     (offer_take),
    .any_ready      (any_ready),
    .busy           (offer_busy)
  );

  // Record emitter
  logic                   emit_request;
  logic                   emit_buffered;
  logic                   any_dirty;
  logic                   emit_busy;

  rfu_slice_emit u_emit (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .emit_enable    (emit_enable),
    .slice_id       (slice_id),
    .dirty          (dirty),
    .write_valid    (write_valid),
    .write_dirty    (write_dirty),
    .write_addr     (write_addr),
    .write_link     (link_data[LINK_BITS-1:0]),
    .fence          (full_waiting),
    .leaf_valid     (leaf_valid),
    .leaf_addr      (leaf_addr),
    .leaf_box       (leaf_box),
    .leaf_link      (leaf_link),
    .leaf_sent      (leaf_sent),
    .emit_request   (emit_request),
    .emit_addr      (emit_addr),
    .emit_go        (emit_go),
    .emit_buffered  (emit_buffered),
    .box_read_data  (box_read_data),
    .link_read_data (link_read_data),
    .rec_valid      (rec_valid),
    .rec_next       (rec_next),
    .rec_index      (rec_index),
    .rec_box        (rec_box),
    .rec_link       (rec_link),
    .rec_take       (rec_take),
    .any_dirty      (any_dirty),
    .busy           (emit_busy)
  );

  // Port arbiter
  rfu_slice_ports u_ports (
    .box_claim        (box_claim),
    .box_write        (box_write),
    .box_addr         (box_addr),
    .link_claim       (link_claim),
    .link_enable      (link_enable),
    .link_write       (link_write),
    .link_addr        (link_addr),
    .fetch_first      (fetch_first),
    .fetch_request    (fetch_request),
    .fetch_box        (fetch_box),
    .fetch_link       (fetch_link),
    .fetch_addr       (fetch_addr),
    .fetch_go         (fetch_go),
    .emit_request     (emit_request),
    .emit_addr        (emit_addr),
    .emit_go          (emit_go),
    .emit_buffered    (emit_buffered),
    .pick_request     (pick_request),
    .pick_addr        (pick_addr),
    .pick_go          (pick_go),
    .box_sram_enable  (box_sram_enable),
    .box_sram_write   (box_sram_write),
    .box_sram_addr    (box_sram_addr),
    .link_sram_enable (link_sram_enable),
    .link_sram_write  (link_sram_write),
    .link_sram_addr   (link_sram_addr)
  );

  // Input records stay out of the lane for a cycle while a fetch read waits
  // for the box SRAMs. A run of leaves into one slice would otherwise hold
  // the operand sets of every node with a child there until the run ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_room <= 1'b0;
    end else begin
      in_room <= ~(fetch_request & fetch_box & box_claim);
    end
  end

  // Idle
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(any_dirty | any_ready | lane_busy | link_busy | inc_busy | fetch_busy | offer_busy | emit_busy);
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  logic unused_scan;
  logic unused_link_spare;

  assign unused_scan = ^{scan_en, test_mode, scan_in};
  assign unused_link_spare = ^link_read_word[63:LINK_BITS];

endmodule
