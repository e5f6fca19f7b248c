// Read side of the four elastic buffers. Every lane writes the same sequence of slot words
// from a flushed buffer, so one read pointer serves all four: a word is read once every lane
// holds it, which lines the lanes up on their frame starts, and the four start flags must then
// agree. Skew and overrun are judged on the write pointers, and the occupancy high-water mark
// of the earliest lane comes out of a short max pipeline for the credits and the high-water mark.
module ldu_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        stall,
  input  logic [27:0] write_pointer,
  input  logic [3:0]  write_request,
  output logic [3:0]  full,
  input  logic [3:0]  read_start,
  output logic        read_enable,
  output logic [5:0]  read_address,
  output logic        read_valid,
  output logic        read_first,
  input  logic        clear_high_water,
  output logic [6:0]  high_water,
  output logic [6:0]  level,
  output logic        overrun_error,
  output logic        skew_error,
  output logic        framing_error
);

  logic [6:0] read_pointer;
  logic [3:0] holds_word;

  assign read_address = read_pointer[5:0];
  assign read_first = read_start[0];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      holds_word[l] = write_pointer[7*l+:7] != read_pointer;
      full[l] = (write_pointer[7*l+:7] ^ read_pointer) == 7'h40;
    end
  end

  // Common read pointer
  assign read_enable = ~flush & ~stall & (&holds_word);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= 7'd0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {6'd0, read_enable};
      read_valid <= stall ? read_valid : read_enable;
    end
  end

  // Start flags must agree
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= read_valid & ~stall & (read_start != 4'h0) & (read_start != 4'hF);
    end
  end

  // Overrun on a write into a full buffer. The lane drops that word, so the occupancy never
  // passes 64 and the read side keeps its order.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      overrun_error <= 1'b0;
    end else begin
      overrun_error <= |(write_request & full);
    end
  end

  // Lane skew above 24 words
  logic [5:0][6:0] distance;
  logic [5:0]      skewed;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      skewed[p] = distance[p] > 7'd24 && distance[p] < 7'd104;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      distance <= '0;
      skew_error <= 1'b0;
    end else begin
      distance[0] <= write_pointer[6:0] - write_pointer[13:7];
      distance[1] <= write_pointer[6:0] - write_pointer[20:14];
      distance[2] <= write_pointer[6:0] - write_pointer[27:21];
      distance[3] <= write_pointer[13:7] - write_pointer[20:14];
      distance[4] <= write_pointer[13:7] - write_pointer[27:21];
      distance[5] <= write_pointer[20:14] - write_pointer[27:21];
      skew_error <= |skewed;
    end
  end

  // Occupancy high-water mark
  logic [3:0][6:0] occupancy;
  logic [1:0][6:0] pair_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      pair_level <= '0;
      level <= 7'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        occupancy[l] <= write_pointer[7*l+:7] - read_pointer;
      end
      pair_level[0] <= occupancy[0] > occupancy[1] ? occupancy[0] : occupancy[1];
      pair_level[1] <= occupancy[2] > occupancy[3] ? occupancy[2] : occupancy[3];
      level <= pair_level[0] > pair_level[1] ? pair_level[0] : pair_level[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_high_water) begin
      high_water <= 7'd0;
    end else if (level > high_water) begin
      high_water <= level;
    end
  end

endmodule
