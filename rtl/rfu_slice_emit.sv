// Record emitter
//
// The emitter reads the box and link words of one dirty node in a cycle when all
// three SRAMs are free, clears its dirty bit, and loads the record flop from the
// SRAM outputs in the next cycle. The node whose link was written last goes
// first while it is still dirty, otherwise the lowest dirty address, which a
// flop holds from the previous cycle. A read is started only when the record
// flop is empty and no read is in flight, so no record ever needs a second slot.
module rfu_slice_emit
  import rfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic                        emit_enable,
  input  logic [1:0]                  slice_id,

  input  logic [255:0]                dirty,
  input  logic                        write_dirty,
  input  logic [ADDR_BITS-1:0]        write_addr,

  // Read request and its grant
  output logic                        emit_request,
  output logic [ADDR_BITS-1:0]        emit_addr,
  input  logic                        emit_go,

  input  logic [BOX_BITS-1:0]         box_read_data,
  input  logic [LINK_BITS-1:0]        link_read_data,

  output logic                        rec_valid,
  output logic [INDEX_BITS-1:0]       rec_index,
  output logic [BOX_BITS-1:0]         rec_box,
  output logic [LINK_BITS-1:0]        rec_link,
  input  logic                        rec_take,

  output logic                        any_dirty,
  output logic                        busy
);

  logic enabled;

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b0;
    end else begin
      enabled <= emit_enable;
    end
  end

  // Lowest dirty node, one cycle old
  logic                 lowest_found;
  logic [ADDR_BITS-1:0] lowest_addr;
  logic                 pick_valid;
  logic [ADDR_BITS-1:0] pick_addr;

  rfu_slice_pick u_dirty_pick (
    .bits  (dirty),
    .found (lowest_found),
    .index (lowest_addr)
  );

  assign any_dirty = lowest_found;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= lowest_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_addr <= lowest_addr;
  end

  // Last written node; a write and an emitter read never share a cycle
  logic                 last_valid;
  logic [ADDR_BITS-1:0] last_addr;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      last_valid <= 1'b0;
    end else if (write_dirty) begin
      last_valid <= 1'b1;
    end else if (emit_go) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_dirty) begin
      last_addr <= write_addr;
    end
  end

  // Read request. The pick flop may name the node read two cycles ago only in
  // the cycle right after that read, when a read is still in flight and no
  // request is made.
  logic                 in_flight;
  logic [ADDR_BITS-1:0] flight_addr;

  assign emit_addr = last_valid ? last_addr : pick_addr;
  assign emit_request = enabled & (last_valid | pick_valid) & ~in_flight & ~rec_valid;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= emit_go;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_go) begin
      flight_addr <= emit_addr;
    end
  end

  // Record flop
  logic load;

  assign load = in_flight & enabled;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= load | (rec_valid & ~rec_take & enabled);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rec_index <= {flight_addr, slice_id};
      rec_box <= box_read_data;
      rec_link <= link_read_data;
    end
  end

  assign busy = in_flight | rec_valid;

endmodule
