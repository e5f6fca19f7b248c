// Link partition: four receive lanes with their elastic buffers, deskew, the slot path into two
// frame banks and out to the fabric, the transmit framer, credits, resync, the MBIST collar of
// the six macros and the link's ring node. Receive errors stop the link until the next resync.
module ldu_link #(
  parameter int TX_SKID_DEPTH = 7
) (
  input  logic [255:0] lane_rx_data,
  input  logic [3:0]   lane_rx_ctrl,
  input  logic [3:0]   lane_rx_valid,
  output logic [255:0] lane_tx_data,
  output logic [3:0]   lane_tx_ctrl,
  output logic [3:0]   lane_tx_valid,
  output logic [255:0] fab_rx_data,
  output logic         fab_rx_valid,
  output logic         fab_rx_last,
  input  logic         fab_rx_ready,
  input  logic [255:0] fab_tx_data,
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  output logic         fab_resync,
  output logic         sync_token,
  input  logic         sync_swap,
  input  logic         sync_hold,
  output logic         sync_resync_request,
  output logic         sync_running,
  input  logic         mbist_enable,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [5:0]   mbist_address,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic [5:0]   mbist_fail,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n
);

  // Chains are stitched after synthesis
  assign scan_out = 4'h0;

  // Synchronizer input register
  logic swap;
  logic hold;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      swap <= 1'b0;
      hold <= 1'b1;
    end else begin
      swap <= sync_swap;
      hold <= sync_hold;
    end
  end

  // Resync
  logic        restart;
  logic        listen;
  logic        flush;
  logic        send_ready;
  // Every lane decodes the same control words, and lane 0 serves resync and credits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  control_normal;
  logic [3:0]  control_resync;
  logic [3:0]  control_ready;
  logic [31:0] control_swaps;
  /* verilator lint_on UNUSEDSIGNAL */

  ldu_resync u_resync (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .hold           (hold),
    .control_normal (control_normal[0]),
    .control_resync (control_resync[0]),
    .control_ready  (control_ready[0]),
    .restart        (restart),
    .listen         (listen),
    .flush          (flush),
    .send_ready     (send_ready),
    .running        (sync_running),
    .fab_resync     (fab_resync),
    .resync_request (sync_resync_request)
  );

  // Receive lanes
  logic [3:0]   elastic_write_enable;
  logic [23:0]  elastic_write_address;
  logic [255:0] elastic_write_data;
  logic [27:0]  write_pointer;
  logic         elastic_read_enable;
  logic [5:0]   elastic_read_address;
  logic [3:0]   read_start;
  logic         meta_pop;
  logic [3:0]   meta_valid;
  logic [31:0]  meta_number;
  logic [127:0] meta_crc;
  logic [3:0]   check_error;
  logic [3:0]   lane_framing_error;
  logic [3:0]   write_request;
  logic [3:0]   buffer_full;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    ldu_lane_rx u_lane_rx (
      .clk            (clk_core),
      .rst_n          (rst_core_n),
      .listen         (listen),
      .flush          (flush),
      .lane_data      (lane_rx_data[64*l+:64]),
      .lane_ctrl      (lane_rx_ctrl[l]),
      .lane_valid     (lane_rx_valid[l]),
      .write_request  (write_request[l]),
      .full           (buffer_full[l]),
      .write_enable   (elastic_write_enable[l]),
      .write_address  (elastic_write_address[6*l+:6]),
      .write_data     (elastic_write_data[64*l+:64]),
      .write_pointer  (write_pointer[7*l+:7]),
      .read_enable    (elastic_read_enable),
      .read_address   (elastic_read_address),
      .read_start     (read_start[l]),
      .meta_pop       (meta_pop),
      .meta_valid     (meta_valid[l]),
      .meta_number    (meta_number[8*l+:8]),
      .meta_crc       (meta_crc[32*l+:32]),
      .control_normal (control_normal[l]),
      .control_resync (control_resync[l]),
      .control_ready  (control_ready[l]),
      .control_swaps  (control_swaps[8*l+:8]),
      .check_error    (check_error[l]),
      .framing_error  (lane_framing_error[l])
    );
  end

  // Deskew
  logic       stall;
  logic       read_valid;
  logic       read_first;
  logic       clear;
  logic [6:0] high_water;
  logic [6:0] level;
  logic       overrun_error;
  logic       skew_error;
  logic       align_framing_error;

  ldu_deskew u_deskew (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .flush            (flush),
    .stall            (stall),
    .write_pointer    (write_pointer),
    .write_request    (write_request),
    .full             (buffer_full),
    .read_start       (read_start),
    .read_enable      (elastic_read_enable),
    .read_address     (elastic_read_address),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .clear_high_water (clear),
    .high_water       (high_water),
    .level            (level),
    .overrun_error    (overrun_error),
    .skew_error       (skew_error),
    .framing_error    (align_framing_error)
  );

  // Slot path, banks and fabric stream
  logic         stopped;
  logic         stopping;
  logic [255:0] buffer_read_data;
  logic [1:0]   bank_write_enable;
  logic [5:0]   bank_write_address;
  logic [255:0] bank_write_data;
  logic [1:0]   bank_read_enable;
  logic [5:0]   bank_read_address;
  logic [511:0] bank_read_data;
  logic         frame_good;
  logic         crc_error;
  logic         number_error;
  logic [7:0]   unread;

  // The fabric side empties on the restart edge, so that fab_rx_valid is low while fab_resync is high
  ldu_slot_rx u_slot_rx (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .flush              (flush | restart),
    .stopped            (stopped),
    .stopping           (stopping),
    .scan_enable        (scan_en),
    .read_valid         (read_valid),
    .read_first         (read_first),
    .read_data          (buffer_read_data),
    .stall              (stall),
    .meta_valid         (meta_valid),
    .meta_number        (meta_number),
    .meta_crc           (meta_crc),
    .meta_pop           (meta_pop),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .swap               (swap),
    .token              (sync_token),
    .unread             (unread),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_last        (fab_rx_last),
    .fab_rx_ready       (fab_rx_ready),
    .frame_good         (frame_good),
    .crc_error          (crc_error),
    .number_error       (number_error)
  );

  // Credits
  logic       credit;
  logic       frame_start;
  logic [7:0] frame_number;
  logic [7:0] swaps;
  logic       credit_error;

  ldu_credit u_credit (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .flush          (flush),
    .control_normal (control_normal[0]),
    .control_swaps  (control_swaps[7:0]),
    .frame_start    (frame_start),
    .swap           (swap),
    .level          (level),
    .unread         (unread),
    .credit         (credit),
    .frame_number   (frame_number),
    .swaps          (swaps),
    .credit_error   (credit_error)
  );

  // Transmit
  ldu_tx_framer #(
    .TX_SKID_DEPTH (TX_SKID_DEPTH)
  ) u_tx_framer (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_enable   (scan_en),
    .running       (sync_running),
    .restart       (restart),
    .send_ready    (send_ready),
    .fab_tx_data   (fab_tx_data),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_ready  (fab_tx_ready),
    .credit        (credit),
    .frame_number  (frame_number),
    .swaps         (swaps),
    .frame_start   (frame_start),
    .lane_tx_data  (lane_tx_data),
    .lane_tx_ctrl  (lane_tx_ctrl),
    .lane_tx_valid (lane_tx_valid)
  );

  // MBIST collar and macros
  logic [3:0]   buffer_write_enable;
  logic [23:0]  buffer_write_address;
  logic [255:0] buffer_write_data;
  logic         buffer_read_enable;
  logic [5:0]   buffer_read_address;
  logic [1:0]   bank_chip_enable;
  logic [1:0]   bank_macro_write_enable;
  logic [11:0]  bank_address;
  logic [255:0] bank_data;

  ldu_mbist_collar u_mbist_collar (
    .clk                     (clk_core),
    .rst_n                   (rst_core_n),
    .test_mode               (test_mode),
    .mbist_enable            (mbist_enable),
    .mbist_write             (mbist_write),
    .mbist_read              (mbist_read),
    .mbist_address           (mbist_address),
    .mbist_data              (mbist_data),
    .mbist_clear             (mbist_clear),
    .mbist_fail              (mbist_fail),
    .elastic_write_enable    (elastic_write_enable),
    .elastic_write_address   (elastic_write_address),
    .elastic_write_data      (elastic_write_data),
    .elastic_read_enable     (elastic_read_enable),
    .elastic_read_address    (elastic_read_address),
    .buffer_write_enable     (buffer_write_enable),
    .buffer_write_address    (buffer_write_address),
    .buffer_write_data       (buffer_write_data),
    .buffer_read_enable      (buffer_read_enable),
    .buffer_read_address     (buffer_read_address),
    .buffer_read_data        (buffer_read_data),
    .bank_write_enable       (bank_write_enable),
    .bank_write_address      (bank_write_address),
    .bank_write_data         (bank_write_data),
    .bank_read_enable        (bank_read_enable),
    .bank_read_address       (bank_read_address),
    .bank_chip_enable        (bank_chip_enable),
    .bank_macro_write_enable (bank_macro_write_enable),
    .bank_address            (bank_address),
    .bank_data               (bank_data),
    .bank_read_data          (bank_read_data)
  );

  for (genvar l = 0; l < 4; l++) begin : g_elastic
    ldu_sram_64x64 u_elastic (
      .clk           (clk_core),
      .write_enable  (buffer_write_enable[l]),
      .write_address (buffer_write_address[6*l+:6]),
      .write_data    (buffer_write_data[64*l+:64]),
      .read_enable   (buffer_read_enable),
      .read_address  (buffer_read_address),
      .read_data     (buffer_read_data[64*l+:64])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ldu_sram_64x256 u_bank (
      .clk          (clk_core),
      .chip_enable  (bank_chip_enable[b]),
      .write_enable (bank_macro_write_enable[b]),
      .address      (bank_address[6*b+:6]),
      .write_data   (bank_data),
      .read_data    (bank_read_data[256*b+:256])
    );
  end

  // Errors and status
  logic        judge;
  logic [5:0]  errors;
  logic [5:0]  sticky;
  logic        check_flag;
  logic [31:0] frame_count;

  assign judge = ~flush & ~stopped;
  assign errors = {credit_error, skew_error, overrun_error,
                   (|lane_framing_error) | align_framing_error, number_error, crc_error};
  assign stopping = judge & (|errors);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stopped <= 1'b0;
      sticky <= 6'd0;
      check_flag <= 1'b0;
      frame_count <= 32'd0;
    end else begin
      stopped <= ~flush & (stopped | stopping);
      sticky <= (sticky & ~{6{clear}}) | ({6{judge}} & errors);
      check_flag <= (check_flag & ~clear) | (|check_error);
      frame_count <= flush ? 32'd0 : frame_count + {31'd0, frame_good};
    end
  end

  // Ring node
  logic [31:0] core_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  core_command;
  /* verilator lint_on UNUSEDSIGNAL */

  assign clear = core_command[0];
  assign core_status = {1'b0, high_water, 2'b00, mbist_fail, 1'b0, check_flag, sticky,
                        4'h0, stopped, sync_token, fab_resync, sync_running};

  ldu_ring_node #(
    .ID (32'h4C44_4B01)
  ) u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_status    (core_status),
    .core_count     (frame_count),
    .core_command   (core_command)
  );

endmodule
