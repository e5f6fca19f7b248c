// Two-entry register slice on the fabric bus, one word a cycle, with registered ready on both sides.
// The output entry drives out_data directly and the second entry catches the word that arrives while the output
// stalls. Each entry's data flops sit behind their own clock gate, so a bit costs two flops and one mux.
// Flush empties both entries and holds in_ready low.
module ldu_fabric_slice #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             in_take;
  logic             out_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             out_clk;
  logic             skid_clk;

  assign out_free = out_ready || !out_valid;
  assign in_take = in_valid && in_ready;
  assign out_load = out_free && (skid_valid || in_valid);
  assign skid_load = in_take && !out_free;

  // Control state
  always_comb begin
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (out_free) begin
      out_valid_next = skid_valid || in_take;
      skid_valid_next = 1'b0;
    end else if (in_take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Gated data entries
  ldu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  ldu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
