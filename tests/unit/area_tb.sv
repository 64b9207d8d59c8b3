// Unit test of rfu_area against the reference vectors
module area_tb;

  localparam int LATENCY = rfu_pkg::AREA_LATENCY;
  localparam int MAX_VECTORS = 1 << 20;

  logic         clk;
  logic         rst;
  logic         in_valid;
  logic [191:0] in_box;
  logic         out_valid;
  logic [15:0]  out_area;

  rfu_area dut (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_box   (in_box),
    .out_valid(out_valid),
    .out_area (out_area)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [191:0] boxes    [$];
  logic [15:0]  expected [$];
  int           sent_cycle [$];
  int           sent_index [$];
  int           cycle;
  int           accepted;
  int           checked;
  bit           failed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Boxes taken by the first stage
  always @(posedge clk) begin
    if (!rst && in_valid) begin
      sent_index.push_back(accepted % boxes.size());
      sent_cycle.push_back(cycle);
      accepted <= accepted + 1;
    end
  end

  // Result check
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (sent_index.size() == 0) begin
        $display("AREA FAIL result without a box at cycle %0d", cycle);
        failed = 1'b1;
      end else begin
        int index;
        int start;
        index = sent_index.pop_front();
        start = sent_cycle.pop_front();
        if (cycle - start != LATENCY) begin
          if (!failed) begin
            $display("AREA FAIL vector %0d latency %0d, expected %0d", index, cycle - start, LATENCY);
          end
          failed = 1'b1;
        end else if (out_area !== expected[index]) begin
          if (!failed) begin
            $display("AREA FAIL vector %0d box %h area %h expected %h", index, boxes[index], out_area,
                     expected[index]);
          end
          failed = 1'b1;
        end
        checked = checked + 1;
      end
    end
  end

  // Stimulus
  task automatic send(input int index);
    in_valid <= 1'b1;
    in_box <= boxes[index];
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    in_valid <= 1'b0;
    in_box <= '0;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    string path;
    int file;
    int fields;
    logic [191:0] box;
    logic [15:0] area;

    rst = 1'b1;
    in_valid = 1'b0;
    in_box = '0;
    cycle = 0;
    accepted = 0;
    checked = 0;
    failed = 1'b0;

    // One line per vector: box (48 hex digits), a space, area (4 hex digits)
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/area_vectors.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("AREA FAIL cannot open %s", path);
      $finish;
    end
    // Comment lines start with // or #
    while (!$feof(file) && boxes.size() < MAX_VECTORS) begin
      string line;
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (line.len() < 2 || line.substr(0, 1) == "//" || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h", box, area);
      if (fields != 2) begin
        $display("AREA FAIL bad vector line: %s", line);
        $finish;
      end
      boxes.push_back(box);
      expected.push_back(area);
    end
    $fclose(file);
    if (boxes.size() == 0) begin
      $display("AREA FAIL no vectors in %s", path);
      $finish;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Back to back, and each result exactly AREA_LATENCY cycles after its box
    foreach (boxes[index]) begin
      send(index);
    end
    idle(LATENCY + 2);

    // With bubbles, so stage enables are exercised
    foreach (boxes[index]) begin
      send(index);
      if (index % 3 == 2) begin
        idle(1);
      end
    end
    idle(LATENCY + 2);

    if (failed || checked != 2 * boxes.size() || sent_index.size() != 0) begin
      if (!failed) begin
        $display("AREA FAIL %0d results for %0d boxes", checked, 2 * boxes.size());
      end
      $display("AREA FAIL");
    end else begin
      $display("AREA PASS %0d", checked);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd10 * (64'd4 * MAX_VECTORS + 64'd1000));
    $display("AREA FAIL watchdog");
    $finish;
  end

endmodule
