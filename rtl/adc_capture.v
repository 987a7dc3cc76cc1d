module adc_capture (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        adc_valid,
  input  wire [9:0]  adc_i,
  input  wire [9:0]  adc_q,
  output wire        sample_valid,
  output wire [9:0]  sample_i,
  output wire [9:0]  sample_q,
  output wire [31:0] samples,
  output wire [15:0] drops
);

  reg        accept_q;
  reg        accept_d1_q;
  reg        accept_d2_q;
  reg        drop_q;
  reg [9:0]  sample_i_q;
  reg [9:0]  sample_q_q;
  reg [31:0] samples_q;
  reg [15:0] drops_q;

  wire recent;
  wire accept;
  wire capture_clk;
  wire samples_clk;
  wire drops_clk;

  // accept rule
  assign recent = accept_q | accept_d1_q | accept_d2_q;
  assign accept = adc_valid & ~recent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      accept_d1_q <= 1'b0;
      accept_d2_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      accept_q <= accept;
      accept_d1_q <= accept_q;
      accept_d2_q <= accept_d1_q;
      drop_q <= adc_valid & recent;
    end
  end

  // input registers
  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i_q <= 10'd0;
      sample_q_q <= 10'd0;
    end else begin
      sample_i_q <= adc_i;
      sample_q_q <= adc_q;
    end
  end

  // sample and drop counters
  clock_gate u_samples_gate (
    .clk       (clk),
    .enable    (accept_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (samples_clk)
  );

  always @(posedge samples_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_q <= 32'd0;
    end else begin
      samples_q <= samples_q + 32'd1;
    end
  end

  clock_gate u_drops_gate (
    .clk       (clk),
    .enable    (drop_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (drops_clk)
  );

  always @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= 16'd0;
    end else begin
      drops_q <= drops_q + 16'd1;
    end
  end

  assign sample_valid = accept_q;
  assign sample_i = sample_i_q;
  assign sample_q = sample_q_q;
  assign samples = samples_q;
  assign drops = drops_q;

endmodule
