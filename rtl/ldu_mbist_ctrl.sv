// March C- controller for all 48 macros, which run in parallel: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0), one command a cycle. A start from the TAP first asks the cycle synchronizer to hold every
// link in resync, raises mbist_enable once the hold stands, runs the sequence, waits for the last compares in the
// links, and then latches the 48 sticky fail bits and sets done before it releases the enable and the hold.
// Start and clear arrive from TCK as four-phase handshakes.
module ldu_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_start_request,
  input  logic        tap_clear_request,
  output logic        tap_start_ack,
  output logic        tap_clear_ack,
  output logic        busy,
  output logic        done,
  output logic [47:0] fail,
  output logic        hold_request,
  input  logic        hold_active,
  output logic [7:0]  mbist_enable,
  output logic [7:0]  mbist_write,
  output logic [7:0]  mbist_read,
  output logic [47:0] mbist_address,
  output logic [7:0]  mbist_data,
  output logic [7:0]  mbist_clear,
  input  logic [47:0] mbist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    PREPARE,
    MARCH,
    DRAIN,
    RELEASE
  } state_t;

  // Settling times in cycles. PREPARE covers the enable and clear reaching the collars through two registers,
  // DRAIN covers the last read through the broadcast, the partition input, the macro, the compare and the fail
  // capture here, and RELEASE lets the enable fall at the collars before the hold is dropped.
  localparam logic [3:0] HOLD_WAIT = 4'd8;
  localparam logic [3:0] PREPARE_WAIT = 4'd4;
  localparam logic [3:0] DRAIN_WAIT = 4'd10;
  localparam logic [3:0] RELEASE_WAIT = 4'd4;

  state_t      state;
  logic [3:0]  wait_count;
  logic        wait_over;
  logic [2:0]  element;
  logic        second_op;
  logic [5:0]  step;
  logic        last_command;
  logic        two_ops;
  logic        command_write;
  logic        command_read;
  logic        command_data;
  logic [5:0]  command_address;
  logic        enable_next;
  logic        clear_next;
  logic [1:0]  request_core;
  logic        start_take;
  logic        clear_take;
  logic [47:0] fail_q;

  // Handshakes from TCK. The request synchronizer and the acks reset to 1, so a request still high after a
  // core reset counts as served and never acts twice.
  ldu_sync2 #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_sync_tap_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tap_clear_request, tap_start_request}),
    .q     (request_core)
  );

  assign start_take = request_core[0] && !tap_start_ack;
  assign clear_take = request_core[1] && !tap_clear_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_start_ack <= 1'b1;
      tap_clear_ack <= 1'b1;
    end else begin
      tap_start_ack <= request_core[0];
      tap_clear_ack <= request_core[1];
    end
  end

  // Sequencer state
  assign wait_over = wait_count == 4'd0;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign last_command = element == 3'd5 && step == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      step <= 6'd0;
      busy <= 1'b0;
      done <= 1'b0;
      hold_request <= 1'b0;
    end else begin
      if (!wait_over) begin
        wait_count <= wait_count - 4'd1;
      end
      case (state)
        IDLE: begin
          if (start_take) begin
            state <= HOLD;
            wait_count <= HOLD_WAIT;
            busy <= 1'b1;
            done <= 1'b0;
            hold_request <= 1'b1;
          end else if (clear_take) begin
            done <= 1'b0;
          end
        end
        HOLD: begin
          if (!hold_active) begin
            wait_count <= HOLD_WAIT;
          end else if (wait_over) begin
            state <= PREPARE;
            wait_count <= PREPARE_WAIT;
          end
        end
        PREPARE: begin
          if (wait_over) begin
            state <= MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            step <= 6'd0;
          end
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step <= step + 6'd1;
            if (step == 6'd63) begin
              element <= element + 3'd1;
            end
            if (last_command) begin
              state <= DRAIN;
              wait_count <= DRAIN_WAIT;
            end
          end
        end
        DRAIN: begin
          if (wait_over) begin
            state <= RELEASE;
            wait_count <= RELEASE_WAIT;
            done <= 1'b1;
          end
        end
        default: begin
          if (wait_over) begin
            state <= IDLE;
            busy <= 1'b0;
            hold_request <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command of the current step
  always_comb begin
    command_write = 1'b0;
    command_read = 1'b0;
    command_data = 1'b0;
    command_address = step;
    if (state == MARCH) begin
      command_write = element == 3'd0 || second_op;
      command_read = !command_write;
      case (element)
        3'd0: command_data = 1'b0;
        3'd1: command_data = second_op;
        3'd2: command_data = !second_op;
        3'd3: command_data = second_op;
        3'd4: command_data = !second_op;
        default: command_data = 1'b0;
      endcase
      if (element == 3'd3 || element == 3'd4) begin
        command_address = ~step;
      end
    end
  end

  assign enable_next = state == PREPARE || state == MARCH || state == DRAIN;
  assign clear_next = state == PREPARE;

  // Broadcast, one register per link kept apart in synthesis, so that every hop leaves its own flop
  for (genvar l = 0; l < 8; l++) begin : g_broadcast
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mbist_enable[l] <= 1'b0;
        mbist_write[l] <= 1'b0;
        mbist_read[l] <= 1'b0;
        mbist_address[6*l+:6] <= 6'd0;
        mbist_data[l] <= 1'b0;
        mbist_clear[l] <= 1'b0;
      end else begin
        mbist_enable[l] <= enable_next;
        mbist_write[l] <= command_write;
        mbist_read[l] <= command_read;
        mbist_address[6*l+:6] <= command_address;
        mbist_data[l] <= command_data;
        mbist_clear[l] <= clear_next;
      end
    end
  end

  // Fail bits. The result changes only on the edge that sets done and has no reset, so the TAP can read it
  // qualified by its synchronized done without a second synchronizer. Readers mask it with done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 48'd0;
    end else begin
      fail_q <= mbist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN && wait_over) begin
      fail <= fail_q;
    end
  end

endmodule
