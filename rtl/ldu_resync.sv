// Link resync state machine. After a core reset, while the top holds sync_hold, or when the
// running link sees a resync word with ready = 0, the link flushes and sends resync words with
// ready = 0. Once the hold and a quiet time are over and a resync word from the far chip has
// arrived it sends ready = 1, and it runs as soon as the far chip answers with ready = 1 or
// normal traffic.
module ldu_resync #(
  parameter int QUIET_CYCLES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic control_normal,
  input  logic control_resync,
  input  logic control_ready,
  output logic restart,
  output logic listen,
  output logic flush,
  output logic send_ready,
  output logic running,
  output logic fab_resync,
  output logic resync_request
);

  logic far_seen;
  logic await_hold;
  logic far_restart;
  logic leave_flush;
  logic leave_ready;

  assign far_restart = running & control_resync & ~control_ready;
  assign restart = hold | far_restart;
  assign leave_flush = flush & (far_seen | control_resync) & ~await_hold & listen;
  assign leave_ready = send_ready & ((control_resync & control_ready) | control_normal);

  // Far words count only after the hold and a quiet time that covers the round trip and the
  // lane skew. Until the far chip has seen our first resync word it can still send the ready = 1
  // words of an earlier resync, or the start of a frame it began on them. With the 8-cycle hold,
  // 64 quiet cycles cover one-way delays up to 20 cycles with 24 words of lane skew.
  logic [6:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      quiet <= 7'(QUIET_CYCLES);
    end else if (quiet != 7'd0) begin
      quiet <= quiet - 7'd1;
    end
  end

  assign listen = ~hold & (quiet == 7'd0);

  // A far restart waits for the top's hold, so that all eight links flush before any leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b1;
      send_ready <= 1'b0;
      running <= 1'b0;
      fab_resync <= 1'b1;
      far_seen <= 1'b0;
      await_hold <= 1'b0;
      resync_request <= 1'b0;
    end else begin
      resync_request <= far_restart;
      if (restart) begin
        flush <= 1'b1;
        send_ready <= 1'b0;
        running <= 1'b0;
        fab_resync <= 1'b1;
        far_seen <= 1'b0;
        await_hold <= far_restart;
      end else if (leave_flush) begin
        flush <= 1'b0;
        send_ready <= 1'b1;
        far_seen <= 1'b0;
      end else if (flush) begin
        far_seen <= far_seen | (control_resync & listen);
      end else if (leave_ready) begin
        send_ready <= 1'b0;
        running <= 1'b1;
        fab_resync <= 1'b0;
      end
    end
  end

endmodule
