module dehop_mixer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        nco_valid,
  input  wire [11:0] cos_value,
  input  wire [11:0] sin_value,
  input  wire [9:0]  sample_i,
  input  wire [9:0]  sample_q,
  output wire        mix_valid,
  output wire [11:0] mix_i,
  output wire [11:0] mix_q
);

  reg               product_valid_q;
  reg signed [21:0] i_cos_q;
  reg signed [21:0] q_sin_q;
  reg signed [21:0] q_cos_q;
  reg signed [21:0] i_sin_q;
  reg               mix_valid_q;
  reg        [11:0] mix_i_q;
  reg        [11:0] mix_q_q;

  wire signed [9:0]  x_i;
  wire signed [9:0]  x_q;
  wire signed [11:0] cosine;
  wire signed [11:0] sine;
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [22:0] sum_i;
  wire signed [22:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  wire               product_clk;
  wire               result_clk;

  assign x_i = sample_i;
  assign x_q = sample_q;
  assign cosine = cos_value;
  assign sine = sin_value;

  // products
  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (nco_valid | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (product_clk)
  );

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cos_q <= 22'sd0;
      q_sin_q <= 22'sd0;
      q_cos_q <= 22'sd0;
      i_sin_q <= 22'sd0;
    end else begin
      i_cos_q <= x_i * cosine;
      q_sin_q <= x_q * sine;
      q_cos_q <= x_q * cosine;
      i_sin_q <= x_i * sine;
    end
  end

  // sums, rounded half up
  assign sum_i = i_cos_q + q_sin_q + 23'sd1024;
  assign sum_q = q_cos_q - i_sin_q + 23'sd1024;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (product_valid_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i_q <= 12'd0;
      mix_q_q <= 12'd0;
    end else begin
      mix_i_q <= sum_i[22:11];
      mix_q_q <= sum_q[22:11];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      mix_valid_q <= 1'b0;
    end else begin
      product_valid_q <= nco_valid;
      mix_valid_q <= product_valid_q;
    end
  end

  assign mix_valid = mix_valid_q;
  assign mix_i = mix_i_q;
  assign mix_q = mix_q_q;

endmodule
