// Transmit framer. Fabric words enter a skid of TX_SKID_DEPTH entries, and the frame CRC is
// computed as they enter, so it is ready by the time slot 63 leaves a full skid. The framer sends a boundary
// word, 32 slots, the middle word and 32 slots, then the end word, combined with the next start
// when a credit and a word are at hand. Control word fields and their CRC-8 parts are registered
// one cycle ahead, so the check of the word sent is a short XOR of those parts.
module ldu_tx_framer #(
  parameter int TX_SKID_DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         running,
  input  logic         restart,
  input  logic         send_ready,
  input  logic [255:0] fab_tx_data,
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic         credit,
  input  logic [7:0]   frame_number,
  input  logic [7:0]   swaps,
  output logic         frame_start,
  output logic [255:0] lane_tx_data,
  output logic [3:0]   lane_tx_ctrl,
  output logic [3:0]   lane_tx_valid
);

  localparam int INDEX_WIDTH = $clog2(TX_SKID_DEPTH);
  localparam int COUNT_WIDTH = $clog2(TX_SKID_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(TX_SKID_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(TX_SKID_DEPTH);

  logic push;
  logic pop;

  assign push = fab_tx_valid & fab_tx_ready;

  // Skid buffer
  logic [TX_SKID_DEPTH-1:0][255:0] skid;
  logic [TX_SKID_DEPTH-1:0]        entry_clock;
  logic [INDEX_WIDTH-1:0]          write_index;
  logic [INDEX_WIDTH-1:0]          read_index;
  logic [COUNT_WIDTH-1:0]          count;
  logic [COUNT_WIDTH-1:0]          count_next;
  logic                            holds_word;
  logic [255:0]                    head;

  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
  assign holds_word = count != '0;
  assign head = skid[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      fab_tx_ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      fab_tx_ready <= ~restart & (count_next < DEPTH);
    end
  end

  for (genvar e = 0; e < TX_SKID_DEPTH; e++) begin : g_entry
    ldu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && write_index == INDEX_WIDTH'(e)),
      .test_enable (scan_enable),
      .clk_gated   (entry_clock[e])
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clock[e]) begin
      entry <= fab_tx_data;
    end

    assign skid[e] = entry;
  end

  // Frame CRC of the words as they enter. The CRC runs on a copy of the last word taken, to
  // keep the parity trees off the fabric port.
  logic [255:0] taken_word;
  logic         taken_clock;
  logic         taken_valid;
  logic         taken_first;
  logic [5:0]   push_slot;
  logic [2:0]   push_last;
  logic [31:0]  running_crc;
  logic [31:0]  frame_crc;
  logic [7:0]   crc_check;
  logic [7:0]   running_crc_check;
  logic         crc_ready;
  logic         end_sent;

  ldu_clock_gate u_gate_taken (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_enable),
    .clk_gated   (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    taken_word <= fab_tx_data;
  end

  ldu_crc32 u_crc32 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .word_valid (taken_valid),
    .word_first (taken_first),
    .word       (taken_word),
    .crc        (running_crc)
  );

  ldu_crc8 u_crc8_crc (
    .word  ({32'd0, running_crc}),
    .check (running_crc_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      taken_valid <= 1'b0;
      taken_first <= 1'b0;
      push_slot <= 6'd0;
      push_last <= 3'b000;
      crc_ready <= 1'b0;
    end else begin
      taken_valid <= push;
      taken_first <= push & (push_slot == 6'd0);
      push_slot <= push_slot + {5'd0, push};
      push_last <= {push_last[1:0], push & (push_slot == 6'd63)};
      crc_ready <= push_last[2] | (crc_ready & ~end_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (push_last[2]) begin
      frame_crc <= running_crc;
      crc_check <= running_crc_check;
    end
  end

  // Field snapshots with their CRC-8 parts
  logic [7:0] swaps_field;
  logic [7:0] swaps_check;
  logic [7:0] number_field;
  logic [7:0] number_check;
  logic [7:0] swaps_part;
  logic [7:0] number_part;

  ldu_crc8 u_crc8_swaps (
    .word  ({8'd0, swaps, 48'd0}),
    .check (swaps_part)
  );

  ldu_crc8 u_crc8_number (
    .word  ({16'd0, frame_number, 40'd0}),
    .check (number_part)
  );

  always_ff @(posedge clk) begin
    swaps_field <= swaps;
    swaps_check <= swaps_part;
    number_field <= frame_number;
    number_check <= number_part;
  end

  // Frame position
  logic       in_frame;
  logic [5:0] slot_index;
  logic       middle_due;
  logic       end_due;
  logic       can_start;
  logic       send_control;
  logic       send_slot;
  logic       flag_start;
  logic       flag_end;
  logic       flag_middle;
  logic       flag_ready;

  assign can_start = credit & holds_word;

  always_comb begin
    send_control = 1'b1;
    send_slot = 1'b0;
    flag_start = 1'b0;
    flag_end = 1'b0;
    flag_middle = 1'b0;
    flag_ready = 1'b0;
    if (!running) begin
      flag_ready = send_ready;
    end else if (end_due) begin
      send_control = crc_ready;
      flag_end = crc_ready;
      flag_start = crc_ready & can_start;
    end else if (middle_due) begin
      flag_middle = 1'b1;
    end else if (in_frame) begin
      send_control = 1'b0;
      send_slot = holds_word;
    end else begin
      flag_start = can_start;
    end
  end

  assign pop = send_slot;
  assign end_sent = flag_end;
  assign frame_start = flag_start;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      in_frame <= 1'b0;
      slot_index <= 6'd0;
      middle_due <= 1'b0;
      end_due <= 1'b0;
    end else begin
      if (flag_start) begin
        in_frame <= 1'b1;
      end else if (send_slot && slot_index == 6'd63) begin
        in_frame <= 1'b0;
      end
      slot_index <= slot_index + {5'd0, send_slot};
      if (send_slot && slot_index == 6'd31) begin
        middle_due <= 1'b1;
      end else if (flag_middle) begin
        middle_due <= 1'b0;
      end
      if (send_slot && slot_index == 6'd63) begin
        end_due <= 1'b1;
      end else if (flag_end) begin
        end_due <= 1'b0;
      end
    end
  end

  // Control word
  logic [3:0]  kind;
  logic [7:0]  flag_check;
  logic [7:0]  check;
  logic [63:0] control_word;

  assign kind = running ? 4'hA : 4'h5;

  ldu_crc8 u_crc8_flags (
    .word  ({kind, flag_start, flag_end, flag_middle, flag_ready, 56'd0}),
    .check (flag_check)
  );

  assign check = flag_check
               ^ (running ? swaps_check : 8'h00)
               ^ (flag_start ? number_check : 8'h00)
               ^ (flag_end ? crc_check : 8'h00);
  assign control_word = {kind, flag_start, flag_end, flag_middle, flag_ready,
                         running ? swaps_field : 8'h00,
                         flag_start ? number_field : 8'h00,
                         check,
                         flag_end ? frame_crc : 32'h0};

  // Lane output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tx_ctrl <= 4'h0;
      lane_tx_valid <= 4'h0;
    end else begin
      lane_tx_ctrl <= {4{send_control}};
      lane_tx_valid <= {4{send_control | send_slot}};
    end
  end

  always_ff @(posedge clk) begin
    lane_tx_data <= send_slot ? head : {4{control_word}};
  end

endmodule
