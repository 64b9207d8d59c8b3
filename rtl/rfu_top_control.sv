// Treelet control
// A tl_start accepted while idle samples the rotation setting, clears the
// slices and then opens the input. The treelet ends with tl_done once the root
// has landed and the whole unit has stayed empty for a few cycles. An abort
// closes input and issue, lets the evaluations in flight finish, waits for a
// record showing at the east port to be taken, clears the slices and returns
// to idle, and every end reports its status to the station.
module rfu_top_control
  import rfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          tl_start,
  output logic                          tl_busy,
  output logic                          tl_done,

  input  logic                          config_rotate,
  input  logic                          abort_pulse,
  output logic                          rotate_enable,
  output logic                          clear,
  output logic                          run,
  output logic                          open_next,
  output logic                          emit_enable,

  input  logic                          root_landed,
  input  logic [3:0]                    slice_idle,
  input  logic                          core_empty,
  input  logic                          input_empty,
  input  logic                          input_ready,
  input  logic                          output_empty,

  input  logic [3:0]                    err_dup_valid,
  input  logic [3:0]                    err_over_valid,
  input  logic [4*ADDR_BITS-1:0]        err_addr,

  output logic                          status_valid,
  output logic                          status_aborted,
  output logic [2:0]                    status_flags,
  output logic [INDEX_BITS-1:0]         status_index,
  output logic [31:0]                   status_cycles
);

  // The slices report idle from a flop, two cycles behind a lane op.
  localparam int QUIET_CYCLES = 4;

  // During an abort the dirty nodes keep the slices from reporting idle, so we
  // wait long enough for a full link queue of SETPARENT ops to drain instead.
  localparam int DRAIN_CYCLES = 32;

  typedef enum logic [2:0] {
    IDLE,
    CLEARING,
    RUNNING,
    DRAINING,
    FLUSHING
  } state_t;

  state_t      state;
  logic [5:0]  quiet;
  logic        settled;
  logic        finish;
  logic        drained;
  logic        start;
  logic        abort;
  logic [31:0] cycles;
  logic [31:0] cycles_next;
  logic        flag_dup;
  logic        flag_over;
  logic        flag_start;
  logic        index_valid;
  logic        error_found;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] error_index;

  assign start = tl_start & ~tl_busy;
  assign abort = abort_pulse & ((state == CLEARING) | (state == RUNNING));

  // Quiet window before an end. The empty flags come from every corner of
  // the die, so they are sampled into a flop first. Nothing can start again
  // in a unit that was empty with no record arriving at the west port, so
  // the flop may lag by a cycle. in_valid comes late from outside and is not
  // looked at: once the window is complete the input port closes, and the
  // treelet ends when in_ready has been low for two cycles with the window
  // still complete. A record accepted meanwhile breaks the window and opens
  // the port again.
  logic empty_seen;
  logic core_seen;
  logic closing;
  logic input_closed;

  // No reset: these flops are only read in RUNNING and DRAINING, which
  // never follow a reset directly, and the reset net is the slowest input.
  always_ff @(posedge clk) begin
    empty_seen <= root_landed & core_empty & input_empty & output_empty & (&slice_idle);
    core_seen <= core_empty & output_empty;
    input_closed <= ~input_ready;
  end

  assign settled = (state == RUNNING) ? empty_seen : core_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= '0;
    end else if (~settled | ((state != RUNNING) & (state != DRAINING)) | finish | drained | abort) begin
      quiet <= '0;
    end else if (quiet != 6'(DRAIN_CYCLES - 1)) begin
      quiet <= quiet + 6'd1;
    end
  end

  assign closing = (state == RUNNING) & ~abort & empty_seen & (quiet >= 6'(QUIET_CYCLES - 1));
  assign finish = closing & ~input_ready & input_closed;
  assign drained = (state == DRAINING) & settled & (quiet == 6'(DRAIN_CYCLES - 1));

  assign open_next = ((state == CLEARING) | (state == RUNNING)) & ~abort & ~closing;
  assign run = (state == RUNNING);

  // Treelet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tl_busy <= 1'b0;
      tl_done <= 1'b0;
      clear <= 1'b0;
      emit_enable <= 1'b1;
      rotate_enable <= 1'b0;
    end else begin
      tl_done <= 1'b0;
      clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEARING;
            tl_busy <= 1'b1;
            clear <= 1'b1;
            rotate_enable <= config_rotate;
          end
        end
        CLEARING: begin
          state <= abort ? DRAINING : RUNNING;
          emit_enable <= ~abort;
        end
        RUNNING: begin
          if (abort) begin
            state <= DRAINING;
            emit_enable <= 1'b0;
          end else if (finish) begin
            state <= IDLE;
            tl_busy <= 1'b0;
            tl_done <= 1'b1;
          end
        end
        DRAINING: begin
          if (drained) begin
            state <= FLUSHING;
            clear <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          tl_busy <= 1'b0;
          emit_enable <= 1'b1;
        end
      endcase
    end
  end

  // Cycle count from the accepted tl_start
  assign cycles_next = cycles + 32'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      cycles <= 32'd1;
    end else if (tl_busy) begin
      cycles <= cycles_next;
    end
  end

  // First offending index, lowest slice first
  always_comb begin
    error_found = 1'b0;
    error_index = '0;
    for (int s = 3; s >= 0; s--) begin
      if (err_dup_valid[s] | err_over_valid[s]) begin
        error_found = 1'b1;
        error_index = {err_addr[s * ADDR_BITS +: ADDR_BITS], 2'(s)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      flag_dup <= 1'b0;
      flag_over <= 1'b0;
      flag_start <= 1'b0;
      index_valid <= 1'b0;
    end else if (tl_busy) begin
      if (|err_dup_valid) begin
        flag_dup <= 1'b1;
      end
      if (|err_over_valid) begin
        flag_over <= 1'b1;
      end
      if (tl_start) begin
        flag_start <= 1'b1;
      end
      if (error_found & ~index_valid) begin
        index_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first_index <= '0;
    end else if (tl_busy & error_found & ~index_valid) begin
      first_index <= error_index;
    end
  end

  // Status at each end. The ring station takes it in the cycle of
  // status_valid, when tl_busy is already low, so the counters and flags
  // still hold the ended treelet's values and need no copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      status_aborted <= 1'b0;
    end else begin
      status_valid <= finish | (state == FLUSHING);
      status_aborted <= (state == FLUSHING);
    end
  end

  assign status_flags = {flag_start, flag_over, flag_dup};
  assign status_index = first_index;
  assign status_cycles = cycles;

endmodule
