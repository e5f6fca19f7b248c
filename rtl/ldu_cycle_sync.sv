// Cycle synchronizer at the middle of the strip. Once every link holds a complete frame, the AND of the eight
// tokens fires one swap pulse to all links, and the tokens are ignored for the next four cycles while the links
// update them. Resync causes hold every link in resync for at least 8 cycles and keep fab_resync high until all
// links run again. fab_dclk_en pulses once per frame that the fabric has taken on all eight links.
module ldu_cycle_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sync_token,
  input  logic [7:0]  sync_running,
  input  logic [7:0]  sync_resync_request,
  input  logic        resync_command,
  input  logic        mbist_hold,
  input  logic [7:0]  frame_taken,
  output logic [7:0]  sync_swap,
  output logic [7:0]  sync_hold,
  output logic [7:0]  slice_flush,
  output logic        fab_resync,
  output logic        fab_dclk_en,
  output logic        hold_active,
  output logic [7:0]  token_seen,
  output logic [7:0]  running,
  output logic [31:0] design_cycles
);

  localparam logic [3:0] HOLD_CYCLES = 4'd8;
  localparam logic [2:0] SWAP_GAP = 3'd5;

  logic [7:0]    request_q;
  logic          command_q;
  logic [7:0]    taken_q;
  logic          cause;
  logic [3:0]    hold_count;
  logic [3:0]    hold_count_next;
  logic          resync_next;
  logic          resync_active;
  logic          all_running;
  logic [2:0]    gap_count;
  logic [2:0]    gap_count_next;
  logic          armed;
  logic          swap_fire;
  logic [1:0]    frames [8];
  logic          frames_ready;
  logic          dclk_next;

  // Inputs from the links, each captured right at the cycle synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 8'd0;
      command_q <= 1'b0;
      taken_q <= 8'd0;
      token_seen <= 8'd0;
      running <= 8'd0;
    end else begin
      request_q <= sync_resync_request;
      command_q <= resync_command;
      taken_q <= frame_taken;
      token_seen <= sync_token;
      running <= sync_running;
    end
  end

  // Resync hold and fab_resync
  assign cause = |request_q || command_q || mbist_hold;
  assign all_running = &running;

  always_comb begin
    hold_count_next = hold_count;
    if (cause) begin
      hold_count_next = HOLD_CYCLES;
    end else if (hold_count != 4'd0) begin
      hold_count_next = hold_count - 4'd1;
    end
  end

  assign resync_next = cause || hold_count != 4'd0 || (resync_active && !all_running);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= HOLD_CYCLES;
      hold_active <= 1'b1;
      resync_active <= 1'b1;
    end else begin
      hold_count <= hold_count_next;
      hold_active <= hold_count_next != 4'd0;
      resync_active <= resync_next;
    end
  end

  // fab_resync is registered once more because the slices flush on the edge that sets resync_active. It then
  // rises with fab_rx_valid and fab_tx_ready already low, and falls in the cycle the slices reopen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_resync <= 1'b1;
    end else begin
      fab_resync <= resync_active;
    end
  end

  // Swap. The token hop carries only the AND with the armed flop.
  assign swap_fire = armed && &sync_token;

  always_comb begin
    gap_count_next = gap_count;
    if (swap_fire) begin
      gap_count_next = SWAP_GAP;
    end else if (gap_count != 3'd0) begin
      gap_count_next = gap_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= 3'd0;
      armed <= 1'b0;
    end else begin
      gap_count <= gap_count_next;
      armed <= gap_count_next == 3'd0 && !resync_next && all_running;
    end
  end

  // One swap, hold and flush flop per link, kept apart in synthesis so that each drives only its own hop
  for (genvar l = 0; l < 8; l++) begin : g_hop
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sync_swap[l] <= 1'b0;
        sync_hold[l] <= 1'b1;
        slice_flush[l] <= 1'b1;
      end else begin
        sync_swap[l] <= swap_fire;
        sync_hold[l] <= hold_count_next != 4'd0;
        slice_flush[l] <= resync_next;
      end
    end
  end

  // Frames taken by the fabric, per link. A link can run at most three frames ahead of the slowest one, because
  // its frame j needs the slowest link's frame j-2 out of the bank and that link's slice holds two words.
  always_comb begin
    frames_ready = 1'b1;
    for (int l = 0; l < 8; l++) begin
      frames_ready = frames_ready && frames[l] != 2'd0;
    end
  end

  assign dclk_next = frames_ready && !resync_active;

  always_ff @(posedge clk) begin
    if (!rst_n || resync_active) begin
      for (int l = 0; l < 8; l++) begin
        frames[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        frames[l] <= frames[l] + {1'b0, taken_q[l]} - {1'b0, dclk_next};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_dclk_en <= 1'b0;
    end else begin
      fab_dclk_en <= dclk_next;
    end
  end

  // Design cycles since resync
  always_ff @(posedge clk) begin
    if (!rst_n || resync_active) begin
      design_cycles <= 32'd0;
    end else if (fab_dclk_en) begin
      design_cycles <= design_cycles + 32'd1;
    end
  end

endmodule
