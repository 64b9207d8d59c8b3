// Behavioural model of the 256 x 64 SRAM macro for simulation
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]  rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [63:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [63:0] storage [0:255];

  // Read data is undefined after a write or an idle cycle, so no user can rely on it
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
