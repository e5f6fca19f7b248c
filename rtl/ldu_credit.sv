// Transmit credits and swap counts. The far chip's swaps arrive in every good control word on
// lane 0, and a frame may start while fewer than two of our started frames are unswapped there.
// Our own count goes out in every control word and rises once for each swap, but only while the
// earliest lane's elastic buffer and the banks hold few enough words that the frame it releases
// fits in the elastic buffer while the bank it needs drains.
module ldu_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       control_normal,
  input  logic [7:0] control_swaps,
  input  logic       frame_start,
  input  logic       swap,
  input  logic [6:0] level,
  input  logic [7:0] unread,
  output logic       credit,
  output logic [7:0] frame_number,
  output logic [7:0] swaps,
  output logic       credit_error
);

  // At full rate the link holds one frame and the first words of the next at the swap, 66 words without
  // lane skew and about 90 with 24, so the swap is counted at once. A far chip that is ahead of the swap
  // brings the count near 128, and its next frame then waits until the banks have drained to the limit.
  localparam logic [8:0] ROOM_LIMIT = 9'd96;

  logic [7:0] far_swaps;
  logic       backwards;
  logic [7:0] outstanding;

  assign backwards = (control_swaps - far_swaps) > 8'd127;
  assign outstanding = frame_number - control_swaps;

  // Far swaps and credit check
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      far_swaps <= 8'd0;
      credit_error <= 1'b0;
    end else begin
      if (control_normal) begin
        far_swaps <= control_swaps;
      end
      credit_error <= control_normal & (backwards | (outstanding > 8'd2));
    end
  end

  // Swaps waiting for room
  logic       room;
  logic [1:0] owed;
  logic       release_credit;

  assign release_credit = room & (swap | (owed != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      room <= 1'b0;
      owed <= 2'd0;
    end else begin
      room <= ({2'd0, level} + {1'b0, unread}) <= ROOM_LIMIT;
      owed <= owed + {1'b0, swap} - {1'b0, release_credit};
    end
  end

  // Frames started and own swaps
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_number <= 8'd0;
      swaps <= 8'd0;
      credit <= 1'b0;
    end else begin
      frame_number <= frame_number + {7'd0, frame_start};
      swaps <= swaps + {7'd0, release_credit};
      credit <= (frame_number - far_swaps) < 8'd2;
    end
  end

endmodule
