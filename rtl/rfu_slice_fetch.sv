// Fetch read port
//
// Requests land in a four-entry buffer whose head is the request flop. The head
// reads its SRAMs when no write holds them, and rd_valid and rd_tag are loaded in
// the same cycle, so they line up with the SRAM outputs one cycle later.
module rfu_slice_fetch
  import rfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        rd_valid_in,
  input  logic [ADDR_BITS-1:0]        rd_addr,
  input  logic                        rd_box,
  input  logic                        rd_link,
  input  logic [TAG_BITS-1:0]         rd_tag_in,
  output logic                        rd_room,

  // Head request and its grant
  output logic                        fetch_request,
  output logic                        fetch_box,
  output logic                        fetch_link,
  output logic [ADDR_BITS-1:0]        fetch_addr,
  input  logic                        fetch_go,

  output logic                        rd_valid,
  output logic [TAG_BITS-1:0]         rd_tag,
  output logic                        busy
);

  localparam int DEPTH = 4;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS-1:0]   entry_addr [DEPTH];
  logic [DEPTH-1:0]       entry_box;
  logic [DEPTH-1:0]       entry_link;
  logic [TAG_BITS-1:0]    entry_tag  [DEPTH];

  logic [PTR_BITS-1:0]    read_ptr;
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS:0]      count;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rd_valid_in & (write_ptr == PTR_BITS'(e))) begin
        entry_addr[e] <= rd_addr;
        entry_box[e] <= rd_box;
        entry_link[e] <= rd_link;
        entry_tag[e] <= rd_tag_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      read_ptr <= read_ptr + PTR_BITS'(fetch_go);
      write_ptr <= write_ptr + PTR_BITS'(rd_valid_in);
      count <= count + (PTR_BITS+1)'(rd_valid_in) - (PTR_BITS+1)'(fetch_go);
    end
  end

  assign fetch_request = count != '0;
  assign fetch_box = entry_box[read_ptr];
  assign fetch_link = entry_link[read_ptr];
  assign fetch_addr = entry_addr[read_ptr];

  // Output flops aligned with the SRAM outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= fetch_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      rd_tag <= entry_tag[read_ptr];
    end
  end

  // Room: the requests that the last two room values allow, plus one more,
  // must fit beside what stays in the buffer after this cycle
  logic                 room_last;
  logic [PTR_BITS+1:0]  room_need;

  assign room_need = (PTR_BITS+2)'(count) - (PTR_BITS+2)'(fetch_go) + (PTR_BITS+2)'(rd_room) +
                     (PTR_BITS+2)'(room_last) + (PTR_BITS+2)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_room <= 1'b0;
      room_last <= 1'b0;
    end else begin
      rd_room <= room_need <= (PTR_BITS+2)'(DEPTH);
      room_last <= rd_room;
    end
  end

  assign busy = fetch_request | rd_valid;

endmodule
