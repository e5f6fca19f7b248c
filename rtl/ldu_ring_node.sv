// Register-ring node with four registers: ID, STATUS, CONTROL and COUNT.
// Every byte passes through one clk_ring register. A request with hop 0 is carried out here and leaves as the
// response, other requests leave with the hop count lowered by one, and responses pass unchanged.
// STATUS and COUNT are refreshed continuously by a four-phase snapshot handshake with clk_core, and a CONTROL
// write reaches clk_core as one-cycle command pulses through a second four-phase handshake.
module ldu_ring_node #(
  parameter logic [31:0] ID = 32'h0
) (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] core_status,
  input  logic [31:0] core_count,
  output logic [7:0]  core_command
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [7:0] ADDR_ID = 8'd0;
  localparam logic [7:0] ADDR_STATUS = 8'd1;
  localparam logic [7:0] ADDR_CONTROL = 8'd2;
  localparam logic [7:0] ADDR_COUNT = 8'd3;

  logic        discard;
  logic        byte_valid;
  logic [2:0]  position;
  logic        local_read;
  logic        local_write;
  logic [7:0]  address;
  logic [23:0] write_low;
  logic [31:0] control_q;
  logic [31:0] status_q;
  logic [31:0] count_q;
  logic [31:0] read_word;
  logic [1:0]  read_index;
  logic [7:0]  read_byte;
  logic [5:0]  hop_next;
  logic [7:0]  header_out;
  logic [7:0]  header_byte;
  logic [7:0]  data_byte;
  logic [7:0]  out_byte;
  logic        header_request;
  logic        header_local;
  logic        control_commit;

  logic        snapshot_request;
  logic        snapshot_ack;
  logic        snapshot_ack_ring;
  logic        snapshot_request_core;
  logic        snapshot_take;
  logic [31:0] status_hold;
  logic [31:0] count_hold;

  logic        command_request;
  logic        command_ack;
  logic        command_ack_ring;
  logic        command_request_core;
  logic [7:0]  command_data;

  // Packet cut by the reset. The reset loads ring_in_valid here, so the bytes of a packet that began during the
  // reset are dropped up to the next idle cycle instead of being decoded from the middle, while a packet that
  // starts in the first cycle after the reset is taken.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      discard <= ring_in_valid;
    end else if (!ring_in_valid) begin
      discard <= 1'b0;
    end
  end

  assign byte_valid = ring_in_valid && !discard;

  // Byte position in the packet
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      position <= 3'd0;
    end else if (!byte_valid || position == 3'd5) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Header decode
  assign header_request = !ring_in_data[7];
  assign header_local = header_request && ring_in_data[5:0] == 6'd0;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      local_read <= 1'b0;
      local_write <= 1'b0;
      address <= 8'd0;
    end else if (byte_valid) begin
      if (position == 3'd0) begin
        local_read <= header_local && ring_in_data[7:6] == OP_READ;
        local_write <= header_local && ring_in_data[7:6] == OP_WRITE;
      end
      if (position == 3'd1) begin
        address <= ring_in_data;
      end
    end
  end

  // Register read
  always_comb begin
    case (address)
      ADDR_ID: read_word = ID;
      ADDR_STATUS: read_word = status_q;
      ADDR_CONTROL: read_word = control_q;
      ADDR_COUNT: read_word = count_q;
      default: read_word = 32'd0;
    endcase
  end

  assign read_index = position[1:0] - 2'd2;
  assign read_byte = read_word[8*read_index+:8];

  // Outgoing byte
  assign hop_next = ring_in_data[5:0] - 6'd1;
  assign header_out = header_local ? {1'b1, ring_in_data[6], 6'd0} : {ring_in_data[7:6], hop_next};
  assign header_byte = header_request ? header_out : ring_in_data;
  assign data_byte = local_read ? read_byte : ring_in_data;
  assign out_byte = position == 3'd0 ? header_byte : position == 3'd1 ? ring_in_data : data_byte;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data <= out_byte;
    end
  end

  // CONTROL write, committed on the last byte
  assign control_commit = byte_valid && position == 3'd5 && local_write && address == ADDR_CONTROL;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      write_low <= 24'd0;
      control_q <= 32'd0;
    end else begin
      if (byte_valid && position == 3'd2) begin
        write_low[7:0] <= ring_in_data;
      end
      if (byte_valid && position == 3'd3) begin
        write_low[15:8] <= ring_in_data;
      end
      if (byte_valid && position == 3'd4) begin
        write_low[23:16] <= ring_in_data;
      end
      if (control_commit) begin
        control_q <= {ring_in_data, write_low};
      end
    end
  end

  // Snapshot handshake, ring side
  ldu_sync2 u_sync_snapshot_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      snapshot_request <= 1'b0;
      status_q <= 32'd0;
      count_q <= 32'd0;
    end else if (!snapshot_request && !snapshot_ack_ring) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && snapshot_ack_ring) begin
      snapshot_request <= 1'b0;
      status_q <= status_hold;
      count_q <= count_hold;
    end
  end

  // Snapshot handshake, core side
  ldu_sync2 u_sync_snapshot_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign snapshot_take = snapshot_request_core && !snapshot_ack;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_core) begin
      snapshot_ack <= 1'b0;
    end
  end

  // The hold registers have no reset: they change only on a take, while the ring side waits for the ack, so
  // a core reset never moves them under a ring-side copy.
  always_ff @(posedge clk_core) begin
    if (snapshot_take) begin
      status_hold <= core_status;
      count_hold <= core_count;
    end
  end

  // Command handshake, ring side. A CONTROL write that finds the previous command still in flight updates
  // CONTROL but sends no command.
  ldu_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_command_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (command_ack),
    .q     (command_ack_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      command_request <= 1'b0;
    end else if (command_request && command_ack_ring) begin
      command_request <= 1'b0;
    end else if (!command_request && !command_ack_ring && control_commit) begin
      command_request <= 1'b1;
    end
  end

  // Held stable while the request is high, so it needs no reset
  always_ff @(posedge clk_ring) begin
    if (!command_request && !command_ack_ring && control_commit) begin
      command_data <= write_low[7:0];
    end
  end

  // Command handshake, core side. The request synchronizer and the ack reset to 1, so a request that is still
  // high after a core reset is taken as already served and a command never pulses twice.
  ldu_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_command_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (command_request),
    .q     (command_request_core)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      command_ack <= 1'b1;
      core_command <= 8'd0;
    end else if (command_request_core && !command_ack) begin
      command_ack <= 1'b1;
      core_command <= command_data;
    end else begin
      core_command <= 8'd0;
      if (!command_request_core) begin
        command_ack <= 1'b0;
      end
    end
  end

endmodule
