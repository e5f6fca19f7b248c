// CRC-8 check field of a control word (x^8 + x^2 + x + 1, bits 63:40 then 31:0)
module ldu_crc8 (
  input  logic [63:0] word,
  output logic [7:0]  check
);

  // Serial step with a zero data bit
  function automatic logic [7:0] zero_step(input logic [7:0] crc);
    return {crc[6:0], 1'b0} ^ (crc[7] ? 8'h07 : 8'h00);
  endfunction

  // Check bit i is the parity of the word bits in row i. The bit fed last
  // contributes the polynomial itself, and every bit fed earlier one more step.
  function automatic logic [511:0] row_masks();
    logic [511:0] rows;
    logic [7:0]       column;
    rows = '0;
    column = 8'h07;
    for (int b = 0; b < 64; b++) begin
      if (b < 32 || b > 39) begin
        for (int i = 0; i < 8; i++) begin
          rows[64*i+b] = column[i];
        end
        column = zero_step(column);
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] ROWS = row_masks();

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(word & ROWS[64*i+:64]);
    end
  end

endmodule
