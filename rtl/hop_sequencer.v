module hop_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        sample_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]  hop_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [30:0] seed,
  input  wire        load_seed,
  input  wire        move_valid,
  input  wire [13:0] move_pos,
  input  wire        move_skip_wrap,
  input  wire        corr_advance,
  input  wire        corr_delay,
  output wire [13:0] sample_pos,
  output wire        boundary,
  output wire [13:0] lane_pos,
  output wire [5:0]  channel,
  output wire [5:0]  hop_channel,
  output wire        hop_strobe,
  output wire [15:0] hops
);

  reg [13:0] pos_q;
  reg        first_q;
  reg        wrap_q;
  reg        skip_wrap_q;
  reg [13:0] last_pos_q;
  reg [13:0] pos_d1_q;
  reg [13:0] pos_d2_q;
  reg [13:0] lane_pos_q;
  reg        boundary_d1_q;
  reg        boundary_d2_q;
  reg [30:0] lfsr_q;
  reg [5:0]  hop_channel_q;
  reg        hop_strobe_q;
  reg [15:0] hops_q;

  wire        at_end;
  wire        move_at_end;
  wire [30:0] lfsr_from;
  wire        lfsr_clk;
  wire        hops_clk;

  // hop position
  // pos_q is the position that the next sample takes. A move rewrites it two
  // cycles after the boundary sample, and an early-late correction three
  // cycles after its p = 4 sample, both before the next sample can arrive.
  assign boundary = sample_valid & (first_q | (wrap_q & ~skip_wrap_q));
  assign at_end = pos_q == last_pos_q;
  assign move_at_end = move_pos == last_pos_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pos_q <= 14'd1023;
    end else begin
      last_pos_q <= {hop_len[7:0] - 8'd1, 6'b111111};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_q <= 14'd0;
      first_q <= 1'b1;
      wrap_q <= 1'b0;
      skip_wrap_q <= 1'b0;
    end else if (sample_valid) begin
      pos_q <= at_end ? 14'd0 : pos_q + 14'd1;
      first_q <= 1'b0;
      wrap_q <= at_end;
      if (wrap_q) begin
        skip_wrap_q <= 1'b0;
      end
    end else if (move_valid) begin
      pos_q <= move_at_end ? 14'd0 : move_pos + 14'd1;
      wrap_q <= move_at_end;
      skip_wrap_q <= move_skip_wrap;
    end else if (corr_advance) begin
      pos_q <= pos_q + 14'd1;
    end else if (corr_delay) begin
      pos_q <= pos_q - 14'd1;
    end
  end

  // position of the sample leaving the mixer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_d1_q <= 14'd0;
      pos_d2_q <= 14'd0;
      lane_pos_q <= 14'd0;
    end else begin
      pos_d1_q <= pos_q;
      pos_d2_q <= pos_d1_q;
      lane_pos_q <= move_valid ? move_pos : pos_d2_q;
    end
  end

  // hop sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_d1_q <= 1'b0;
      boundary_d2_q <= 1'b0;
    end else begin
      boundary_d1_q <= boundary;
      boundary_d2_q <= boundary_d1_q;
    end
  end

  assign lfsr_from = load_seed ? seed : lfsr_q;

  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_lfsr_gate (
    .clk       (clk),
    .enable    (boundary | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (lfsr_clk)
  );

  always @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_q <= 31'd1;
    end else begin
      lfsr_q <= {lfsr_from[29:0], lfsr_from[30] ^ lfsr_from[27]};
    end
  end

  // hop command
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_channel_q <= 6'd0;
      hop_strobe_q <= 1'b0;
    end else begin
      hop_strobe_q <= boundary_d2_q;
      if (boundary_d2_q) begin
        hop_channel_q <= lfsr_q[5:0];
      end
    end
  end

  clock_gate u_hops_gate (
    .clk       (clk),
    .enable    (boundary_d1_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (hops_clk)
  );

  always @(posedge hops_clk or negedge rst_n) begin
    if (!rst_n) begin
      hops_q <= 16'd0;
    end else begin
      hops_q <= hops_q + 16'd1;
    end
  end

  assign sample_pos = pos_q;
  assign lane_pos = lane_pos_q;
  assign channel = lfsr_q[5:0];
  assign hop_channel = hop_channel_q;
  assign hop_strobe = hop_strobe_q;
  assign hops = hops_q;

`ifndef SYNTHESIS
  move_between_samples: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(sample_valid & (move_valid | corr_advance | corr_delay))
  );
`endif

endmodule
