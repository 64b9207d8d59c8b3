// SRAM port arbiter
//
// The lane's box write always wins the two box SRAMs. At the link SRAM the
// link queue's next op waits while a fetch read can go (fetch_first), since L
// and R reads hold an operand set and a queued op only waits. Then come a
// fetch read, the emitter, and the picker's link read. The emitter goes only
// in a cycle with no fetch request, so that a slice that holds most of a
// treelet's internal nodes does not hold the operand sets behind its records.
// It needs only the box SRAMs for the node written last, whose link word it
// holds, and then leaves the link SRAM to the queue and the picker. The
// claims are taken before the duplicate check, so a dropped record can leave
// an SRAM idle for a cycle but never lets two users meet.
module rfu_slice_ports
  import rfu_pkg::*;
(
  // Lane box write
  input  logic                        box_claim,
  input  logic                        box_write,
  input  logic [ADDR_BITS-1:0]        box_addr,

  // Link queue
  input  logic                        link_claim,
  input  logic                        link_enable,
  input  logic                        link_write,
  input  logic [ADDR_BITS-1:0]        link_addr,
  output logic                        fetch_first,

  // Fetch read
  input  logic                        fetch_request,
  input  logic                        fetch_box,
  input  logic                        fetch_link,
  input  logic [ADDR_BITS-1:0]        fetch_addr,
  output logic                        fetch_go,

  // Emitter read
  input  logic                        emit_request,
  input  logic                        emit_buffered,
  input  logic [ADDR_BITS-1:0]        emit_addr,
  output logic                        emit_go,

  // Picker read
  input  logic                        pick_request,
  input  logic [ADDR_BITS-1:0]        pick_addr,
  output logic                        pick_go,

  // Box SRAM pair
  output logic                        box_sram_enable,
  output logic                        box_sram_write,
  output logic [ADDR_BITS-1:0]        box_sram_addr,

  // Link SRAM
  output logic                        link_sram_enable,
  output logic                        link_sram_write,
  output logic [ADDR_BITS-1:0]        link_sram_addr
);

  // Grants
  logic fetch_box_go;
  logic fetch_link_go;
  logic emit_link_go;

  assign fetch_first = fetch_request & fetch_link & ~(fetch_box & box_claim);
  assign emit_go = emit_request & ~box_claim & (emit_buffered | ~link_claim) & ~fetch_request;
  assign emit_link_go = emit_go & ~emit_buffered;
  assign fetch_go = fetch_request & ~(fetch_box & box_claim) & ~(fetch_link & link_claim) & ~emit_go;
  assign fetch_box_go = fetch_go & fetch_box;
  assign fetch_link_go = fetch_go & fetch_link;
  assign pick_go = pick_request & ~link_claim & ~fetch_link_go & ~emit_link_go;

  // Box SRAM pair
  assign box_sram_enable = box_write | fetch_box_go | emit_go;
  assign box_sram_write = box_write;
  assign box_sram_addr = box_claim ? box_addr : (fetch_box_go ? fetch_addr : emit_addr);

  // Link SRAM
  assign link_sram_enable = link_enable | fetch_link_go | emit_link_go | pick_go;
  assign link_sram_write = link_write;

  always_comb begin
    if (link_claim) begin
      link_sram_addr = link_addr;
    end else if (fetch_link_go) begin
      link_sram_addr = fetch_addr;
    end else if (emit_link_go) begin
      link_sram_addr = emit_addr;
    end else begin
      link_sram_addr = pick_addr;
    end
  end

endmodule
