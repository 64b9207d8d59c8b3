// Lowest set bit of a 256-bit vector
module rfu_slice_pick (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index
);

  function automatic logic [3:0] lowest16(input logic [15:0] value);
    lowest16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (value[i]) begin
        lowest16 = 4'(i);
      end
    end
  endfunction

  logic [15:0] group_any;
  logic [3:0]  group_low [16];
  logic [3:0]  group;

  // Two-level tree: sixteen groups of sixteen
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_low[g] = lowest16(bits[16*g +: 16]);
    end
  end

  assign group = lowest16(group_any);
  assign found = |group_any;
  assign index = {group, group_low[group]};

endmodule
