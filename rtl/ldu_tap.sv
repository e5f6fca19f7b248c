// IEEE 1149.1 TAP controller with a 4-bit instruction register, IDCODE, BYPASS and the MBIST control and status
// registers. Every flop is cleared asynchronously by trst_n and is left out of the scan chains, so the TAP sits in
// Test-Logic-Reset even with TCK parked. MBIST start and clear leave as four-phase requests into clk_core, and the
// status returns through a synchronizer, with the fail bits read only while the synchronized done is high.
module ldu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,
  output logic        mbist_start_request,
  output logic        mbist_clear_request,
  input  logic        mbist_start_ack,
  input  logic        mbist_clear_ack,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [47:0] mbist_fail
);

  // TAP states, coded as in IEEE 1149.1
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STAT = 4'h9;
  localparam logic [31:0] IDCODE = 32'h1DD0_1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [49:0] dr_shift;
  logic        busy_tck;
  logic        done_tck;
  logic        clear_ack_tck;
  logic        start_ack_tck;
  logic        update_ctrl;

  // State machine
  always_comb begin
    case (state)
      RESET: state_next = tms ? RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= 4'd0;
    end else begin
      case (state)
        RESET: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // Status from clk_core. The synchronizer has no reset, because trst_n clears the TAP asynchronously and its
  // stages follow their input within two TCK cycles anyway.
  ldu_sync2 #(
    .WIDTH (4)
  ) u_sync_mbist_status (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({mbist_busy, mbist_done, mbist_clear_ack, mbist_start_ack}),
    .q     ({busy_tck, done_tck, clear_ack_tck, start_ack_tck})
  );

  // Data registers share one shift register, cut to the length of the selected one
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 50'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {18'd0, IDCODE};
        IR_MBIST_CTRL: dr_shift <= 50'd0;
        IR_MBIST_STAT: dr_shift <= {busy_tck, done_tck, done_tck ? mbist_fail : 48'd0};
        default: dr_shift <= 50'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_MBIST_CTRL: dr_shift[1:0] <= {tdi, dr_shift[1]};
        IR_MBIST_STAT: dr_shift <= {tdi, dr_shift[49:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST requests, held until the core side acknowledges
  assign update_ctrl = state == UPDATE_DR && ir == IR_MBIST_CTRL;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_request <= 1'b0;
      mbist_clear_request <= 1'b0;
    end else begin
      if (mbist_start_request && start_ack_tck) begin
        mbist_start_request <= 1'b0;
      end else if (update_ctrl && dr_shift[0] && !start_ack_tck) begin
        mbist_start_request <= 1'b1;
      end
      if (mbist_clear_request && clear_ack_tck) begin
        mbist_clear_request <= 1'b0;
      end else if (update_ctrl && dr_shift[1] && !clear_ack_tck) begin
        mbist_clear_request <= 1'b1;
      end
    end
  end

  // TDO launches on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_oe <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? ir_shift[0] : dr_shift[0];
      tdo_oe <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
