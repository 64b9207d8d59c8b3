// Write-lane input flop and area pipeline
//
// The lane op is captured in one flop stage. Box words are written from this
// stage straight away, and link-bearing ops other than LEAF go on to the link
// queue. LEAF and NBOX boxes enter rfu_area, and a side pipe carries their
// address, context and links, so four cycles later a LEAF's link word (with its
// area) joins the link queue and an NBOX area fills its hold table entry.
module rfu_slice_lane
  import rfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Lane ports
  input  logic                        wr_valid,
  input  logic [2:0]                  wr_kind,
  input  logic [ADDR_BITS-1:0]        wr_addr,
  input  logic [CTX_BITS-1:0]         wr_ctx,
  input  logic [BOX_BITS-1:0]         wr_box,
  input  logic [LINK_BITS-1:0]        wr_link,

  // Input record check
  output logic                        record_valid,
  output logic                        record_internal,
  output logic [ADDR_BITS-1:0]        record_addr,
  input  logic                        record_kill,

  // Box write
  output logic                        box_claim,
  output logic                        box_write,
  output logic [ADDR_BITS-1:0]        box_addr,
  output logic [BOX_BITS-1:0]         box_data,

  // Link op from the lane
  output logic                        lane_claim,
  output logic                        lane_valid,
  output logic [2:0]                  lane_kind,
  output logic [ADDR_BITS-1:0]        lane_addr,
  output logic [CTX_BITS-1:0]         lane_ctx,
  output logic [LINK_BITS-1:0]        lane_link,

  // LEAF link word from the area pipe
  output logic                        leaf_valid,
  output logic [ADDR_BITS-1:0]        leaf_addr,
  output logic [LINK_BITS-1:0]        leaf_link,
  output logic [BOX_BITS-1:0]         leaf_box,
  output logic [2:0]                  leaf_count,

  // NBOX area for the hold table
  output logic                        hold_valid,
  output logic [CTX_BITS-1:0]         hold_ctx,
  output logic [AREA_BITS-1:0]        hold_area,

  output logic                        busy
);

  localparam int STAGES = AREA_LATENCY;

  // Lane flop
  logic                   stage_valid;
  logic [2:0]             stage_kind;
  logic [ADDR_BITS-1:0]   stage_addr;
  logic [CTX_BITS-1:0]    stage_ctx;
  logic [BOX_BITS-1:0]    stage_box;
  logic [LINK_BITS-1:0]   stage_link;

  // The area unit gets its own copy of the box, loaded only for the ops that
  // take an area, because the SRAM write pins stand at the far edge of the
  // slice and their buffers would otherwise sit on the area unit's first
  // stage.
  logic [BOX_BITS-1:0] area_box;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      stage_kind <= wr_kind;
      stage_addr <= wr_addr;
      stage_ctx <= wr_ctx;
      stage_box <= wr_box;
      stage_link <= wr_link;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid & ((wr_kind == OP_LEAF) | (wr_kind == OP_NBOX))) begin
      area_box <= wr_box;
    end
  end

  // Op decode
  logic is_leaf;
  logic is_inner;
  logic is_nbox;
  logic is_full;
  logic is_link_op;

  assign is_leaf = stage_kind == OP_LEAF;
  assign is_inner = stage_kind == OP_INNER;
  assign is_nbox = stage_kind == OP_NBOX;
  assign is_full = stage_kind == OP_FULL;
  assign is_link_op = (stage_kind == OP_INNER) | (stage_kind == OP_NLINK) | (stage_kind == OP_FULL) |
                      (stage_kind == OP_LINK) | (stage_kind == OP_SETPARENT);

  assign record_valid = stage_valid & (is_leaf | is_inner);
  assign record_internal = is_inner;
  assign record_addr = stage_addr;

  // Box write; claim ignores the duplicate check to keep the port arbiter shallow
  assign box_claim = stage_valid & (is_leaf | is_nbox | is_full);
  assign box_write = box_claim & ~(is_leaf & record_kill);
  assign box_addr = stage_addr;
  assign box_data = stage_box;

  // Link op to the queue; INNER stores area 0
  assign lane_claim = stage_valid & is_link_op;
  assign lane_valid = lane_claim & ~(is_inner & record_kill);
  assign lane_kind = stage_kind;
  assign lane_addr = stage_addr;
  assign lane_ctx = stage_ctx;
  assign lane_link = is_inner ? {{AREA_BITS{1'b0}}, stage_link[LINK_AREA_LSB-1:0]} : stage_link;

  // Area pipe
  logic                 area_in;
  logic                 area_out_valid;
  logic [AREA_BITS-1:0] area_out;

  assign area_in = stage_valid & ((is_leaf & ~record_kill) | is_nbox);

  rfu_area u_area (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (area_in),
    .in_box    (area_box),
    .out_valid (area_out_valid),
    .out_area  (area_out)
  );

  // Side pipe
  logic [STAGES-1:0]          side_valid;
  logic [STAGES-1:0]          side_leaf;
  logic [ADDR_BITS-1:0]       side_addr  [STAGES];
  logic [CTX_BITS-1:0]        side_ctx   [STAGES];
  logic [LINK_AREA_LSB-1:0]   side_link  [STAGES];
  logic [BOX_BITS-1:0]        side_box   [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[STAGES-2:0], area_in};
    end
  end

  always_ff @(posedge clk) begin
    if (area_in) begin
      side_leaf[0] <= is_leaf;
      side_addr[0] <= stage_addr;
      side_ctx[0] <= stage_ctx;
      side_link[0] <= stage_link[LINK_AREA_LSB-1:0];
    end
    if (area_in & is_leaf) begin
      side_box[0] <= stage_box;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (side_valid[s-1]) begin
        side_leaf[s] <= side_leaf[s-1];
        side_addr[s] <= side_addr[s-1];
        side_ctx[s] <= side_ctx[s-1];
        side_link[s] <= side_link[s-1];
      end
      if (side_valid[s-1] & side_leaf[s-1]) begin
        side_box[s] <= side_box[s-1];
      end
    end
  end

  assign leaf_valid = side_valid[STAGES-1] & side_leaf[STAGES-1];
  assign leaf_addr = side_addr[STAGES-1];
  assign leaf_link = {area_out, side_link[STAGES-1]};
  assign leaf_box = side_box[STAGES-1];

  assign hold_valid = side_valid[STAGES-1] & ~side_leaf[STAGES-1];
  assign hold_ctx = side_ctx[STAGES-1];
  assign hold_area = area_out;

  // LEAFs in the pipe next cycle, counted before the duplicate check
  always_comb begin
    leaf_count = 3'(stage_valid & is_leaf);
    for (int s = 0; s < STAGES - 1; s++) begin
      leaf_count = leaf_count + 3'(side_valid[s] & side_leaf[s]);
    end
  end

  assign busy = stage_valid | (|side_valid);

  // rfu_area's own valid runs alongside side_valid
  logic unused_area_valid;

  assign unused_area_valid = area_out_valid;

endmodule
