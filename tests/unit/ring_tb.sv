// Unit testbench of the register ring station (+seed=N moves the clock phases and reset points)
`timescale 1ps / 1ps

module ring_tb;

  localparam int CLK_HALF = 500;
  localparam int RING_HALF = 5000;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int RING_PERIOD = 2 * RING_HALF;
  localparam int RESET_LENGTH = 40000;
  localparam int SWEEP_ITERATIONS = 200;
  localparam int COMMAND_CYCLES = 6;
  localparam int CONFIG_STAGES = 2;
  localparam int WINDOW_READS = 16;
  localparam logic [3:0] STATION = 4'd9;
  localparam logic [31:0] ID_VALUE = 32'h5246_5501;

  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  localparam logic [3:0] ADDRESS_ID = 4'd0;
  localparam logic [3:0] ADDRESS_CONFIG = 4'd1;
  localparam logic [3:0] ADDRESS_CONTROL = 4'd2;
  localparam logic [3:0] ADDRESS_STATUS = 4'd3;
  localparam logic [3:0] ADDRESS_CYCLES = 4'd4;
  localparam logic [3:0] ADDRESS_ROTATIONS = 4'd5;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  station;
    logic [3:0]  address;
    logic [31:0] data;
    logic [1:0]  response;
  } packet_t;

  localparam packet_t IDLE = '0;

  // Clocks, resets and ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        main_rst_n_sync;
  logic        main_rst = 1'b1;
  packet_t     ring_in = '0;
  packet_t     ring_out;
  logic        config_rotate;
  logic        abort_pulse;
  logic        status_valid = 1'b0;
  logic        status_aborted = 1'b0;
  logic [2:0]  status_flags = '0;
  logic [9:0]  status_index = '0;
  logic [31:0] status_cycles = '0;

  logic        ring_out_valid;
  logic        ring_out_write;
  logic [3:0]  ring_out_station;
  logic [3:0]  ring_out_address;
  logic [31:0] ring_out_data;
  logic [1:0]  ring_out_response;

  assign ring_out = {ring_out_valid, ring_out_write, ring_out_station, ring_out_address, ring_out_data, ring_out_response};

  // Main reset as the top builds it
  rfu_reset_sync main_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(1'b0),
    .rst_n_sync(main_rst_n_sync)
  );

  always @(posedge clk) begin
    main_rst <= ~main_rst_n_sync;
  end

  rfu_ring_station dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .main_rst(main_rst),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .ring_station(STATION),
    .ring_in_valid(ring_in.valid),
    .ring_in_write(ring_in.write),
    .ring_in_station(ring_in.station),
    .ring_in_address(ring_in.address),
    .ring_in_data(ring_in.data),
    .ring_in_response(ring_in.response),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_station(ring_out_station),
    .ring_out_address(ring_out_address),
    .ring_out_data(ring_out_data),
    .ring_out_response(ring_out_response),
    .config_rotate(config_rotate),
    .abort_pulse(abort_pulse),
    .status_valid(status_valid),
    .status_aborted(status_aborted),
    .status_flags(status_flags),
    .status_index(status_index),
    .status_cycles(status_cycles)
  );

  // Random numbers
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + (random_state % (high - low + 1));
  endfunction

  // Checks
  int errors = 0;
  int checks = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR at %0t ps: %s", $time, what);
      end
    end
  endfunction

  // Clock generators with random phase
  int unsigned seed = 1;
  int clk_phase;
  int ring_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5678;
    if (random_state == 0) begin
      random_state = 1;
    end
    clk_phase = random_range(1, 2 * CLK_HALF - 1);
    ring_phase = random_range(1, 2 * RING_HALF - 1);
    $display("seed %0d, clk phase %0d ps, ring_clk phase %0d ps", seed, clk_phase, ring_phase);
  end

  initial begin
    #(clk_phase + 1);
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase + 1);
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  // Abort pulse monitor
  int  abort_count = 0;
  time last_abort_time = 0;
  logic abort_previous = 1'b0;

  always @(posedge clk) begin
    if (abort_pulse) begin
      abort_count++;
      last_abort_time = $time;
      check(!abort_previous, "abort_pulse longer than one cycle");
    end
    abort_previous = abort_pulse;
  end

  // config_rotate changes
  int config_changes = 0;

  always @(config_rotate) begin
    config_changes++;
  end

  // No packet leaves while the ring is in reset
  // A reset edge in the same step as the check is seen through the event
  // times, so a check that runs first skips that cycle.
  time ring_fall_time = 0;
  time ring_rise_time = 0;
  time ring_edge_time = 0;

  always @(negedge ring_rst_n) begin
    ring_fall_time = $time;
  end

  always @(posedge ring_rst_n) begin
    ring_rise_time = $time;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $time;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_fall_time > ring_rise_time && ring_fall_time < ring_edge_time) begin
      check(!ring_out_valid, "ring_out_valid high during ring reset");
    end
  end

  // Main-side status model
  int          sequence_model = 0;
  bit          main_has_status = 1'b0;
  logic [21:0] newest_word = '0;
  logic [31:0] newest_cycles = '0;

  always @(negedge clk) begin
    if (main_rst) begin
      sequence_model = 0;
      main_has_status = 1'b0;
    end
  end

  function automatic logic [21:0] status_word(input int sequence_value, input logic aborted, input logic [2:0] flags, input logic [9:0] index);
    logic [7:0] sequence_bits;
    sequence_bits = sequence_value[7:0];
    return {index, flags, aborted, sequence_bits};
  endfunction

  // One status_valid pulse, taken only if the main domain is out of reset
  task automatic send_status(input logic aborted, input logic [2:0] flags, input logic [9:0] index, input logic [31:0] cycles, output bit accepted);
    @(negedge clk);
    accepted = !main_rst;
    status_valid = 1'b1;
    status_aborted = aborted;
    status_flags = flags;
    status_index = index;
    status_cycles = cycles;
    if (accepted) begin
      sequence_model++;
      main_has_status = 1'b1;
      newest_word = status_word(sequence_model, aborted, flags, index);
      newest_cycles = cycles;
    end
    @(negedge clk);
    status_valid = 1'b0;
    status_aborted = 1'b0;
    status_flags = '0;
    status_index = '0;
    status_cycles = '0;
  endtask

  // Ring access
  function automatic packet_t request(input logic write, input logic [3:0] address, input logic [31:0] data);
    packet_t packet;
    packet.valid = 1'b1;
    packet.write = write;
    packet.station = STATION;
    packet.address = address;
    packet.data = data;
    packet.response = REQUEST;
    return packet;
  endfunction

  // Drives one packet and returns what left the station in the same cycle
  task automatic step(input packet_t send, output packet_t got);
    @(negedge ring_clk);
    got = ring_out;
    ring_in = send;
  endtask

  task automatic access(input packet_t send, output packet_t got);
    packet_t ignored;
    step(send, ignored);
    step(IDLE, got);
  endtask

  function automatic bit same_header(input packet_t sent, input packet_t got);
    return got.valid === 1'b1 && got.write === sent.write && got.station === sent.station && got.address === sent.address;
  endfunction

  task automatic read_register(input logic [3:0] address, output logic [1:0] response, output logic [31:0] data);
    packet_t sent;
    packet_t got;
    sent = request(1'b0, address, random_range(0, 32'hffff_ffff));
    access(sent, got);
    check(same_header(sent, got), $sformatf("read %0d: header changed, got %h", address, got));
    response = got.response;
    data = got.data;
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data, output logic [1:0] response);
    packet_t sent;
    packet_t got;
    sent = request(1'b1, address, data);
    access(sent, got);
    check(same_header(sent, got), $sformatf("write %0d: header changed, got %h", address, got));
    if (got.response === DONE) begin
      check(got.data === data, $sformatf("write %0d: data %h not echoed, got %h", address, data, got.data));
    end
    response = got.response;
  endtask

  task automatic expect_read(input logic [3:0] address, input logic [1:0] response, input logic [31:0] data, input string what);
    logic [1:0] got_response;
    logic [31:0] got_data;
    read_register(address, got_response, got_data);
    check(got_response === response, $sformatf("%s: response %0d, expected %0d", what, got_response, response));
    if (response == DONE) begin
      check(got_data === data, $sformatf("%s: data %h, expected %h", what, got_data, data));
    end
  endtask

  task automatic expect_write(input logic [3:0] address, input logic [31:0] data, input logic [1:0] response, input string what);
    logic [1:0] got_response;
    write_register(address, data, got_response);
    check(got_response === response, $sformatf("%s: response %0d, expected %0d", what, got_response, response));
  endtask

  task automatic expect_config(input logic value, input int timeout_ns, input string what);
    int waited;
    waited = 0;
    while (config_rotate !== value && waited < timeout_ns) begin
      @(posedge clk);
      waited++;
    end
    check(config_rotate === value, $sformatf("%s: config_rotate %b, expected %b after %0d ns", what, config_rotate, value, timeout_ns));
  endtask

  // CONFIG write that must reach config_rotate within CONFIG_STAGES clk edges
  // The ring_clk edge that sends the response also loads CONFIG, and each
  // synchronizer stage takes one clk edge, so we count clk edges from that
  // ring_clk edge. The 1 ps steps keep a clk edge in the same time step out of
  // the count and let the last edge settle.
  task automatic expect_config_write(input logic [31:0] data, input string what);
    packet_t sent;
    packet_t got;
    sent = request(1'b1, ADDRESS_CONFIG, data);
    step(sent, got);
    @(posedge ring_clk);
    #1;
    repeat (CONFIG_STAGES) @(posedge clk);
    #1;
    check(config_rotate === data[0], $sformatf("%s: config_rotate %b %0d clk edges after the response, expected %b", what, config_rotate, CONFIG_STAGES, data[0]));
    step(IDLE, got);
    check(same_header(sent, got), $sformatf("%s: header changed, got %h", what, got));
    check(got.response === DONE, $sformatf("%s: response %0d, expected %0d", what, got.response, DONE));
    if (got.response === DONE) begin
      check(got.data === data, $sformatf("%s: data %h not echoed, got %h", what, data, got.data));
    end
  endtask

  task automatic wait_ns(input int nanoseconds);
    #(nanoseconds * 1000);
  endtask

  // First clk edge at least offset ps after a ring_clk edge, and 1 ps more
  task automatic align_after_ring_edge(input int offset);
    time ring_edge;
    @(posedge ring_clk);
    ring_edge = $time;
    @(posedge clk);
    while ($time < ring_edge + 64'(offset)) begin
      @(posedge clk);
    end
    #1;
  endtask

  // ring_clk edges after since, up to and including edge_time
  function automatic int edges_after(input time since, input time edge_time);
    if (edge_time <= since) begin
      return 0;
    end
    return int'((edge_time - since + 64'(RING_PERIOD) - 1) / 64'(RING_PERIOD));
  endfunction

  // Identification, reserved and unused addresses
  task automatic test_registers();
    expect_read(ADDRESS_ID, DONE, ID_VALUE, "ID read");
    expect_write(ADDRESS_ID, 32'h1, ERROR, "ID write");
    expect_read(ADDRESS_ROTATIONS, DONE, 32'h0, "ROTATIONS read");
    expect_write(ADDRESS_ROTATIONS, 32'h1, ERROR, "ROTATIONS write");
    expect_write(ADDRESS_STATUS, 32'h1, ERROR, "STATUS write");
    expect_write(ADDRESS_CYCLES, 32'h1, ERROR, "CYCLES write");
    expect_read(ADDRESS_CONTROL, DONE, 32'h0, "CONTROL read");
    for (int address = 6; address < 16; address++) begin
      expect_read(address[3:0], ERROR, 32'h0, $sformatf("read of unused address %0d", address));
      expect_write(address[3:0], 32'h1, ERROR, $sformatf("write of unused address %0d", address));
    end
  endtask

  // Back-to-back packets: other stations, responses and our own ID reads
  task automatic test_forwarding();
    packet_t sent;
    packet_t previous;
    packet_t got;
    packet_t expected;
    int own_reads;
    own_reads = 0;
    previous = IDLE;
    for (int i = 0; i < 200; i++) begin
      sent.valid = random_range(0, 7) != 0;
      sent.write = 1'(random_range(0, 1));
      sent.address = 4'(random_range(0, 15));
      sent.data = random_range(0, 32'hffff_ffff);
      case (random_range(0, 2))
        0: begin
          sent.station = 4'(random_range(0, 15));
          if (sent.station == STATION) begin
            sent.station = STATION + 4'd1;
          end
          sent.response = 2'(random_range(0, 3));
        end
        1: begin
          sent.station = STATION;
          sent.response = 2'(random_range(1, 3));
        end
        default: begin
          sent = request(1'b0, ADDRESS_ID, random_range(0, 32'hffff_ffff));
        end
      endcase
      step(sent, got);
      expected = previous;
      if (previous.valid && previous.station == STATION && previous.response == REQUEST) begin
        expected.response = DONE;
        expected.data = ID_VALUE;
        own_reads++;
      end
      if (previous.valid) begin
        check(got === expected, $sformatf("forwarding: sent %h, got %h, expected %h", previous, got, expected));
      end else begin
        check(got.valid === 1'b0, "forwarding: invalid packet came out valid");
      end
      previous = sent;
    end
    step(IDLE, got);
    check(own_reads > 20, "forwarding: too few own requests in the stream");
  endtask

  // CONFIG write, read back and synchronizer
  task automatic test_config();
    packet_t got;
    int rejected;
    int taken_at;
    int start_aborts;
    int start_changes;

    expect_config_write(32'hffff_fffe, "CONFIG write 0");
    expect_read(ADDRESS_CONFIG, DONE, 32'h0, "CONFIG reads back at once");
    expect_config(1'b0, 100, "CONFIG 0 crosses");
    expect_config_write(32'h1, "CONFIG write 1");
    expect_read(ADDRESS_CONFIG, DONE, 32'h1, "CONFIG reads back 1");
    expect_config(1'b1, 100, "CONFIG 1 crosses");

    // Writes during a CONTROL crossing: CONFIG taken, CONTROL refused
    start_aborts = abort_count;
    expect_write(ADDRESS_CONTROL, 32'h0, DONE, "CONTROL write before a CONFIG write");
    expect_config_write(32'h0, "CONFIG write during a CONTROL crossing");
    expect_read(ADDRESS_CONFIG, DONE, 32'h0, "CONFIG write during a CONTROL crossing reads back");
    wait_ns(100);
    check(config_rotate === 1'b0, "CONFIG write during a CONTROL crossing lost on the main side");
    expect_write(ADDRESS_CONTROL, 32'h0, DONE, "CONTROL write after the crossing");
    expect_config_write(32'h1, "CONFIG write between two CONTROL writes");
    expect_write(ADDRESS_CONTROL, 32'h1, ERROR, "CONTROL write during a CONTROL crossing");
    wait_ns(200);
    check(abort_count == start_aborts, "refused CONTROL write gave an abort");
    check(config_rotate === 1'b1, "CONFIG 1 crossed");

    // A CONTROL write in every cycle: refused until the crossing has ended
    start_aborts = abort_count;
    rejected = 0;
    taken_at = -1;
    step(request(1'b1, ADDRESS_CONTROL, 32'h1), got);
    for (int i = 1; i <= 12; i++) begin
      step(taken_at < 0 ? request(1'b1, ADDRESS_CONTROL, 32'h1) : IDLE, got);
      if (i == 1) begin
        check(got.response === DONE, "first write of the burst refused");
      end else if (taken_at < 0) begin
        if (got.response === DONE) begin
          taken_at = i - 1;
        end else begin
          check(got.response === ERROR, "write in a burst not answered");
          rejected++;
        end
      end else if (i == taken_at + 2) begin
        check(got.response === ERROR, "write right after a taken one not refused");
      end
    end
    check(taken_at == COMMAND_CYCLES, $sformatf("next write taken %0d cycles after the first", taken_at));
    check(rejected >= 1, "no write of the burst was refused");
    wait_ns(200);
    check(abort_count == start_aborts + 2, $sformatf("burst of CONTROL writes gave %0d aborts, expected 2 from the taken ones", abort_count - start_aborts));

    // A CONFIG write in every cycle of a CONTROL crossing: all taken
    // Each write flips CONFIG, so config_rotate must change once per write.
    start_aborts = abort_count;
    start_changes = config_changes;
    step(request(1'b1, ADDRESS_CONTROL, 32'h0), got);
    for (int i = 0; i < COMMAND_CYCLES - 1; i++) begin
      step(request(1'b1, ADDRESS_CONFIG, {31'd0, 1'(i % 2)}), got);
      check(got.response === DONE, i == 0 ? "CONTROL write before a CONFIG burst refused" : "CONFIG write in a burst refused");
    end
    step(IDLE, got);
    check(got.response === DONE, "CONFIG write in a burst refused");
    expect_read(ADDRESS_CONFIG, DONE, 32'h0, "CONFIG after a burst");
    expect_config(1'b0, 100, "CONFIG after a burst crosses");
    check(config_changes - start_changes == COMMAND_CYCLES - 1, $sformatf("config_rotate followed %0d of %0d CONFIG writes in a burst", config_changes - start_changes, COMMAND_CYCLES - 1));
    expect_config_write(32'h1, "CONFIG 1 after a burst");
    wait_ns(100);
    check(abort_count == start_aborts, "CONTROL write 0 before a CONFIG burst gave an abort");
  endtask

  // CONTROL abort
  task automatic test_abort();
    int start_aborts;
    start_aborts = abort_count;
    expect_write(ADDRESS_CONTROL, 32'h1, DONE, "CONTROL abort write");
    wait_ns(200);
    check(abort_count == start_aborts + 1, $sformatf("abort pulses %0d, expected exactly 1", abort_count - start_aborts));
    expect_write(ADDRESS_CONTROL, 32'h0, DONE, "CONTROL write 0");
    wait_ns(200);
    check(abort_count == start_aborts + 1, "CONTROL write 0 gave an abort");
    expect_write(ADDRESS_CONTROL, 32'hffff_ffff, DONE, "CONTROL write all ones");
    wait_ns(200);
    check(abort_count == start_aborts + 2, "CONTROL write all ones did not give one abort");
    check(config_rotate === 1'b1, "CONTROL write changed CONFIG");
    expect_read(ADDRESS_CONTROL, DONE, 32'h0, "CONTROL reads 0");
  endtask

  // Three treelets ending 10 cycles apart
  task automatic test_status_back_to_back();
    logic [21:0] words [0:3];
    logic [31:0] cycles [0:3];
    logic [1:0]  response;
    logic [31:0] first;
    logic [31:0] middle;
    logic [31:0] last;
    int          base;
    int          highest;
    int          found;
    bit          accepted;
    bit          reading_done;

    expect_read(ADDRESS_STATUS, DONE, 32'h0, "STATUS before any treelet");
    expect_read(ADDRESS_CYCLES, DONE, 32'h0, "CYCLES before any treelet");
    base = sequence_model;
    words[0] = 22'h0;
    cycles[0] = 32'h0;
    words[1] = status_word(base + 1, 1'b0, 3'b001, 10'd11);
    cycles[1] = 32'd1000;
    words[2] = status_word(base + 2, 1'b1, 3'b010, 10'd222);
    cycles[2] = 32'd2000;
    words[3] = status_word(base + 3, 1'b0, 3'b100, 10'd333);
    cycles[3] = 32'd3000;

    highest = 0;
    reading_done = 1'b0;
    fork
      begin
        send_status(1'b0, 3'b001, 10'd11, 32'd1000, accepted);
        check(accepted, "status 1 not accepted");
        repeat (8) @(negedge clk);
        send_status(1'b1, 3'b010, 10'd222, 32'd2000, accepted);
        check(accepted, "status 2 not accepted");
        repeat (8) @(negedge clk);
        send_status(1'b0, 3'b100, 10'd333, 32'd3000, accepted);
        check(accepted, "status 3 not accepted");
      end
      begin
        // STATUS, CYCLES, STATUS: equal STATUS reads pin CYCLES to the same treelet
        for (int i = 0; i < 30; i++) begin
          read_register(ADDRESS_STATUS, response, first);
          check(response === DONE, "STATUS poll answered with an error");
          read_register(ADDRESS_CYCLES, response, middle);
          check(response === DONE, "CYCLES poll answered with an error");
          read_register(ADDRESS_STATUS, response, last);
          check(response === DONE, "STATUS poll answered with an error");
          found = -1;
          for (int k = 0; k < 4; k++) begin
            if (first === {10'd0, words[k]}) begin
              found = k;
            end
          end
          check(found >= 0, $sformatf("STATUS %h is a mix of treelets", first));
          check(found >= highest, $sformatf("STATUS went back from treelet %0d to %0d", highest, found));
          if (found > highest) begin
            highest = found;
          end
          if (found >= 0 && first === last) begin
            check(middle === cycles[found], $sformatf("CYCLES %0d does not belong to STATUS %h", middle, first));
          end
        end
        reading_done = 1'b1;
      end
    join
    check(reading_done, "status polling did not finish");
    expect_read(ADDRESS_STATUS, DONE, {10'd0, words[3]}, "STATUS settles on the third treelet");
    expect_read(ADDRESS_CYCLES, DONE, cycles[3], "CYCLES settles on the third treelet");
    check(highest == 3, "ring never saw the third treelet");
  endtask

  // Main reset alone
  task automatic test_main_reset();
    packet_t     sent;
    packet_t     got;
    logic [1:0]  response;
    logic [31:0] data;
    time         release_time;
    time         first_done_time;
    int          start_aborts;
    int          errors_seen;
    int          done_after;
    int          start_changes;
    bit          accepted;
    logic [21:0] kept_word;

    expect_config_write(32'h0, "CONFIG 0 before main reset");
    expect_config(1'b0, 100, "CONFIG 0 before main reset");
    read_register(ADDRESS_STATUS, response, data);
    kept_word = data[21:0];
    check(response === DONE && kept_word != 0, "no status before main reset");
    start_aborts = abort_count;
    start_changes = config_changes;

    wait_ns(random_range(0, 9));
    rst_n = 1'b0;
    wait_ns(45);
    check(config_rotate === 1'b0, "config_rotate left CONFIG 0 in main reset");

    // Forwarding goes on, main-domain registers answer with an error
    repeat (3) begin
      expect_read(ADDRESS_ID, DONE, ID_VALUE, "ID in main reset");
      expect_read(ADDRESS_CONFIG, ERROR, 32'h0, "CONFIG read in main reset");
      expect_read(ADDRESS_CONTROL, ERROR, 32'h0, "CONTROL read in main reset");
      expect_read(ADDRESS_STATUS, ERROR, 32'h0, "STATUS read in main reset");
      expect_read(ADDRESS_CYCLES, ERROR, 32'h0, "CYCLES read in main reset");
      expect_read(ADDRESS_ROTATIONS, DONE, 32'h0, "ROTATIONS read in main reset");
      expect_write(ADDRESS_CONFIG, 32'h1, ERROR, "CONFIG write in main reset");
      expect_write(ADDRESS_CONTROL, 32'h1, ERROR, "CONTROL write in main reset");
      sent = request(1'b0, ADDRESS_ID, 32'h1234_5678);
      sent.station = STATION + 4'd3;
      access(sent, got);
      check(got === sent, "forwarding in main reset");
      sent = request(1'b1, ADDRESS_CONFIG, 32'h5555_aaaa);
      sent.response = DONE;
      access(sent, got);
      check(got === sent, "response forwarding in main reset");
    end

    // Release, then a treelet ends in the first cycle out of reset
    rst_n = 1'b1;
    release_time = $time;
    fork
      begin
        @(negedge clk);
        while (main_rst) begin
          @(negedge clk);
        end
        send_status(1'b1, 3'b111, 10'd1023, 32'hdead_beef, accepted);
        check(accepted, "status in the first cycle after main reset not taken");
        check(sequence_model == 1, "sequence did not restart after main reset");
      end
      begin
        errors_seen = 0;
        done_after = 0;
        while (done_after < 3 && $time < release_time + 200000) begin
          read_register(ADDRESS_CONFIG, response, data);
          if (response === ERROR) begin
            check(done_after == 0, "CONFIG error after main reset had ended");
            errors_seen++;
          end else begin
            check(response === DONE && data === 32'h0, $sformatf("CONFIG after main reset: response %0d data %h", response, data));
            if (done_after == 0) begin
              first_done_time = $time;
            end
            done_after++;
          end
        end
        check(done_after == 3, "CONFIG still refused 200 ns after main reset");
        check(errors_seen > 0 && first_done_time < release_time + 70000, $sformatf("ring saw the main reset until %0t ps after release", first_done_time - release_time));
      end
    join
    check(config_rotate === 1'b0, "config_rotate left CONFIG 0 after main reset");
    check(config_changes == start_changes, $sformatf("config_rotate changed %0d times through a main reset alone", config_changes - start_changes));
    check(abort_count == start_aborts, "abort during main reset");

    // New treelet crossed
    wait_ns(200);
    expect_read(ADDRESS_STATUS, DONE, {10'd0, status_word(1, 1'b1, 3'b111, 10'd1023)}, "STATUS of the first treelet after main reset");
    expect_read(ADDRESS_CYCLES, DONE, 32'hdead_beef, "CYCLES of the first treelet after main reset");
    check(kept_word[7:0] != 8'd1, "kept STATUS indistinguishable from the new one");
    expect_config_write(32'h1, "CONFIG write after main reset");
    expect_config(1'b1, 100, "CONFIG write after main reset crosses");
  endtask

  // Main reset alone, STATUS kept while nothing new ends
  task automatic test_main_reset_keeps_status();
    logic [21:0] word_before;
    logic [31:0] cycles_before;
    logic [1:0]  response;
    logic [31:0] data;
    read_register(ADDRESS_STATUS, response, data);
    check(response === DONE, "STATUS read before main reset");
    word_before = data[21:0];
    read_register(ADDRESS_CYCLES, response, cycles_before);
    check(response === DONE, "CYCLES read before main reset");
    rst_n = 1'b0;
    wait_ns(RESET_LENGTH / 1000);
    rst_n = 1'b1;
    wait_ns(100);
    expect_read(ADDRESS_STATUS, DONE, {10'd0, word_before}, "STATUS kept over main reset");
    expect_read(ADDRESS_CYCLES, DONE, cycles_before, "CYCLES kept over main reset");
    expect_config(1'b1, 100, "CONFIG after short main reset");
  endtask

  // Error window of a main reset, seen from the ring
  // The main reset begins at the first clk edge after rst_n falls and ends at
  // the third after it rises, and the ring needs two of its own edges to see
  // either. Early phase: rst_n changes just after a ring_clk edge, so the
  // window runs from the third ring_clk edge after the fall to the third after
  // the rise. Late phase: rst_n falls after the last clk edge before a
  // ring_clk edge and rises less than three clk periods before one, so both
  // ends move to the fourth edge.
  task automatic test_main_reset_window(input bit late);
    logic [1:0] responses [WINDOW_READS];
    time        taken [WINDOW_READS];
    time        fall_time;
    time        rise_time;
    packet_t    got;
    string      phase;
    int         window_start;
    int         window_end;
    int         after_fall;
    int         after_rise;
    bit         in_window;

    phase = late ? "late" : "early";
    window_start = late ? 4 : 3;
    window_end = late ? 4 : 3;

    // A main-domain read in every cycle, filed under the edge that took it
    fork
      begin
        for (int i = 0; i <= WINDOW_READS; i++) begin
          step(i < WINDOW_READS ? request(1'b0, ADDRESS_CONFIG + 4'(i % 4), 32'h0) : IDLE, got);
          if (i > 0) begin
            responses[i - 1] = got.response;
            taken[i - 1] = ring_edge_time;
          end
        end
      end
      begin
        align_after_ring_edge(late ? RING_PERIOD - CLK_PERIOD : 1);
        rst_n = 1'b0;
        fall_time = $time;
        #(RESET_LENGTH);
        align_after_ring_edge(late ? RING_PERIOD - 3 * CLK_PERIOD : 1);
        rst_n = 1'b1;
        rise_time = $time;
      end
    join

    for (int i = 0; i < WINDOW_READS; i++) begin
      after_fall = edges_after(fall_time, taken[i]);
      after_rise = edges_after(rise_time, taken[i]);
      in_window = after_fall >= window_start && after_rise < window_end;
      check(responses[i] === (in_window ? ERROR : DONE), $sformatf("main reset window, %s phase: read taken at ring_clk edge %0d after rst_n fell, %0d after it rose, answered %0d", phase, after_fall, after_rise, responses[i]));
    end
    check(edges_after(rise_time, taken[WINDOW_READS - 1]) > window_end, $sformatf("main reset window, %s phase: reads ended before the window closed", phase));
    wait_ns(100);
  endtask

  // One write in every cycle across a ring reset release
  task automatic writes_across_ring_release(input logic [3:0] address);
    packet_t got;
    string   name;
    int      done_count;
    int      refused_count;
    int      first_valid_step;

    name = address == ADDRESS_CONFIG ? "CONFIG" : "CONTROL";
    ring_rst_n = 1'b0;
    wait_ns(RESET_LENGTH / 1000);
    @(negedge ring_clk);
    #(random_range(0, 2 * RING_HALF - 1));
    ring_rst_n = 1'b1;
    done_count = 0;
    refused_count = 0;
    first_valid_step = -1;
    for (int steps = 0; steps < 12; steps++) begin
      step(request(1'b1, address, 32'h0), got);
      if (got.valid) begin
        if (first_valid_step < 0) begin
          first_valid_step = steps;
          check(got.response === DONE, $sformatf("first %s write after ring reset answered %0d", name, got.response));
        end else if (address == ADDRESS_CONFIG) begin
          check(got.response === DONE, "CONFIG write refused after the ring reset had ended");
        end else if (steps - first_valid_step == COMMAND_CYCLES) begin
          check(got.response === DONE, "CONTROL write refused after its crossing had ended");
        end else if (steps - first_valid_step < COMMAND_CYCLES) begin
          check(got.response === ERROR, "CONTROL write taken during a crossing");
        end
        if (got.response === DONE) begin
          done_count++;
        end else begin
          refused_count++;
        end
      end else begin
        check(first_valid_step < 0, "packet dropped after the ring left reset");
      end
    end
    step(IDLE, got);
    check(first_valid_step >= 0 && first_valid_step <= 3, $sformatf("first ring answer %0d cycles after release", first_valid_step));
    if (address == ADDRESS_CONFIG) begin
      check(done_count >= 1 && refused_count == 0, $sformatf("CONFIG writes across the ring reset release: %0d refused", refused_count));
    end else begin
      check(done_count >= 1 && refused_count >= COMMAND_CYCLES - 1, "CONTROL writes across the ring reset release");
    end
  endtask

  // Ring reset alone
  task automatic test_ring_reset();
    logic [1:0] response;
    logic [31:0] data;
    bit accepted;
    int start_changes;
    int start_aborts;

    // CONFIG back to 1 in a ring reset
    // CONFIG returns to 1 at the first ring_clk edge of the reset, and
    // config_rotate follows it CONFIG_STAGES clk edges later.
    expect_config(1'b1, 100, "CONFIG 1 before ring reset");
    expect_config_write(32'h0, "CONFIG write before ring reset");
    wait_ns(random_range(0, 3));
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #1;
    repeat (CONFIG_STAGES) @(posedge clk);
    #1;
    check(config_rotate === 1'b1, $sformatf("config_rotate not back to 1 %0d clk edges after CONFIG in ring reset", CONFIG_STAGES));
    start_changes = config_changes;
    wait_ns(RESET_LENGTH / 1000);
    ring_rst_n = 1'b1;
    wait_ns(30);
    expect_read(ADDRESS_CONFIG, DONE, 32'h1, "CONFIG back to 1 after ring reset");
    check(config_rotate === 1'b1 && config_changes == start_changes, "config_rotate left 1 during or after ring reset");
    expect_config_write(32'h0, "CONFIG write after ring reset");
    expect_config(1'b0, 100, "CONFIG write after ring reset crosses");
    expect_config_write(32'h1, "CONFIG write 1 after ring reset");
    expect_config(1'b1, 100, "CONFIG write 1 after ring reset crosses");

    // Status crossing cut short
    wait_ns(100);
    send_status(1'b0, 3'b011, 10'd77, 32'd7777, accepted);
    check(accepted, "status before ring reset not taken");
    wait_ns(random_range(1, 15));
    ring_rst_n = 1'b0;
    wait_ns(RESET_LENGTH / 1000);
    ring_rst_n = 1'b1;
    wait_ns(220);
    expect_read(ADDRESS_STATUS, DONE, {10'd0, newest_word}, "status crossing restarts after ring reset");
    expect_read(ADDRESS_CYCLES, DONE, newest_cycles, "CYCLES after ring reset");
    send_status(1'b1, 3'b000, 10'd78, 32'd7878, accepted);
    wait_ns(200);
    expect_read(ADDRESS_STATUS, DONE, {10'd0, newest_word}, "status crossing after ring reset");

    // Ring reset with nothing under way: cleared, then the newest status again
    ring_rst_n = 1'b0;
    wait_ns(RESET_LENGTH / 1000);
    ring_rst_n = 1'b1;
    wait_ns(20);
    read_register(ADDRESS_STATUS, response, data);
    check(response === DONE, "STATUS read right after ring reset");
    check(data === 32'h0 || data === {10'd0, newest_word}, $sformatf("STATUS %h right after ring reset", data));
    wait_ns(200);
    expect_read(ADDRESS_STATUS, DONE, {10'd0, newest_word}, "STATUS restored after ring reset");
    expect_config(1'b1, 100, "CONFIG after idle ring reset");

    // A write in every cycle across the release: every CONFIG write is taken,
    // CONTROL writes only when no crossing is under way
    writes_across_ring_release(ADDRESS_CONFIG);
    expect_read(ADDRESS_CONFIG, DONE, 32'h0, "CONFIG written in the first cycle after ring reset");
    expect_config(1'b0, 100, "first-cycle CONFIG write crosses");
    expect_write(ADDRESS_CONFIG, 32'h1, DONE, "CONFIG 1 after first-cycle test");
    expect_config(1'b1, 100, "CONFIG 1 after first-cycle test");
    start_aborts = abort_count;
    writes_across_ring_release(ADDRESS_CONTROL);
    wait_ns(100);
    check(abort_count == start_aborts, "CONTROL writes of 0 across the ring reset release gave an abort");
  endtask

  // Both resets, each released while the other is still low
  task automatic test_overlapping_resets();
    packet_t got;
    int      answers;
    int      first_answer;

    // The ring leaves reset first: main-domain registers are still refused
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ns(RESET_LENGTH / 1000);
    #(random_range(0, 2 * RING_HALF - 1));
    ring_rst_n = 1'b1;
    answers = 0;
    for (int i = 0; i < 10; i++) begin
      step(i % 2 == 0 ? request(1'b0, ADDRESS_CONFIG, 32'h0) : request(1'b0, ADDRESS_ID, 32'h0), got);
      if (got.valid) begin
        answers++;
        if (got.address == ADDRESS_CONFIG) begin
          check(got.response === ERROR, "CONFIG answered while the main domain is still in reset");
        end else begin
          check(got.response === DONE && got.data === ID_VALUE, "ID not answered after ring reset");
        end
      end
    end
    step(IDLE, got);
    check(answers >= 7, "too few answers after the ring left reset");
    rst_n = 1'b1;
    wait_ns(100);
    expect_read(ADDRESS_CONFIG, DONE, 32'h1, "CONFIG after both resets");
    expect_config(1'b1, 100, "config_rotate after both resets");
    expect_read(ADDRESS_STATUS, DONE, 32'h0, "STATUS after both resets");

    // The main domain leaves reset first: the first ring cycle answers CONFIG
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ns(RESET_LENGTH / 1000);
    rst_n = 1'b1;
    wait_ns(60);
    #(random_range(0, 2 * RING_HALF - 1));
    ring_rst_n = 1'b1;
    first_answer = -1;
    for (int i = 0; i < 6; i++) begin
      step(request(1'b0, ADDRESS_CONFIG, 32'h0), got);
      if (got.valid && first_answer < 0) begin
        first_answer = i;
        check(got.response === DONE && got.data === 32'h1, "first CONFIG read after ring reset, main already running");
      end
    end
    step(IDLE, got);
    check(first_answer >= 0 && first_answer <= 3, "no ring answer soon after release");
    expect_config(1'b1, 100, "config_rotate after staggered resets");
  endtask

  // Minimum-length resets at random points of each crossing
  task automatic sweep_iteration();
    int          kind;
    bit          use_control;
    int          main_delay;
    int          ring_delay;
    int          status_delay;
    logic        config_before;
    logic [21:0] ring_word_before;
    logic [21:0] pulse_word;
    logic [1:0]  response;
    logic [31:0] data;
    packet_t     operation;
    packet_t     got;
    packet_t     operation_answer;
    int          start_aborts;
    time         main_fall_time;
    time         drive_time;
    int          config_errors;
    bit          accepted;
    bit          main_involved;
    bit          ring_involved;
    logic        expected_config;
    int          start_changes;
    int          expected_changes;

    kind = random_range(0, 2);
    main_involved = kind != 1;
    ring_involved = kind != 0;
    use_control = 1'(random_range(0, 1));
    main_delay = random_range(0, 60000);
    ring_delay = kind == 2 ? random_range(0, 80000) : main_delay;
    status_delay = random_range(0, 100000);

    read_register(ADDRESS_CONFIG, response, data);
    check(response === DONE, "sweep: CONFIG read before iteration");
    config_before = data[0];
    check(config_rotate === config_before, "sweep: CONFIG differs before iteration");
    read_register(ADDRESS_STATUS, response, data);
    ring_word_before = data[21:0];
    start_aborts = abort_count;
    pulse_word = '1;
    main_fall_time = 0;
    config_errors = 0;
    start_changes = config_changes;

    if (use_control) begin
      operation = request(1'b1, ADDRESS_CONTROL, 32'h1);
    end else begin
      operation = request(1'b1, ADDRESS_CONFIG, {31'd0, ~config_before});
    end

    @(negedge ring_clk);
    fork
      begin
        ring_in = operation;
        step(request(1'b0, ADDRESS_CONFIG, 32'h0), operation_answer);
        for (int i = 0; i < 20; i++) begin
          drive_time = $time;
          step(request(1'b0, ADDRESS_CONFIG, 32'h0), got);
          if (got.valid && got.response === ERROR) begin
            config_errors++;
            check(main_involved && drive_time + 15000 >= main_fall_time && drive_time <= main_fall_time + 64'(RESET_LENGTH) + 50000, "sweep: CONFIG error outside the main reset");
          end
        end
        step(IDLE, got);
      end
      begin
        if (main_involved) begin
          #(main_delay);
          rst_n = 1'b0;
          main_fall_time = $time;
          #(RESET_LENGTH);
          rst_n = 1'b1;
        end
      end
      begin
        if (ring_involved) begin
          #(ring_delay);
          ring_rst_n = 1'b0;
          #(RESET_LENGTH);
          ring_rst_n = 1'b1;
        end
      end
      begin
        #(status_delay);
        send_status(1'(random_range(0, 1)), 3'(random_range(0, 7)), 10'(random_range(0, 1023)), random_range(0, 32'hffff_ffff), accepted);
        if (accepted) begin
          pulse_word = newest_word;
        end
      end
    join
    wait_ns(300);

    // Abort only from a taken CONTROL write, never after main reset
    if (use_control && operation_answer.valid && operation_answer.response === DONE) begin
      check(abort_count - start_aborts <= 1, "sweep: more than one abort");
      if (!main_involved && !ring_involved) begin
        check(abort_count - start_aborts == 1, "sweep: abort lost");
      end
    end else begin
      check(abort_count == start_aborts, "sweep: abort without a taken CONTROL write");
    end
    if (main_involved && abort_count != start_aborts) begin
      check(last_abort_time < main_fall_time + 3000, "sweep: abort after main reset began");
    end

    // Main reset is seen by the ring
    if (kind == 0) begin
      check(config_errors >= 1, "sweep: minimum main reset not seen by the ring");
    end

    // A main reset alone moves config_rotate only through a taken CONFIG write
    if (kind == 0) begin
      expected_changes = !use_control && operation_answer.response === DONE ? 1 : 0;
      check(config_changes - start_changes == expected_changes, $sformatf("sweep: config_rotate changed %0d times in a main reset alone, expected %0d", config_changes - start_changes, expected_changes));
    end

    // Both copies of CONFIG agree
    read_register(ADDRESS_CONFIG, response, data);
    check(response === DONE, "sweep: CONFIG read after resets");
    if (ring_involved) begin
      expected_config = 1'b1;
    end else if (!use_control && operation_answer.response === DONE) begin
      expected_config = ~config_before;
    end else begin
      expected_config = config_before;
    end
    check(data === {31'd0, expected_config}, $sformatf("sweep: ring CONFIG %h, expected %b", data, expected_config));
    check(config_rotate === data[0], "sweep: main CONFIG differs from ring CONFIG after resets");

    // Handshakes are not stuck
    expect_write(ADDRESS_CONFIG, {31'd0, ~data[0]}, DONE, "sweep: CONFIG write after resets");
    expect_config(~data[0], 100, "sweep: CONFIG write after resets crosses");
    start_aborts = abort_count;
    expect_write(ADDRESS_CONTROL, 32'h1, DONE, "sweep: CONTROL write after resets");
    wait_ns(100);
    check(abort_count == start_aborts + 1, "sweep: CONTROL write after resets gave no single abort");

    // Status settles on the newest treelet
    read_register(ADDRESS_STATUS, response, data);
    if (main_has_status) begin
      check(data === {10'd0, newest_word}, $sformatf("sweep: STATUS %h, newest %h", data, newest_word));
    end else begin
      check(data === 32'h0 || data === {10'd0, ring_word_before} || data === {10'd0, pulse_word}, $sformatf("sweep: STATUS %h unexpected", data));
    end
    send_status(1'(random_range(0, 1)), 3'(random_range(0, 7)), 10'(random_range(0, 1023)), random_range(0, 32'hffff_ffff), accepted);
    check(accepted, "sweep: status after resets not taken");
    wait_ns(150);
    expect_read(ADDRESS_STATUS, DONE, {10'd0, newest_word}, "sweep: STATUS after resets");
    expect_read(ADDRESS_CYCLES, DONE, newest_cycles, "sweep: CYCLES after resets");
  endtask

  // Watchdog
  initial begin
    #(64'd5_000_000_000);
    $display("RING FAIL: watchdog at %0t ps", $time);
    $finish;
  end

  // Sequence
  initial begin
    logic [1:0] response;
    logic [31:0] data;

    wait_ns(1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ns(RESET_LENGTH / 1000);
    rst_n = 1'b1;
    #(random_range(0, 2000));
    ring_rst_n = 1'b1;
    wait_ns(100);

    expect_read(ADDRESS_CONFIG, DONE, 32'h1, "CONFIG after reset");
    expect_config(1'b1, 100, "config_rotate after reset");
    expect_read(ADDRESS_STATUS, DONE, 32'h0, "STATUS after reset");
    expect_read(ADDRESS_CYCLES, DONE, 32'h0, "CYCLES after reset");
    check(abort_count == 0, "abort after reset");

    test_registers();
    test_forwarding();
    test_config();
    test_abort();
    test_status_back_to_back();
    test_main_reset();
    test_main_reset_keeps_status();
    test_main_reset_window(1'b0);
    test_main_reset_window(1'b1);
    test_ring_reset();
    test_overlapping_resets();
    for (int i = 0; i < SWEEP_ITERATIONS; i++) begin
      sweep_iteration();
    end

    read_register(ADDRESS_ID, response, data);
    check(response === DONE && data === ID_VALUE, "ID at the end");
    if (errors == 0 && checks > 1000) begin
      $display("RING PASS: %0d checks, %0d abort pulses, %0t ps", checks, abort_count, $time);
    end else begin
      $display("RING FAIL: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
