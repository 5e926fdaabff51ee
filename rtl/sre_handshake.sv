// ----------------------------------------------------------------
// sre_handshake.sv    Command and status crossing between clocks
// ----------------------------------------------------------------

module sre_handshake (
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_reset,

  input  logic         fabric_command_valid,
  input  logic [2:0]   fabric_command,
  output logic         fabric_command_pending,
  output logic [127:0] fabric_status,
  output logic         fabric_event_done,
  output logic         fabric_event_ecc_error,
  output logic         fabric_event_rejected,
  output logic         fabric_event_core_reset,

  output logic         core_command_valid,
  output logic [2:0]   core_command,
  input  logic [127:0] core_status,
  input  logic         core_event_done,
  input  logic         core_event_ecc_error,
  input  logic         core_event_rejected
);

  typedef enum logic [1:0] {
    COMMAND_IDLE    = 2'd0,
    COMMAND_WAIT    = 2'd1,
    COMMAND_REQUEST = 2'd2,
    COMMAND_RELEASE = 2'd3
  } command_state_t;

  command_state_t command_state;
  command_state_t command_state_next;
  logic [2:0]     command_hold;
  logic           command_request;
  logic           command_request_core;
  logic           command_acknowledge;
  logic           command_acknowledge_fabric;
  logic           command_arrival;
  logic           command_captured;

  logic           core_running;
  logic           core_running_last;
  logic           core_reset_seen;
  logic           fabric_running_core;

  logic           status_request;
  logic           status_request_fabric;
  logic           status_acknowledge;
  logic           status_acknowledge_core;
  logic           status_load;
  logic           status_arrival;
  logic [127:0]   status_hold;
  logic [2:0]     event_core;
  logic [2:0]     event_waiting;
  logic [2:0]     event_hold;

  // ---- Reset views across the clocks --------------------------------------

  sre_sync u_core_running_sync (
    .clk (clk_fabric),
    .d   (rst_core_n),
    .q   (core_running)
  );

  sre_sync u_fabric_running_sync (
    .clk (clk_core),
    .d   (rst_fabric_n),
    .q   (fabric_running_core)
  );

  assign core_reset_seen = core_running_last && !core_running;

  // ---- Command request, clk_fabric ----------------------------------------

  // A core reset drops the command in flight. The request then falls within
  // 4 clk_fabric cycles (8 ns) of rst_core_n and is out of the clk_core
  // synchroniser 3 clk_core cycles later, well inside the 16 clk_core cycles
  // (18.8 ns) of the core reset. Its 8 clk_fabric cycles let the acknowledge
  // settle low before core_running rises and a new request may start.
  always_comb begin
    command_state_next = command_state;
    case (command_state)
      COMMAND_IDLE: begin
        if (fabric_command_valid)
          command_state_next = COMMAND_WAIT;
      end
      COMMAND_WAIT: begin
        if (core_running && !command_acknowledge_fabric)
          command_state_next = COMMAND_REQUEST;
      end
      COMMAND_REQUEST: begin
        if (command_acknowledge_fabric)
          command_state_next = COMMAND_RELEASE;
      end
      COMMAND_RELEASE: begin
        if (!command_acknowledge_fabric)
          command_state_next = COMMAND_IDLE;
      end
    endcase

    if (core_reset_seen && command_state != COMMAND_IDLE)
      command_state_next = COMMAND_IDLE;
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      command_state     <= COMMAND_IDLE;
      command_request   <= 1'b0;
      core_running_last <= 1'b0;
    end else begin
      command_state     <= command_state_next;
      command_request   <= command_state_next == COMMAND_REQUEST;
      core_running_last <= core_running;
    end
  end

  // The hold register has no reset and loads only in IDLE, so a fabric reset
  // never changes it under a request. A request cut short by a fabric reset
  // leaves the clk_core synchroniser within 3.5 ns and its acknowledge is
  // back low here within 11 ns. The 4 clk_fabric cycles of reset and the
  // AHB address and data phases put the next load 12 ns and the next
  // request 14 ns after the cut.
  always_ff @(posedge clk_fabric) begin
    if (command_state == COMMAND_IDLE && fabric_command_valid)
      command_hold <= fabric_command;
  end

  assign fabric_command_pending = command_state != COMMAND_IDLE;

  sre_sync u_command_acknowledge_sync (
    .clk (clk_fabric),
    .d   (command_acknowledge),
    .q   (command_acknowledge_fabric)
  );

  // ---- Command capture, clk_core ------------------------------------------

  sre_sync u_command_request_sync (
    .clk (clk_core),
    .d   (command_request),
    .q   (command_request_core)
  );

  assign command_arrival = command_request_core
                        && !command_acknowledge
                        && fabric_running_core
                        && !core_reset;

  // The acknowledge follows the request through both resets, so a request
  // that is still high when a reset ends is never taken as a new one.
  always_ff @(posedge clk_core) begin
    command_acknowledge <= command_request_core;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      command_captured   <= 1'b0;
      core_command       <= 3'd0;
      core_command_valid <= 1'b0;
    end else begin
      command_captured   <= command_arrival;
      core_command_valid <= command_captured
                         && (core_command == 3'b001
                          || core_command == 3'b010
                          || core_command == 3'b100);
      if (command_arrival)
        core_command <= command_hold;
    end
  end

  // ---- Status and events, clk_core ----------------------------------------

  assign event_core  = {core_event_rejected, core_event_ecc_error, core_event_done};
  assign status_load = !status_request && !status_acknowledge_core && !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      status_request <= 1'b0;
      event_waiting  <= 3'd0;
    end else begin
      if (status_load)
        status_request <= 1'b1;
      else if (status_acknowledge_core)
        status_request <= 1'b0;

      if (status_load)
        event_waiting <= 3'd0;
      else
        event_waiting <= event_waiting | event_core;
    end
  end

  // Events between two loads travel as one flag, which sets the same
  // interrupt bit as several would.
  always_ff @(posedge clk_core) begin
    if (status_load) begin
      status_hold <= core_status;
      event_hold  <= event_waiting | event_core;
    end
  end

  sre_sync u_status_acknowledge_sync (
    .clk (clk_core),
    .d   (status_acknowledge),
    .q   (status_acknowledge_core)
  );

  // ---- Status and events, clk_fabric --------------------------------------

  sre_sync u_status_request_sync (
    .clk (clk_fabric),
    .d   (status_request),
    .q   (status_request_fabric)
  );

  assign status_arrival = status_request_fabric && !status_acknowledge && core_running;

  always_ff @(posedge clk_fabric) begin
    status_acknowledge <= status_request_fabric;
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_status           <= 128'd0;
      fabric_event_done       <= 1'b0;
      fabric_event_ecc_error  <= 1'b0;
      fabric_event_rejected   <= 1'b0;
      fabric_event_core_reset <= 1'b0;
    end else begin
      if (status_arrival)
        fabric_status <= status_hold;
      fabric_event_done       <= status_arrival && event_hold[0];
      fabric_event_ecc_error  <= status_arrival && event_hold[1];
      fabric_event_rejected   <= status_arrival && event_hold[2];
      fabric_event_core_reset <= core_reset_seen;
    end
  end

endmodule
