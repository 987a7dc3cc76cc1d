module early_late_gate (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        sample_valid,
  input  wire [13:0] sample_pos,
  input  wire        tracking,
  input  wire        track_start,
  input  wire        elg_enable,
  input  wire [15:0] elg_thresh,
  input  wire [8:0]  hop_len,
  input  wire        sym_valid,
  input  wire [20:0] sym_energy,
  input  wire [7:0]  sym_slot,
  input  wire        sym_tracked,
  output wire        corr_advance,
  output wire        corr_delay,
  output wire [15:0] advances,
  output wire [15:0] delays
);

  reg        [20:0] first_energy_q;
  reg        [20:0] last_energy_q;
  reg               first_seen_q;
  reg               first_spoiled_q;
  reg               last_seen_q;
  reg               update_q;
  reg               hold_q;
  reg signed [21:0] difference_q;
  reg signed [23:0] integral_q;
  reg               advance_q;
  reg               delay_q;
  reg               corr_advance_q;
  reg               corr_delay_q;
  reg        [15:0] advances_q;
  reg        [15:0] delays_q;

  wire               keep;
  wire               keep_first;
  wire               load_first;
  wire               keep_last;
  wire signed [24:0] total;
  wire signed [21:0] first_energy;
  wire signed [21:0] last_energy;
  wire signed [23:0] saturated;
  wire signed [25:0] level;
  wire signed [25:0] limit;
  wire               advance;
  wire               delay;
  wire               first_clk;
  wire               last_clk;
  wire               integral_clk;
  wire               advances_clk;
  wire               delays_clk;

  // first and last symbol energies of the tracked lane
  assign keep = sym_valid & sym_tracked & tracking & elg_enable;
  assign keep_first = keep & (sym_slot == 8'd0);
  assign keep_last = keep & ({1'b0, sym_slot} == hop_len - 9'd1);
  assign load_first = keep_first & ~first_spoiled_q;

  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (first_clk)
  );

  always @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_energy_q <= 21'd0;
    end else begin
      first_energy_q <= sym_energy;
    end
  end

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    (keep_last | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (last_clk)
  );

  always @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_energy_q <= 21'd0;
    end else begin
      last_energy_q <= sym_energy;
    end
  end

  // A correction jumps the phase inside the slot-0 window in progress, so
  // that window's energy is skipped and E_first waits for the next hop.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen_q <= 1'b0;
      first_spoiled_q <= 1'b0;
      last_seen_q <= 1'b0;
    end else if (track_start) begin
      first_seen_q <= 1'b0;
      first_spoiled_q <= 1'b0;
      last_seen_q <= 1'b0;
    end else if (advance_q | delay_q) begin
      first_seen_q <= 1'b0;
      first_spoiled_q <= 1'b1;
      last_seen_q <= last_seen_q | keep_last;
    end else begin
      first_seen_q <= first_seen_q | load_first;
      first_spoiled_q <= first_spoiled_q & ~keep_first;
      last_seen_q <= last_seen_q | keep_last;
    end
  end

  // loop filter at p = 4
  // A delay makes the next sample take p = 4 again, and that repeat is held
  // out of the filter.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      update_q <= sample_valid & (sample_pos == 14'd4) & ~hold_q & tracking & elg_enable & first_seen_q & last_seen_q;
      if (delay_q) begin
        hold_q <= 1'b1;
      end else if (sample_valid | track_start) begin
        hold_q <= 1'b0;
      end
    end
  end

  assign first_energy = {1'b0, first_energy_q};
  assign last_energy = {1'b0, last_energy_q};

  // The difference is registered to shorten the filter path. The last energy
  // of a hop arrives at least two cycles before the p = 4 update uses it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q <= 22'sd0;
    end else begin
      difference_q <= first_energy - last_energy;
    end
  end

  assign total = {integral_q[23], integral_q} + {{3{difference_q[21]}}, difference_q};
  assign saturated = (total > 25'sd8388607) ? 24'sh7fffff : (total < -25'sd8388608) ? 24'sh800000 : total[23:0];
  assign limit = {2'b00, elg_thresh, 8'd0};
  assign level = {{2{saturated[23]}}, saturated};
  assign advance = level > limit;
  assign delay = ~level >= limit;

  clock_gate u_integral_gate (
    .clk       (clk),
    .enable    (update_q | track_start | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (integral_clk)
  );

  always @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_q <= 24'sd0;
    end else if (track_start | advance | delay) begin
      integral_q <= 24'sd0;
    end else begin
      integral_q <= saturated;
    end
  end

  // decision and its path to the NCO
  // The decision and path registers bring the correction to the NCO three
  // cycles after the p = 4 sample, in the cycle of that sample's own phase step.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
      delay_q <= 1'b0;
      corr_advance_q <= 1'b0;
      corr_delay_q <= 1'b0;
    end else begin
      advance_q <= update_q & advance;
      delay_q <= update_q & delay;
      corr_advance_q <= advance_q;
      corr_delay_q <= delay_q;
    end
  end

  // correction counters
  clock_gate u_advances_gate (
    .clk       (clk),
    .enable    (advance_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (advances_clk)
  );

  always @(posedge advances_clk or negedge rst_n) begin
    if (!rst_n) begin
      advances_q <= 16'd0;
    end else begin
      advances_q <= advances_q + 16'd1;
    end
  end

  clock_gate u_delays_gate (
    .clk       (clk),
    .enable    (delay_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (delays_clk)
  );

  always @(posedge delays_clk or negedge rst_n) begin
    if (!rst_n) begin
      delays_q <= 16'd0;
    end else begin
      delays_q <= delays_q + 16'd1;
    end
  end

  assign corr_advance = corr_advance_q;
  assign corr_delay = corr_delay_q;
  assign advances = advances_q;
  assign delays = delays_q;

`ifndef SYNTHESIS
  energies_settled: assert property (
    @(posedge clk) disable iff (!rst_n)
    update_q |-> !(keep_first | keep_last | $past(keep_first) | $past(keep_last))
  );

  no_energy_at_correction: assert property (
    @(posedge clk) disable iff (!rst_n)
    (advance_q | delay_q) |-> !keep_first
  );
`endif

endmodule
