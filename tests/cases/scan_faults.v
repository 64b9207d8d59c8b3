// Four scan chains with known faults, for the scan shift check's self-test:
// chain 0 is sound, chain 1 is cut, chain 2 is one flop short of its record,
// and chain 3 ends on a synchronizer's first stage behind a clock gate.
module scan_faults (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire gated_clk;
 wire chain0_0;
 wire chain0_1;
 wire chain0_2;
 wire chain1_0;
 wire chain1_1;
 wire chain1_2;
 wire chain2_0;
 wire chain2_1;
 wire chain3_0;
 wire chain3_1;
 wire chain3_2;
 wire spare;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_L gate (.ENA(low),
    .SE(test_mode),
    .CLK(clk),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \first[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_0));
 SDFHx1_ASAP7_75t_R \first[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(chain0_0),
    .QN(chain0_1));
 SDFHx1_ASAP7_75t_L \first[2]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(chain0_1),
    .QN(chain0_2));
 BUFx2_ASAP7_75t_R out0 (.A(chain0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \second[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_0));
 SDFHx1_ASAP7_75t_R \second[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(low),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R \second[2]$_DFF_P_  (.CLK(clk),
    .D(chain1_0),
    .SE(scan_en),
    .SI(chain1_1),
    .QN(chain1_2));
 SDFHx1_ASAP7_75t_SL \third[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_0));
 SDFHx1_ASAP7_75t_SL \third[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(chain2_0),
    .QN(chain2_1));
 SDFHx1_ASAP7_75t_SL \third[2]$_DFF_P_  (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(low),
    .QN(spare));
 SDFHx1_ASAP7_75t_R \fourth[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_0));
 SDFHx1_ASAP7_75t_R \fourth[1]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(chain3_0),
    .QN(chain3_1));
 SDFHx1_ASAP7_75t_R \u_sync.meta$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(chain3_1),
    .QN(chain3_2));
 assign scan_out[1] = chain1_2;
 assign scan_out[2] = chain2_1;
 assign scan_out[3] = chain3_2;
endmodule
