// Duddon-LDU top: eight link partitions side by side, with the cycle synchronizer and MBIST controller at the
// middle of the strip, a fabric slice pair above every link, and the TAP, the top ring node and the reset
// synchronizers in the west column. Both resets pass a synchronizer and then a three-stage pipeline per register
// group, and the ring runs from the top node through links 0 to 7 and back west through a pipelined return path.
module duddon_ldu (
  input  logic [2047:0] lane_rx_data,
  input  logic [31:0]   lane_rx_ctrl,
  input  logic [31:0]   lane_rx_valid,
  output logic [2047:0] lane_tx_data,
  output logic [31:0]   lane_tx_ctrl,
  output logic [31:0]   lane_tx_valid,
  output logic [2047:0] fab_rx_data,
  output logic [7:0]    fab_rx_valid,
  output logic [7:0]    fab_rx_last,
  input  logic [7:0]    fab_rx_ready,
  input  logic [2047:0] fab_tx_data,
  input  logic [7:0]    fab_tx_valid,
  output logic [7:0]    fab_tx_ready,
  output logic          fab_dclk_en,
  output logic          fab_resync,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  input  logic          trst_n,
  output logic          tdo,
  output logic          tdo_oe,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n
);

  localparam int RETURN_STAGES = 3;

  logic        core_reset_sync_n;
  logic        ring_reset_sync_n;
  logic [2:0]  core_reset_middle_q;
  logic [2:0]  core_reset_node_q;
  logic [2:0]  ring_reset_node_q;
  logic [2:0]  ring_reset_return_q;
  logic        rst_middle_n;
  logic        rst_node_core_n;
  logic        rst_node_ring_n;
  logic        rst_return_n;

  logic [7:0]  sync_token;
  logic [7:0]  sync_swap;
  logic [7:0]  sync_hold;
  logic [7:0]  sync_resync_request;
  logic [7:0]  sync_running;
  logic [7:0]  slice_flush;
  logic [7:0]  frame_taken;
  logic        hold_active;
  logic [7:0]  token_seen;
  logic [7:0]  running;
  logic [31:0] design_cycles;

  logic [7:0]  mbist_enable;
  logic [7:0]  mbist_write;
  logic [7:0]  mbist_read;
  logic [47:0] mbist_address;
  logic [7:0]  mbist_data;
  logic [7:0]  mbist_clear;
  logic [47:0] mbist_fail;
  logic        mbist_hold;
  logic        mbist_busy;
  logic        mbist_done;
  logic [47:0] mbist_result;
  logic        mbist_start_request;
  logic        mbist_clear_request;
  logic        mbist_start_ack;
  logic        mbist_clear_ack;

  logic [7:0]  ring_data [9];
  logic        ring_valid [9];
  logic [7:0]  return_data [RETURN_STAGES];
  logic        return_valid [RETURN_STAGES];
  logic [31:0] top_status;

  // Only bit 0 of the top's ring command is defined
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  top_command;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset synchronizers
  ldu_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_reset_sync_n)
  );

  ldu_reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_reset_sync_n)
  );

  // Reset pipelines of the top's own register groups. Every group has its own three flops, kept apart in
  // synthesis, so that each release leaves from a flop near its group and all groups release in the same cycle.
  (* keep *)
  always_ff @(posedge clk_core) begin
    core_reset_middle_q <= {core_reset_middle_q[1:0], core_reset_sync_n};
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    core_reset_node_q <= {core_reset_node_q[1:0], core_reset_sync_n};
  end

  (* keep *)
  always_ff @(posedge clk_ring) begin
    ring_reset_node_q <= {ring_reset_node_q[1:0], ring_reset_sync_n};
  end

  (* keep *)
  always_ff @(posedge clk_ring) begin
    ring_reset_return_q <= {ring_reset_return_q[1:0], ring_reset_sync_n};
  end

  assign rst_middle_n = core_reset_middle_q[2];
  assign rst_node_core_n = core_reset_node_q[2];
  assign rst_node_ring_n = ring_reset_node_q[2];
  assign rst_return_n = ring_reset_return_q[2];

  // Links with their fabric slices
  for (genvar l = 0; l < 8; l++) begin : g_link
    logic [2:0]   core_reset_q;
    logic [2:0]   fabric_reset_q;
    logic [2:0]   ring_reset_q;
    logic         rst_fabric_n;
    logic [255:0] rx_data;
    logic         rx_last;
    logic         rx_valid;
    logic         rx_ready;
    logic [255:0] tx_data;
    logic         tx_valid;
    logic         tx_ready;
    logic         slice_last;

    (* keep *)
    always_ff @(posedge clk_core) begin
      core_reset_q <= {core_reset_q[1:0], core_reset_sync_n};
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      fabric_reset_q <= {fabric_reset_q[1:0], core_reset_sync_n};
    end

    (* keep *)
    always_ff @(posedge clk_ring) begin
      ring_reset_q <= {ring_reset_q[1:0], ring_reset_sync_n};
    end

    assign rst_fabric_n = fabric_reset_q[2];

    // The link's own fab_resync is left open, because the chip-wide one from the cycle synchronizer covers it
    /* verilator lint_off PINCONNECTEMPTY */
    ldu_link u_link (
      .lane_rx_data        (lane_rx_data[256*l+:256]),
      .lane_rx_ctrl        (lane_rx_ctrl[4*l+:4]),
      .lane_rx_valid       (lane_rx_valid[4*l+:4]),
      .lane_tx_data        (lane_tx_data[256*l+:256]),
      .lane_tx_ctrl        (lane_tx_ctrl[4*l+:4]),
      .lane_tx_valid       (lane_tx_valid[4*l+:4]),
      .fab_rx_data         (rx_data),
      .fab_rx_valid        (rx_valid),
      .fab_rx_last         (rx_last),
      .fab_rx_ready        (rx_ready),
      .fab_tx_data         (tx_data),
      .fab_tx_valid        (tx_valid),
      .fab_tx_ready        (tx_ready),
      .fab_resync          (),
      .sync_token          (sync_token[l]),
      .sync_swap           (sync_swap[l]),
      .sync_hold           (sync_hold[l]),
      .sync_resync_request (sync_resync_request[l]),
      .sync_running        (sync_running[l]),
      .mbist_enable        (mbist_enable[l]),
      .mbist_write         (mbist_write[l]),
      .mbist_read          (mbist_read[l]),
      .mbist_address       (mbist_address[6*l+:6]),
      .mbist_data          (mbist_data[l]),
      .mbist_clear         (mbist_clear[l]),
      .mbist_fail          (mbist_fail[6*l+:6]),
      .ring_in_data        (ring_data[l]),
      .ring_in_valid       (ring_valid[l]),
      .ring_out_data       (ring_data[l+1]),
      .ring_out_valid      (ring_valid[l+1]),
      .scan_in             (scan_in[4*l+:4]),
      .scan_out            (scan_out[4*l+:4]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .clk_core            (clk_core),
      .rst_core_n          (core_reset_q[2]),
      .clk_ring            (clk_ring),
      .rst_ring_n          (ring_reset_q[2])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ldu_fabric_slice #(
      .WIDTH (257)
    ) u_rx_slice (
      .clk       (clk_core),
      .rst_n     (rst_fabric_n),
      .scan_en   (scan_en),
      .flush     (slice_flush[l]),
      .in_data   ({rx_last, rx_data}),
      .in_valid  (rx_valid),
      .in_ready  (rx_ready),
      .out_data  ({slice_last, fab_rx_data[256*l+:256]}),
      .out_valid (fab_rx_valid[l]),
      .out_ready (fab_rx_ready[l])
    );

    // The slice entries have no reset, so last is masked with valid to keep it known after reset
    assign fab_rx_last[l] = slice_last && fab_rx_valid[l];

    ldu_fabric_slice #(
      .WIDTH (256)
    ) u_tx_slice (
      .clk       (clk_core),
      .rst_n     (rst_fabric_n),
      .scan_en   (scan_en),
      .flush     (slice_flush[l]),
      .in_data   (fab_tx_data[256*l+:256]),
      .in_valid  (fab_tx_valid[l]),
      .in_ready  (fab_tx_ready[l]),
      .out_data  (tx_data),
      .out_valid (tx_valid),
      .out_ready (tx_ready)
    );

    // Slot 63 taken at the fabric port
    always_ff @(posedge clk_core) begin
      if (!rst_fabric_n) begin
        frame_taken[l] <= 1'b0;
      end else begin
        frame_taken[l] <= fab_rx_valid[l] && fab_rx_ready[l] && fab_rx_last[l];
      end
    end
  end

  // Cycle synchronizer and MBIST controller
  ldu_cycle_sync u_cycle_sync (
    .clk                 (clk_core),
    .rst_n               (rst_middle_n),
    .sync_token          (sync_token),
    .sync_running        (sync_running),
    .sync_resync_request (sync_resync_request),
    .resync_command      (top_command[0]),
    .mbist_hold          (mbist_hold),
    .frame_taken         (frame_taken),
    .sync_swap           (sync_swap),
    .sync_hold           (sync_hold),
    .slice_flush         (slice_flush),
    .fab_resync          (fab_resync),
    .fab_dclk_en         (fab_dclk_en),
    .hold_active         (hold_active),
    .token_seen          (token_seen),
    .running             (running),
    .design_cycles       (design_cycles)
  );

  ldu_mbist_ctrl u_mbist_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_middle_n),
    .tap_start_request (mbist_start_request),
    .tap_clear_request (mbist_clear_request),
    .tap_start_ack     (mbist_start_ack),
    .tap_clear_ack     (mbist_clear_ack),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .fail              (mbist_result),
    .hold_request      (mbist_hold),
    .hold_active       (hold_active),
    .mbist_enable      (mbist_enable),
    .mbist_write       (mbist_write),
    .mbist_read        (mbist_read),
    .mbist_address     (mbist_address),
    .mbist_data        (mbist_data),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (mbist_fail)
  );

  // Top status for the ring node
  always_ff @(posedge clk_core) begin
    if (!rst_middle_n) begin
      top_status <= 32'd0;
    end else begin
      top_status <= {8'd0, running, token_seen, 3'd0, mbist_done && |mbist_result, mbist_done, mbist_busy,
                     fab_resync, &running};
    end
  end

  // TAP
  ldu_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_oe              (tdo_oe),
    .mbist_start_request (mbist_start_request),
    .mbist_clear_request (mbist_clear_request),
    .mbist_start_ack     (mbist_start_ack),
    .mbist_clear_ack     (mbist_clear_ack),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_result)
  );

  // Ring: top node, links 0 to 7, then the return path west along the strip
  ldu_ring_node #(
    .ID (32'h4C44_5401)
  ) u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_node_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .clk_core       (clk_core),
    .rst_core_n     (rst_node_core_n),
    .core_status    (top_status),
    .core_count     (design_cycles),
    .core_command   (top_command)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_return_n) begin
      for (int s = 0; s < RETURN_STAGES; s++) begin
        return_data[s] <= 8'd0;
        return_valid[s] <= 1'b0;
      end
    end else begin
      return_data[0] <= ring_data[8];
      return_valid[0] <= ring_valid[8];
      for (int s = 1; s < RETURN_STAGES; s++) begin
        return_data[s] <= return_data[s-1];
        return_valid[s] <= return_valid[s-1];
      end
    end
  end

  assign ring_out_data = return_data[RETURN_STAGES-1];
  assign ring_out_valid = return_valid[RETURN_STAGES-1];

endmodule
