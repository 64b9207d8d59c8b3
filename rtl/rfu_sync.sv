// Two-flop synchronizer
// Every bit is synchronized on its own and may resolve a cycle apart from its
// neighbours, so use it only for handshake levels, never for a bus.
module rfu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= '0;
      stable <= '0;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
