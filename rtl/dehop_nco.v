module dehop_nco (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        sample_valid,
  input  wire [5:0]  channel,
  input  wire [31:0] base,
  input  wire [31:0] spacing,
  input  wire        corr_advance,
  input  wire        corr_delay,
  output wire        nco_valid,
  output wire [11:0] cos_value,
  output wire [11:0] sin_value
);

  reg        step_d1_q;
  reg        step_d2_q;
  reg        step_d3_q;
  reg [31:0] product_q;
  reg [31:0] increment_q;
  reg [31:0] phase_q;
  reg        nco_valid_q;
  reg [11:0] cos_q;
  reg [11:0] sin_q;

  wire [31:0] single_step;
  wire [31:0] double_step;
  wire [1:0]  quadrant;
  wire [7:0]  index;
  wire [7:0]  sin_index;
  wire [7:0]  cos_index;
  wire [10:0] sin_magnitude;
  wire [10:0] cos_magnitude;
  wire        sin_negative;
  wire        cos_negative;
  wire        phase_clk;
  wire        table_clk;

  // hop increment
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= 32'd0;
      increment_q <= 32'd0;
    end else begin
      product_q <= spacing * {26'd0, channel};
      increment_q <= base + product_q;
    end
  end

  // phase step
  // Each sample's phase step is taken in the third cycle after its capture
  // edge, when the increment of a new hop has settled and the sample's own
  // early-late correction arrives.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_d1_q <= 1'b0;
      step_d2_q <= 1'b0;
      step_d3_q <= 1'b0;
    end else begin
      step_d1_q <= sample_valid;
      step_d2_q <= step_d1_q;
      step_d3_q <= step_d2_q;
    end
  end

  // both sums are formed ahead of the correction, which then only selects
  assign single_step = phase_q + increment_q;
  assign double_step = phase_q + {increment_q[30:0], 1'b0};

  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (step_d3_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (phase_clk)
  );

  always @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 32'd0;
    end else begin
      phase_q <= corr_delay ? phase_q : corr_advance ? double_step : single_step;
    end
  end

  // quarter-wave lookup
  assign quadrant = phase_q[31:30];
  assign index = phase_q[29:22];
  assign sin_index = quadrant[0] ? ~index : index;
  assign cos_index = quadrant[0] ? index : ~index;
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  nco_quarter_table u_sin_table (
    .index (sin_index),
    .value (sin_magnitude)
  );

  nco_quarter_table u_cos_table (
    .index (cos_index),
    .value (cos_magnitude)
  );

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (sample_valid | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (table_clk)
  );

  always @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_q <= 12'd0;
      cos_q <= 12'd0;
    end else begin
      sin_q <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
      cos_q <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid_q <= 1'b0;
    end else begin
      nco_valid_q <= sample_valid;
    end
  end

  assign nco_valid = nco_valid_q;
  assign cos_value = cos_q;
  assign sin_value = sin_q;

`ifndef SYNTHESIS
  correction_with_step: assert property (
    @(posedge clk) disable iff (!rst_n)
    (corr_advance | corr_delay) |-> step_d3_q
  );
`endif

endmodule
