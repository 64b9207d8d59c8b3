// Four-state check of rfu_top's control outputs from an unknown start
`timescale 1ns/10ps
module reset_tb;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'bx;
  reg          ring_rst_n = 1'bx;
  reg          tl_start = 1'b0;
  reg          in_valid = 1'b0;
  reg  [9:0]   in_index = 10'd0;
  reg  [191:0] in_box = 192'd0;
  reg  [9:0]   in_parent = 10'd0;
  reg  [9:0]   in_child0 = 10'd0;
  reg  [9:0]   in_child1 = 10'd0;
  reg          out_ready = 1'b1;
  reg          ring_in_valid = 1'b0;
  reg          ring_in_write = 1'b0;
  reg  [3:0]   ring_in_station = 4'd0;
  reg  [3:0]   ring_in_address = 4'd0;
  reg  [31:0]  ring_in_data = 32'd0;
  reg  [1:0]   ring_in_response = 2'd0;
  reg  [15:0]  in_area = 16'd0;
  reg  [3:0]   ring_station = 4'd5;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         tl_busy;
  wire         tl_done;
  wire         in_ready;
  wire         out_valid;
  wire [9:0]   out_index;
  wire [191:0] out_box;
  wire [9:0]   out_parent;
  wire [9:0]   out_child0;
  wire [9:0]   out_child1;
  wire [15:0]  out_area;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire [3:0]   ring_out_station;
  wire [3:0]   ring_out_address;
  wire [31:0]  ring_out_data;
  wire [1:0]   ring_out_response;
  wire [15:0]  scan_out;

  localparam [3:0] STATUS = 4'd3;
  localparam [31:0] ONE = 32'h3f800000;
  localparam [31:0] TWO = 32'h40000000;

  rfu_top dut (.*);

  // 1.0 GHz and 100 MHz, with no phase relation
  always #0.5 clk = ~clk;
  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // Unknown samples of each control output, and of records and ring packets
  // while they are valid
  localparam SIGNALS = 7;
  reg [8*16-1:0] signal_name [0:SIGNALS-1];
  integer unknown [0:SIGNALS-1];
  integer checked = 0;
  integer records = 0;
  integer answers = 0;
  integer total = 0;
  integer which;
  reg     released = 1'b0;
  reg     done_seen = 1'b0;

  initial begin
    signal_name[0] = "in_ready";
    signal_name[1] = "out_valid";
    signal_name[2] = "tl_busy";
    signal_name[3] = "tl_done";
    signal_name[4] = "ring_out_valid";
    signal_name[5] = "out record";
    signal_name[6] = "ring packet";
    for (which = 0; which < SIGNALS; which = which + 1)
      unknown[which] = 0;
  end

  task sample;
    input integer index;
    input known;
    begin
      if (!known) begin
        if (unknown[index] == 0)
          $display("X %0s first at %0.2f ns", signal_name[index], $realtime);
        unknown[index] = unknown[index] + 1;
        total = total + 1;
      end
    end
  endtask

  // Main-domain outputs after each rising edge of clk
  always @(negedge clk) begin
    if (released) begin
      checked = checked + 1;
      sample(0, ^in_ready !== 1'bx);
      sample(1, ^out_valid !== 1'bx);
      sample(2, ^tl_busy !== 1'bx);
      sample(3, ^tl_done !== 1'bx);
      if (out_valid === 1'b1) begin
        records = records + 1;
        sample(5, ^{out_index, out_box, out_parent, out_child0, out_child1, out_area} !== 1'bx);
      end
      if (tl_done === 1'b1)
        done_seen = 1'b1;
    end
  end

  // Ring outputs after each rising edge of ring_clk
  always @(negedge ring_clk) begin
    if (released) begin
      checked = checked + 1;
      sample(4, ^ring_out_valid !== 1'bx);
      if (ring_out_valid === 1'b1) begin
        sample(6, ^{ring_out_write, ring_out_station, ring_out_address, ring_out_data, ring_out_response} !== 1'bx);
        if (ring_out_response == 2'd1 && ring_out_station == ring_station)
          answers = answers + 1;
      end
    end
  end

  integer wait_cycles;

  task send_record;
    input [9:0] index;
    input [9:0] child0;
    input [9:0] child1;
    input [191:0] box;
    begin
      @(posedge clk);
      #0.2;
      in_valid = 1'b1;
      in_index = index;
      in_child0 = child0;
      in_child1 = child1;
      in_box = box;
      @(posedge clk);
      for (wait_cycles = 0; wait_cycles < 100 && in_ready !== 1'b1; wait_cycles = wait_cycles + 1)
        @(posedge clk);
      if (in_ready !== 1'b1)
        $display("in_ready never rose for record %0d", index);
      #0.2;
      in_valid = 1'b0;
    end
  endtask

  integer cycle;

  initial begin
    // Unknown resets while both clocks run, then both resets for the
    // specification's minimum of 40 ns
    #5.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    if ({in_ready, out_valid, tl_busy, tl_done, ring_out_valid} !== 5'b00000) begin
      $display("FAIL in reset: in_ready %b out_valid %b tl_busy %b tl_done %b ring_out_valid %b",
               in_ready, out_valid, tl_busy, tl_done, ring_out_valid);
      total = total + 1;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;

    // A ring read of STATUS and a treelet of a root and two leaves
    repeat (10) @(posedge clk);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_station = ring_station;
    ring_in_address = STATUS;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    @(posedge clk);
    #0.2;
    tl_start = 1'b1;
    @(posedge clk);
    #0.2;
    tl_start = 1'b0;
    send_record(10'd1, 10'd0, 10'd0, {32'd0, 32'd0, 32'd0, ONE, ONE, ONE});
    send_record(10'd2, 10'd0, 10'd0, {ONE, ONE, ONE, TWO, TWO, TWO});
    send_record(10'd0, 10'd1, 10'd2, 192'd0);
    for (cycle = 0; cycle < 500 && !done_seen; cycle = cycle + 1)
      @(posedge clk);
    repeat (20) @(posedge clk);

    for (which = 0; which < SIGNALS; which = which + 1)
      if (unknown[which] > 0)
        $display("X %0s unknown in %0d samples", signal_name[which], unknown[which]);
    $display("RESET %0d samples checked, %0d unknown, %0d records out, %0d ring answers, tl_done %0s",
             checked, total, records, answers, done_seen ? "seen" : "missing");
    if (total == 0 && records >= 3 && answers >= 1 && done_seen)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
