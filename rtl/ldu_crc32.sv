// Frame CRC-32 over 256-bit slot words, 0x04C11DB7, initial all ones, bit 255 first.
// The first stage registers the word's own CRC from a zero start, and the second folds it
// into the running value, which restarts on the first word of a frame. Both stages hold
// while enable is low, so the unit follows a stalled slot pipeline.
module ldu_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         word_valid,
  input  logic         word_first,
  input  logic [255:0] word,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Serial step with a zero data bit
  function automatic logic [31:0] zero_step(input logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'h0);
  endfunction

  // Word bit b fed from a zero start gives POLYNOMIAL advanced by b zero steps
  function automatic logic [8191:0] word_columns();
    logic [8191:0] columns;
    logic [31:0]        column;
    column = POLYNOMIAL;
    for (int b = 0; b < 256; b++) begin
      columns[32*b+:32] = column;
      column = zero_step(column);
    end
    return columns;
  endfunction

  localparam logic [8191:0] COLUMNS = word_columns();

  function automatic logic [8191:0] word_rows();
    logic [8191:0] rows;
    for (int i = 0; i < 32; i++) begin
      for (int b = 0; b < 256; b++) begin
        rows[256*i+b] = COLUMNS[32*b+i];
      end
    end
    return rows;
  endfunction

  // Running bit j after 256 zero steps equals word column 224 + j
  function automatic logic [1023:0] fold_rows();
    logic [1023:0] rows;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        rows[32*i+j] = COLUMNS[32*(224+j)+i];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] initial_fold();
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 32; j++) begin
      value = value ^ COLUMNS[32*(224+j)+:32];
    end
    return value;
  endfunction

  localparam logic [8191:0] WORD_ROWS = word_rows();
  localparam logic [1023:0] FOLD_ROWS = fold_rows();
  localparam logic [31:0]   FIRST_FOLD = initial_fold();

  logic [31:0] word_crc;
  logic [31:0] folded;
  logic [31:0] word_crc_q;
  logic        first_q;
  logic        valid_q;

  // Parity trees
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      word_crc[i] = ^(word & WORD_ROWS[256*i+:256]);
      folded[i] = ^(crc & FOLD_ROWS[32*i+:32]);
    end
  end

  // Word stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (enable) begin
      valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && word_valid) begin
      word_crc_q <= word_crc;
      first_q <= word_first;
    end
  end

  // Fold stage
  always_ff @(posedge clk) begin
    if (enable && valid_q) begin
      crc <= (first_q ? FIRST_FOLD : folded) ^ word_crc_q;
    end
  end

endmodule
