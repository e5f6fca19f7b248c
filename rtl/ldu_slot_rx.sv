// Slot path from the aligned elastic read to the frame banks and on to the fabric. A word
// passes the align, delay and store stages, where the CRC unit runs beside it, and is written
// into bank k mod 2 from the store stage, which also checks number and CRC on slot 63 and sets
// the token on that same edge. The whole path stalls when slot 0 meets a bank that is still
// streaming or slot 63 waits for its end word. Swaps take pending frames and queue them, and the
// stream reads each bank through a two-word output queue onto the fabric.
module ldu_slot_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         stopped,
  input  logic         stopping,
  input  logic         scan_enable,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic [255:0] read_data,
  output logic         stall,
  input  logic [3:0]   meta_valid,
  input  logic [31:0]  meta_number,
  input  logic [127:0] meta_crc,
  output logic         meta_pop,
  output logic [1:0]   bank_write_enable,
  output logic [5:0]   bank_write_address,
  output logic [255:0] bank_write_data,
  output logic [1:0]   bank_read_enable,
  output logic [5:0]   bank_read_address,
  input  logic [511:0] bank_read_data,
  input  logic         swap,
  output logic         token,
  output logic [7:0]   unread,
  output logic [255:0] fab_rx_data,
  output logic         fab_rx_valid,
  output logic         fab_rx_last,
  input  logic         fab_rx_ready,
  output logic         frame_good,
  output logic         crc_error,
  output logic         number_error
);

  logic advance;

  assign advance = ~stall;

  // Align stage
  logic         align_valid;
  logic         align_first;
  logic         align_last;
  logic         align_bank;
  logic [5:0]   align_slot;
  logic [255:0] align_word;
  logic         next_bank;
  logic         align_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      align_valid <= 1'b0;
      align_first <= 1'b0;
      align_last <= 1'b0;
      align_bank <= 1'b0;
      align_slot <= 6'd0;
      next_bank <= 1'b0;
    end else if (advance) begin
      align_valid <= read_valid;
      if (read_valid) begin
        align_first <= read_first;
        align_last <= ~read_first & (align_slot == 6'd62);
        align_slot <= read_first ? 6'd0 : align_slot + 6'd1;
        align_bank <= read_first ? next_bank : align_bank;
        next_bank <= next_bank ^ read_first;
      end
    end
  end

  ldu_clock_gate u_gate_align (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_enable),
    .clk_gated   (align_clock)
  );

  always_ff @(posedge align_clock) begin
    align_word <= read_data;
  end

  // Delay stage
  logic         delay_valid;
  logic         delay_first;
  logic         delay_last;
  logic         delay_bank;
  logic [5:0]   delay_slot;
  logic [255:0] delay_word;
  logic         delay_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      delay_valid <= 1'b0;
    end else if (advance) begin
      delay_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && align_valid) begin
      delay_first <= align_first;
      delay_last <= align_last;
      delay_bank <= align_bank;
      delay_slot <= align_slot;
    end
  end

  ldu_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (advance & align_valid),
    .test_enable (scan_enable),
    .clk_gated   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_word <= align_word;
  end

  // Store stage
  logic         store_valid;
  logic         store_first;
  logic         store_last;
  logic         store_bank;
  logic [5:0]   store_slot;
  logic [255:0] store_word;
  logic [31:0]  store_crc;
  logic         store_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      store_valid <= 1'b0;
    end else if (advance) begin
      store_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && delay_valid) begin
      store_first <= delay_first;
      store_last <= delay_last;
      store_bank <= delay_bank;
      store_slot <= delay_slot;
    end
  end

  ldu_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (advance & delay_valid),
    .test_enable (scan_enable),
    .clk_gated   (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_word <= delay_word;
  end

  ldu_crc32 u_crc32 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (advance),
    .word_valid (align_valid),
    .word_first (align_first),
    .word       (align_word),
    .crc        (store_crc)
  );

  // Bank write and stall
  logic [1:0] busy;
  logic       meta_ready;
  logic       store_write;

  assign meta_ready = &meta_valid;
  assign stall = store_valid & ~stopped & ((store_first & busy[store_bank]) | (store_last & ~meta_ready));
  assign store_write = store_valid & ~stopped & ~stall;
  assign bank_write_enable = {store_write & store_bank, store_write & ~store_bank};
  assign bank_write_address = store_slot;
  assign bank_write_data = store_word;

  // Frame checks on slot 63
  logic       frame_check;
  logic [3:0] crc_match;
  logic [3:0] number_match;
  logic       frame_ok;
  logic [7:0] expected_number;

  assign frame_check = store_write & store_last;
  assign meta_pop = frame_check;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      crc_match[l] = meta_crc[32*l+:32] == store_crc;
      number_match[l] = meta_number[8*l+:8] == expected_number;
    end
  end

  assign frame_ok = (&crc_match) & (&number_match);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      expected_number <= 8'd0;
      frame_good <= 1'b0;
      crc_error <= 1'b0;
      number_error <= 1'b0;
    end else begin
      expected_number <= expected_number + {7'd0, frame_check};
      frame_good <= frame_check & frame_ok;
      crc_error <= frame_check & ~(&crc_match);
      number_error <= frame_check & ~(&number_match);
    end
  end

  // Pending frames, queued swaps and token
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic [1:0] queued;
  logic       take;
  logic       good;

  assign good = frame_check & frame_ok;
  assign take = swap & (pending != 2'd0);
  assign pending_next = pending + {1'b0, good} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= 2'd0;
      token <= 1'b0;
    end else begin
      pending <= pending_next;
      token <= ~stopped & ~stopping & ~(frame_check & ~frame_ok) & (pending_next != 2'd0);
    end
  end

  // Stream engine
  logic       stream_active;
  logic       stream_bank;
  logic [5:0] stream_address;
  logic       want;
  logic       start_idle;
  logic       issue;
  logic       last_issue;
  logic       start;
  logic       held_valid;
  logic       held_last;
  logic       held_bank;
  logic       skid_valid;

  assign want = (queued != 2'd0) | take;
  assign start_idle = ~stream_active & want;
  assign issue = (stream_active | start_idle) & ~(held_valid & skid_valid);
  assign last_issue = issue & (stream_address == 6'd63);
  assign start = start_idle | (last_issue & want);
  assign bank_read_enable = {issue & stream_bank, issue & ~stream_bank};
  assign bank_read_address = stream_address;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queued <= 2'd0;
      stream_active <= 1'b0;
      stream_bank <= 1'b0;
      stream_address <= 6'd0;
    end else begin
      queued <= queued + {1'b0, take} - {1'b0, start};
      if (last_issue) begin
        stream_active <= want;
      end else if (start_idle) begin
        stream_active <= 1'b1;
      end
      stream_bank <= stream_bank ^ last_issue;
      stream_address <= stream_address + {5'd0, issue};
    end
  end

  // Bank busy from slot 0 written until the last read
  logic [1:0] busy_set;
  logic [1:0] busy_clear;

  assign busy_set = {2{store_write & store_first}} & {store_bank, ~store_bank};
  assign busy_clear = {2{last_issue}} & {stream_bank, ~stream_bank};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 2'b00;
    end else begin
      busy <= busy_set | (busy & ~busy_clear);
    end
  end

  // Words in the banks not yet read
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unread <= 8'd0;
    end else begin
      unread <= unread + {7'd0, store_write} - {7'd0, issue};
    end
  end

  // Output queue: held word at the bank output, skid and output register
  logic [255:0] held_data;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         held_accept;
  logic         output_free;
  logic         output_load;
  logic         skid_load;
  logic         output_clock;
  logic         skid_clock;

  assign held_data = held_bank ? bank_read_data[511:256] : bank_read_data[255:0];
  assign held_accept = held_valid & ~skid_valid;
  assign output_free = ~fab_rx_valid | fab_rx_ready;
  assign output_load = output_free & (skid_valid | held_accept);
  assign skid_load = held_accept & ~output_free;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
      fab_rx_valid <= 1'b0;
    end else begin
      held_valid <= issue | (held_valid & skid_valid);
      skid_valid <= skid_valid ? ~output_free : skid_load;
      fab_rx_valid <= output_free ? (skid_valid | held_accept) : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      held_last <= last_issue;
      held_bank <= stream_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_last <= held_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rx_last <= 1'b0;
    end else if (output_load) begin
      fab_rx_last <= skid_valid ? skid_last : held_last;
    end
  end

  ldu_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .clk_gated   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= held_data;
  end

  ldu_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_enable),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    fab_rx_data <= skid_valid ? skid_data : held_data;
  end

endmodule
