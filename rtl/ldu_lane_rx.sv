// Receive side of one lane. Control words are checked (CRC-8, kind) out of the port register
// and act one cycle later from a decode register, while slot words go straight into the lane's
// elastic buffer with a frame-start flag in a flop column beside it. The lane's own frame state
// judges framing, and the number and CRC of every frame wait in a two-entry queue until the
// slot logic has checked that frame. After a restart the lane listens again only from its own
// first resync word, so words that the far chip sent before its resync are dropped.
module ldu_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        listen,
  input  logic        flush,
  input  logic [63:0] lane_data,
  input  logic        lane_ctrl,
  input  logic        lane_valid,
  output logic        write_request,
  input  logic        full,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [6:0]  write_pointer,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic        read_start,
  input  logic        meta_pop,
  output logic        meta_valid,
  output logic [7:0]  meta_number,
  output logic [31:0] meta_crc,
  output logic        control_normal,
  output logic        control_resync,
  output logic        control_ready,
  output logic [7:0]  control_swaps,
  output logic        check_error,
  output logic        framing_error
);

  logic [63:0] in_data;
  logic        in_ctrl;
  logic        in_valid;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ctrl <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      in_ctrl <= lane_ctrl;
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lane_data;
  end

  // Control word check
  logic [7:0] check;
  logic       check_good;
  logic       kind_normal;
  logic       kind_resync;
  logic       is_control;
  logic       is_slot;

  ldu_crc8 u_crc8 (
    .word  (in_data),
    .check (check)
  );

  assign check_good = check == in_data[39:32];
  assign kind_normal = in_data[63:60] == 4'hA;
  assign kind_resync = in_data[63:60] == 4'h5;
  assign is_control = in_valid & in_ctrl;
  assign is_slot = in_valid & ~in_ctrl;

  // Decode register
  logic        control_start;
  logic        control_end;
  logic        control_middle;
  logic [7:0]  control_number;
  logic [31:0] control_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_normal <= 1'b0;
      control_resync <= 1'b0;
      check_error <= 1'b0;
    end else begin
      control_normal <= is_control & check_good & kind_normal;
      control_resync <= is_control & check_good & kind_resync;
      check_error <= ~flush & is_control & ~(check_good & (kind_normal | kind_resync));
    end
  end

  always_ff @(posedge clk) begin
    if (is_control) begin
      control_start <= in_data[59];
      control_end <= in_data[58];
      control_middle <= in_data[57];
      control_ready <= in_data[56];
      control_swaps <= in_data[55:48];
      control_number <= in_data[47:40];
      control_crc <= in_data[31:0];
    end
  end

  // Listen from the lane's own first resync word after the quiet time. A lane that lags lane 0
  // can still carry the tail of the far chip's old frame when the receive path opens.
  logic armed;
  logic listening;
  logic normal;
  logic slot;

  always_ff @(posedge clk) begin
    if (!rst_n || !listen) begin
      armed <= 1'b0;
    end else if (control_resync) begin
      armed <= 1'b1;
    end
  end

  assign listening = armed | (listen & control_resync);
  assign normal = armed & control_normal;
  assign slot = listening & is_slot;

  // Frame state after this cycle's control word
  logic       frame_open;
  logic [6:0] slot_count;
  logic       count_is_32;
  logic       middle_seen;
  logic [7:0] frame_number;
  logic       starts;
  logic       ends;
  logic       middles;
  logic       end_due;
  logic       open_after;
  logic       middle_after;
  logic       slot_allowed;
  logic [6:0] count_after;
  logic [6:0] count_next;

  assign starts = normal & control_start;
  assign ends = normal & control_end;
  assign middles = normal & control_middle;
  assign end_due = frame_open & slot_count[6];
  assign open_after = starts | (frame_open & ~ends);
  assign middle_after = ~starts & (middle_seen | middles);
  assign count_after = starts ? 7'd0 : slot_count;
  assign slot_allowed = starts | (frame_open & ~ends & ~slot_count[6] & (~count_is_32 | middle_after));
  assign write_request = ~flush & slot & slot_allowed;
  assign write_enable = write_request & ~full;
  assign count_next = count_after + {6'd0, write_request};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_open <= 1'b0;
      slot_count <= 7'd0;
      count_is_32 <= 1'b0;
      middle_seen <= 1'b0;
    end else begin
      frame_open <= open_after;
      slot_count <= count_next;
      count_is_32 <= count_next == 7'd32;
      middle_seen <= middle_after;
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      frame_number <= control_number;
    end
  end

  // Framing
  logic bad_end;
  logic bad_middle;
  logic bad_start;
  logic bad_slot;

  assign bad_end = normal & (control_end ^ end_due);
  assign bad_middle = middles & ~(frame_open & count_is_32 & ~middle_seen);
  assign bad_start = starts & frame_open & ~(ends & end_due);
  assign bad_slot = slot & ~slot_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= bad_end | bad_middle | bad_start | bad_slot;
    end
  end

  // Elastic buffer write side
  logic [63:0] start_flags;

  assign write_address = write_pointer[5:0];
  assign write_data = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      start_flags[write_address] <= starts | (slot_count == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_start <= start_flags[read_address];
    end
  end

  // Frame metadata queue
  logic [1:0]  meta_count;
  logic        meta_push;
  logic [39:0] meta_head;
  logic [39:0] meta_tail;
  logic [39:0] meta_entry;

  assign meta_push = ends & end_due;
  assign meta_entry = {frame_number, control_crc};
  assign meta_valid = meta_count != 2'd0;
  assign meta_number = meta_head[39:32];
  assign meta_crc = meta_head[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      meta_count <= 2'd0;
    end else begin
      meta_count <= meta_count + {1'b0, meta_push} - {1'b0, meta_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (meta_push && (meta_count == 2'd0 || (meta_count == 2'd1 && meta_pop))) begin
      meta_head <= meta_entry;
    end else if (meta_pop && meta_count == 2'd2) begin
      meta_head <= meta_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_push && meta_count != 2'd0 && !(meta_count == 2'd1 && meta_pop)) begin
      meta_tail <= meta_entry;
    end
  end

endmodule
