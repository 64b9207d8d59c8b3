// Reset synchronizer with asynchronous assert and synchronous release
module rfu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // In test mode the pin drives the reset directly, so scan controls it
  assign rst_n_sync = test_mode ? rst_n_async : stable;

endmodule
