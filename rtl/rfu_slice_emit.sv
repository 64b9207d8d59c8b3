// Record emitter
//
// The emitter reads the box and link words of one dirty node and clears its
// dirty bit. The SRAM outputs go to the record flop, or to a spare slot behind
// it while the record flop still waits for its take, so a new read can start
// every second cycle. The node whose link was written last goes first while it
// is still dirty, and its link word comes from a copy taken at that write, so
// its read needs only the box SRAMs. Otherwise the lowest dirty address, which
// a flop holds from the previous cycle, is read from all three SRAMs. No read
// starts while the link queue holds a FULL op whose box has already been
// written. A LEAF's record comes whole from the area pipe when the record
// flop is free and nothing is in flight, and its link write then marks no
// node dirty, so a slice that takes a leaf in every cycle still sends them.
module rfu_slice_emit
  import rfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic                        emit_enable,
  input  logic [1:0]                  slice_id,

  input  logic [255:0]                dirty,
  input  logic                        write_valid,
  input  logic                        write_dirty,
  input  logic [ADDR_BITS-1:0]        write_addr,
  input  logic [LINK_BITS-1:0]        write_link,
  input  logic                        fence,

  // LEAF record from the area pipe
  input  logic                        leaf_valid,
  input  logic [ADDR_BITS-1:0]        leaf_addr,
  input  logic [BOX_BITS-1:0]         leaf_box,
  input  logic [LINK_BITS-1:0]        leaf_link,
  output logic                        leaf_sent,

  // Read request and its grant
  output logic                        emit_request,
  output logic [ADDR_BITS-1:0]        emit_addr,
  input  logic                        emit_go,
  output logic                        emit_buffered,

  input  logic [BOX_BITS-1:0]         box_read_data,
  input  logic [LINK_BITS-1:0]        link_read_data,

  output logic                        rec_valid,
  output logic                        rec_next,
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

  // Last written node and its link word. A link write can share a cycle with
  // the box read of that node. The read then takes the old word, and the
  // write leaves the node dirty and last, so the new word goes out after it.
  // Any other write to the node drops the copy.
  logic                 last_valid;
  logic [ADDR_BITS-1:0] last_addr;
  logic [LINK_BITS-1:0] last_link;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      last_valid <= 1'b0;
    end else if (write_dirty) begin
      last_valid <= 1'b1;
    end else if (emit_go | (write_valid & (write_addr == last_addr))) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_dirty) begin
      last_addr <= write_addr;
      last_link <= write_link;
    end
  end

  assign emit_buffered = last_valid;

  // Read request. A read needs a free place for its data one cycle later,
  // counting the record flop, the spare slot and the read in flight. The spare
  // slot is only filled behind a full record flop. In the cycle after a read
  // the pick flop may still name the node just read, so that address waits.
  logic                 in_flight;
  logic [ADDR_BITS-1:0] flight_addr;
  logic                 spare_valid;
  logic                 place_free;
  logic                 pick_fresh;

  assign place_free = ~spare_valid & ~(rec_valid & in_flight);
  assign pick_fresh = pick_valid & ~(in_flight & (pick_addr == flight_addr));

  assign emit_addr = last_valid ? last_addr : pick_addr;
  assign emit_request = enabled & ~fence & place_free & (last_valid | pick_fresh);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= emit_go;
    end
  end

  // Link word of the read in flight
  logic                 flight_buffered;
  logic [LINK_BITS-1:0] flight_link;
  logic [LINK_BITS-1:0] read_link;

  always_ff @(posedge clk) begin
    if (emit_go) begin
      flight_addr <= emit_addr;
      flight_buffered <= emit_buffered;
      flight_link <= last_link;
    end
  end

  assign read_link = flight_buffered ? flight_link : link_read_data;

  // Record flop and spare slot, in order
  logic                 record_free;
  logic                 load_record;
  logic                 load_spare;
  logic [ADDR_BITS-1:0] spare_addr;
  logic [BOX_BITS-1:0]  spare_box;
  logic [LINK_BITS-1:0] spare_link;

  assign record_free = ~rec_valid | rec_take;
  assign leaf_sent = enabled & leaf_valid & record_free & ~spare_valid & ~in_flight;
  assign load_record = record_free & (spare_valid | in_flight | leaf_sent);
  assign load_spare = in_flight & (spare_valid | ~record_free);

  always_ff @(posedge clk) begin
    if (rst | clear | ~enabled) begin
      rec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      rec_valid <= ~record_free | spare_valid | in_flight | leaf_sent;
      spare_valid <= load_spare | (spare_valid & ~record_free);
    end
  end

  always_ff @(posedge clk) begin
    if (load_record) begin
      if (spare_valid) begin
        rec_index <= {spare_addr, slice_id};
        rec_box <= spare_box;
        rec_link <= spare_link;
      end else if (in_flight) begin
        rec_index <= {flight_addr, slice_id};
        rec_box <= box_read_data;
        rec_link <= read_link;
      end else begin
        rec_index <= {leaf_addr, slice_id};
        rec_box <= leaf_box;
        rec_link <= leaf_link;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_addr <= flight_addr;
      spare_box <= box_read_data;
      spare_link <= read_link;
    end
  end

  assign busy = in_flight | rec_valid | spare_valid;

  // Record due in the next cycle
  assign rec_next = in_flight | spare_valid;

endmodule
