// Lowest set bit of a 256-bit vector
//
// A balanced tree of pairwise choices, eight levels deep. The index is a
// don't-care when no bit is set (it reads 255).
module rfu_slice_pick (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index
);

  logic [255:0]      level_found [9];
  logic [255:0][7:0] level_index [9];

  always_comb begin
    level_found = '{default: '0};
    level_index = '{default: '0};
    level_found[0] = bits;

    // Each level halves the candidates; the left one of a pair wins when set
    for (int l = 1; l <= 8; l++) begin
      for (int k = 0; k < (256 >> l); k++) begin
        level_found[l][k] = level_found[l-1][2*k] | level_found[l-1][2*k+1];
        if (level_found[l-1][2*k]) begin
          level_index[l][k] = level_index[l-1][2*k];
        end else begin
          level_index[l][k] = level_index[l-1][2*k+1] | (8'd1 << (l - 1));
        end
      end
    end
  end

  assign found = level_found[8][0];
  assign index = level_index[8][0];

endmodule
