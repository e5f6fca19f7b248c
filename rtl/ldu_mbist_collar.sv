// MBIST collar of the link's six macros. The command from the MBIST controller is registered
// here at the partition input and drives all six macros while mbist_enable is high. A read is
// compared with the data background on the next cycle and sets the macro's sticky fail bit.
// In scan test the functional enables are held low, so the macros stay idle.
module ldu_mbist_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         mbist_enable,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [5:0]   mbist_address,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic [5:0]   mbist_fail,
  input  logic [3:0]   elastic_write_enable,
  input  logic [23:0]  elastic_write_address,
  input  logic [255:0] elastic_write_data,
  input  logic         elastic_read_enable,
  input  logic [5:0]   elastic_read_address,
  output logic [3:0]   buffer_write_enable,
  output logic [23:0]  buffer_write_address,
  output logic [255:0] buffer_write_data,
  output logic         buffer_read_enable,
  output logic [5:0]   buffer_read_address,
  input  logic [255:0] buffer_read_data,
  input  logic [1:0]   bank_write_enable,
  input  logic [5:0]   bank_write_address,
  input  logic [255:0] bank_write_data,
  input  logic [1:0]   bank_read_enable,
  input  logic [5:0]   bank_read_address,
  output logic [1:0]   bank_chip_enable,
  output logic [1:0]   bank_macro_write_enable,
  output logic [11:0]  bank_address,
  output logic [255:0] bank_data,
  input  logic [511:0] bank_read_data
);

  logic       enable_q;
  logic       write_q;
  logic       read_q;
  logic [5:0] address_q;
  logic       data_q;
  logic       clear_q;

  // Partition input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= 6'd0;
      data_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      enable_q <= mbist_enable;
      write_q <= mbist_write;
      read_q <= mbist_read;
      address_q <= mbist_address;
      data_q <= mbist_data;
      clear_q <= mbist_clear;
    end
  end

  // Macro pins
  logic function_on;
  logic test_read;

  assign function_on = ~enable_q & ~test_mode;
  assign test_read = enable_q & read_q;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      buffer_write_enable[l] = enable_q ? write_q : function_on & elastic_write_enable[l];
      buffer_write_address[6*l+:6] = enable_q ? address_q : elastic_write_address[6*l+:6];
    end
  end

  assign buffer_write_data = enable_q ? {256{data_q}} : elastic_write_data;
  assign buffer_read_enable = enable_q ? read_q : function_on & elastic_read_enable;
  assign buffer_read_address = enable_q ? address_q : elastic_read_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_chip_enable[b] = enable_q ? write_q | read_q : function_on & (bank_write_enable[b] | bank_read_enable[b]);
      bank_macro_write_enable[b] = enable_q ? write_q : function_on & bank_write_enable[b];
      bank_address[6*b+:6] = enable_q ? address_q : (bank_write_enable[b] ? bank_write_address : bank_read_address);
    end
  end

  assign bank_data = enable_q ? {256{data_q}} : bank_write_data;

  // Read compare, one cycle after the read
  logic       compare;
  logic       expected;
  logic [5:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      expected <= 1'b0;
    end else begin
      compare <= test_read;
      expected <= data_q;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      mismatch[l] = buffer_read_data[64*l+:64] != {64{expected}};
    end
    for (int b = 0; b < 2; b++) begin
      mismatch[4+b] = bank_read_data[256*b+:256] != {256{expected}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      mbist_fail <= 6'd0;
    end else if (compare) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule
