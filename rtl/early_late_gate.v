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
  input  wire        result_tracking,
  input  wire        result_elg_enable,
  input  wire [8:0]  result_hop_len,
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
  reg               update_late_q;
  reg        [13:0] first_low_q;
  reg signed [24:0] first_sum_q;
  reg signed [25:0] over_bound_q;
  reg signed [25:0] under_bound_q;
  reg               over_q;
  reg               under_q;
  reg        [13:0] total_low_q;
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
  wire signed [25:0] last_level;
  wire        [11:0] total_high;
  wire signed [24:0] total;
  wire signed [23:0] saturated;
  wire               first_clk;
  wire               last_clk;
  wire               integral_clk;
  wire               advances_clk;
  wire               delays_clk;

  // first and last symbol energies of the tracked lane
  // A window is judged by the tracking state and settings of the hop that it
  // ended in, which the result inputs hold past the next boundary.
  assign keep = sym_valid & sym_tracked & result_tracking & result_elg_enable;
  assign keep_first = keep & (sym_slot == 8'd0);
  assign keep_last = keep & ({1'b0, sym_slot} == result_hop_len - 9'd1);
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

  // loop filter
  // I and E_first are held for most of a hop, but E_last can load as late as
  // two cycles before the update. A correction is due when E_last falls below
  // I + E_first - L or rises above I + E_first + L (L = 256 ELG_THRESH), so
  // these bounds are formed ahead and E_last is compared with them in the
  // cycle before the update. The new I is written in the cycle after it. The
  // saturated I can pass neither bound when ELG_THRESH[15] is set.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_low_q <= 14'd0;
      first_sum_q <= 25'sd0;
      over_bound_q <= 26'sd0;
      under_bound_q <= 26'sd0;
    end else begin
      first_low_q <= {1'b0, integral_q[12:0]} + {1'b0, first_energy_q[12:0]};
      first_sum_q <= {{integral_q[23], integral_q[23:13]} + {4'd0, first_energy_q[20:13]} + {11'd0, first_low_q[13]},
                      first_low_q[12:0]};
      over_bound_q <= {{first_sum_q[24], first_sum_q[24:8]} - {2'd0, elg_thresh}, first_sum_q[7:0]};
      under_bound_q <= {{first_sum_q[24], first_sum_q[24:8]} + {2'd0, elg_thresh}, first_sum_q[7:0]};
    end
  end

  assign last_level = {5'd0, last_energy_q};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_q <= 1'b0;
      under_q <= 1'b0;
    end else begin
      over_q <= ~elg_thresh[15] & (over_bound_q > last_level);
      under_q <= ~elg_thresh[15] & (under_bound_q < last_level);
    end
  end

  // new integrator value, lower half ahead
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_low_q <= 14'd0;
    end else begin
      total_low_q <= {1'b0, first_sum_q[12:0]} - {1'b0, last_energy_q[12:0]};
    end
  end

  assign total_high = first_sum_q[24:13] - {4'd0, last_energy_q[20:13]} - {11'd0, total_low_q[13]};
  assign total = {total_high, total_low_q[12:0]};
  assign saturated = (total[24] == total[23]) ? total[23:0] : {total[24], {23{total[23]}}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_late_q <= 1'b0;
    end else begin
      update_late_q <= update_q;
    end
  end

  clock_gate u_integral_gate (
    .clk       (clk),
    .enable    (update_late_q | track_start | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (integral_clk)
  );

  always @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_q <= 24'sd0;
    end else if (track_start | advance_q | delay_q) begin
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
      advance_q <= update_q & over_q;
      delay_q <= update_q & under_q;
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

  first_energy_early: assert property (
    @(posedge clk) disable iff (!rst_n)
    update_q |-> !($past(load_first, 2) | $past(load_first, 3) | $past(load_first, 4))
  );

  no_update_after_track_start: assert property (
    @(posedge clk) disable iff (!rst_n)
    track_start |=> !update_q
  );

  no_energy_at_correction: assert property (
    @(posedge clk) disable iff (!rst_n)
    (advance_q | delay_q) |-> !keep_first
  );
`endif

endmodule
