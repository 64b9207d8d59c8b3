// Register ring station
// Every ring_clk cycle we take one packet, answer it if it is a request for
// our station and pass anything else on unchanged, all in one registered
// stage. CONFIG is a ring-side flop that clk reads through a synchronizer, so
// the main side follows it through a reset of either domain. CONTROL writes
// cross to clk by a four-phase handshake, and the status of the last treelet
// comes back the same way from a hold register that stays still until the
// ring side has copied it.
module rfu_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        main_rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [3:0]  ring_station,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_station,
  input  logic [3:0]  ring_in_address,
  input  logic [31:0] ring_in_data,
  input  logic [1:0]  ring_in_response,

  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_station,
  output logic [3:0]  ring_out_address,
  output logic [31:0] ring_out_data,
  output logic [1:0]  ring_out_response,

  output logic        config_rotate,
  output logic        abort_pulse,
  input  logic        status_valid,
  input  logic        status_aborted,
  input  logic [2:0]  status_flags,
  input  logic [9:0]  status_index,
  input  logic [31:0] status_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h5246_5501;

  localparam logic [1:0] RESPONSE_REQUEST = 2'd0;
  localparam logic [1:0] RESPONSE_DONE = 2'd1;
  localparam logic [1:0] RESPONSE_ERROR = 2'd2;

  localparam logic [3:0] ADDRESS_ID = 4'd0;
  localparam logic [3:0] ADDRESS_CONFIG = 4'd1;
  localparam logic [3:0] ADDRESS_CONTROL = 4'd2;
  localparam logic [3:0] ADDRESS_STATUS = 4'd3;
  localparam logic [3:0] ADDRESS_CYCLES = 4'd4;
  localparam logic [3:0] ADDRESS_ROTATIONS = 4'd5;

  // Ring-side state
  logic        ring_rst_n_sync;
  logic        ring_rst;
  logic        main_in_reset;
  logic        ring_half_reset;
  logic        command_req;
  logic        command_ack_ring;
  logic        command_bit;
  logic        config_ring;
  logic        status_req_ring;
  logic        status_ack;
  logic [21:0] status_ring;
  logic [31:0] cycles_ring;

  // Main-side state
  logic        ring_in_reset;
  logic        main_half_reset;
  logic        command_req_main;
  logic        command_ack;
  logic        status_ack_main;
  logic        status_req;
  logic        status_present;
  logic        status_pending;
  logic [7:0]  sequence_number;
  logic        newest_aborted;
  logic [2:0]  newest_flags;
  logic [9:0]  newest_index;
  logic [31:0] newest_cycles;
  logic [21:0] status_hold;
  logic [31:0] cycles_hold;

  // Ring-side decode
  logic        request;
  logic        is_config;
  logic        is_control;
  logic        is_status;
  logic        is_cycles;
  logic        main_register;
  logic        writable;
  logic        known;
  logic        command_busy;
  logic        refused;
  logic        command_write;
  logic        read_answer;
  logic [31:0] read_data;
  logic        status_take;
  logic        command_apply;
  logic        status_start;

  // Reset synchronizers and reset copies
  rfu_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  assign ring_rst = ~ring_rst_n_sync;

  // These two copies have no reset of their own, so they keep tracking the
  // other domain through our reset and are right in our first cycle after it.
  rfu_sync main_reset_copy (
    .clk(ring_clk),
    .rst(1'b0),
    .d(main_rst),
    .q(main_in_reset)
  );

  rfu_sync ring_reset_copy (
    .clk(clk),
    .rst(1'b0),
    .d(ring_rst),
    .q(ring_in_reset)
  );

  // A reset of one domain alone must not leave the other side waiting, so
  // each side clears its half of both handshakes while either domain is in
  // reset, and each responder simply follows the request level.
  // Ring reset: we drop command_req and status_ack. The main side drops
  // command_ack and status_req, marks the newest status pending again and
  // sends it after release.
  // Main reset: the main side drops command_ack and status_req. We drop
  // command_req, so a CONTROL write under way is not applied once the main
  // domain is back.
  // Both rely on the 40 ns minimum reset, which lets every cleared level pass
  // both synchronizers before the reset ends.
  assign ring_half_reset = ring_rst | main_in_reset;
  assign main_half_reset = main_rst | ring_in_reset;

  // Handshake synchronizers
  rfu_sync command_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(command_ack),
    .q(command_ack_ring)
  );

  rfu_sync status_req_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(status_req),
    .q(status_req_ring)
  );

  rfu_sync command_req_sync (
    .clk(clk),
    .rst(main_rst),
    .d(command_req),
    .q(command_req_main)
  );

  rfu_sync status_ack_sync (
    .clk(clk),
    .rst(main_rst),
    .d(status_ack),
    .q(status_ack_main)
  );

  // Request decode
  assign request = ring_in_valid & ~ring_rst & (ring_in_response == RESPONSE_REQUEST) & (ring_in_station == ring_station);
  assign is_config = ring_in_address == ADDRESS_CONFIG;
  assign is_control = ring_in_address == ADDRESS_CONTROL;
  assign is_status = ring_in_address == ADDRESS_STATUS;
  assign is_cycles = ring_in_address == ADDRESS_CYCLES;
  assign main_register = is_config | is_control | is_status | is_cycles;
  assign writable = is_config | is_control;
  assign known = ring_in_address <= ADDRESS_ROTATIONS;
  assign command_busy = command_req | command_ack_ring;

  assign refused = ~known | (main_register & main_in_reset) | (ring_in_write & ~writable) | (ring_in_write & is_control & command_busy);

  always_comb begin
    case (ring_in_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CONFIG: read_data = {31'd0, config_ring};
      ADDRESS_STATUS: read_data = {10'd0, status_ring};
      ADDRESS_CYCLES: read_data = cycles_ring;
      default: read_data = '0;
    endcase
  end

  assign read_answer = request & ~ring_in_write & ~refused;

  // Outgoing packet
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_station <= ring_in_station;
    ring_out_address <= ring_in_address;
    ring_out_data <= read_answer ? read_data : ring_in_data;
    if (!request) begin
      ring_out_response <= ring_in_response;
    end else if (refused) begin
      ring_out_response <= RESPONSE_ERROR;
    end else begin
      ring_out_response <= RESPONSE_DONE;
    end
  end

  // CONFIG
  // The synchronizer has no reset, so config_rotate equals CONFIG from the
  // second clk edge after any change, through a main reset alone too.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_ring <= 1'b1;
    end else if (request & ring_in_write & is_config & ~refused) begin
      config_ring <= ring_in_data[0];
    end
  end

  rfu_sync config_sync (
    .clk(clk),
    .rst(1'b0),
    .d(config_ring),
    .q(config_rotate)
  );

  // CONTROL send
  // The payload changes only while command_req and command_ack_ring are both
  // low, and the main side samples it two clk cycles after command_req reaches
  // the first synchronizer flop, so its paths into clk need a 2 ns max delay.
  assign command_write = request & ring_in_write & is_control & ~refused;

  always_ff @(posedge ring_clk) begin
    if (ring_half_reset) begin
      command_req <= 1'b0;
    end else if (command_write) begin
      command_req <= 1'b1;
    end else if (command_ack_ring) begin
      command_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_write) begin
      command_bit <= ring_in_data[0];
    end
  end

  // CONTROL receive
  assign command_apply = command_req_main & ~command_ack & ~main_half_reset;

  always_ff @(posedge clk) begin
    if (main_half_reset) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= command_req_main;
    end
  end

  always_ff @(posedge clk) begin
    if (main_rst) begin
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= command_apply & command_bit;
    end
  end

  // Newest status
  always_ff @(posedge clk) begin
    if (main_rst) begin
      sequence_number <= '0;
      status_present <= 1'b0;
    end else if (status_valid) begin
      sequence_number <= sequence_number + 8'd1;
      status_present <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid) begin
      newest_aborted <= status_aborted;
      newest_flags <= status_flags;
      newest_index <= status_index;
      newest_cycles <= status_cycles;
    end
  end

  // Status send
  // A ring reset wipes the ring copies, possibly just after a crossing
  // completed, so the newest status is marked pending again.
  assign status_start = status_pending & ~status_req & ~status_ack_main & ~main_half_reset;

  always_ff @(posedge clk) begin
    if (main_rst) begin
      status_pending <= 1'b0;
    end else if (status_valid) begin
      status_pending <= 1'b1;
    end else if (ring_in_reset) begin
      status_pending <= status_present;
    end else if (status_start) begin
      status_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (main_half_reset) begin
      status_req <= 1'b0;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_ack_main) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold <= {newest_index, newest_flags, newest_aborted, sequence_number};
      cycles_hold <= newest_cycles;
    end
  end

  // Status receive
  // The hold register has been stable for at least two ring_clk cycles when we
  // copy it, so its paths into ring_clk need only a 10 ns max delay.
  assign status_take = status_req_ring & ~status_ack & ~ring_half_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_half_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_ring;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ring <= '0;
      cycles_ring <= '0;
    end else if (status_take) begin
      status_ring <= status_hold;
      cycles_ring <= cycles_hold;
    end
  end

endmodule
