// Transmit credits and swap counts. The far chip's swaps arrive in every good control word on
// lane 0, and a frame may start while fewer than two of our started frames are unswapped there.
// Our own swaps count rises on each swap and goes out in every control word.
module ldu_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       control_normal,
  input  logic [7:0] control_swaps,
  input  logic       frame_start,
  input  logic       swap,
  output logic       credit,
  output logic [7:0] frame_number,
  output logic [7:0] swaps,
  output logic       credit_error
);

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

  // Frames started and own swaps
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_number <= 8'd0;
      swaps <= 8'd0;
      credit <= 1'b0;
    end else begin
      frame_number <= frame_number + {7'd0, frame_start};
      swaps <= swaps + {7'd0, swap};
      credit <= (frame_number - far_swaps) < 8'd2;
    end
  end

endmodule
