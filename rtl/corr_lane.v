module corr_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        sample_valid,
  input  wire [11:0] sample_i,
  input  wire [11:0] sample_q,
  input  wire [13:0] sample_pos,
  input  wire [5:0]  stagger,
  input  wire [1:0]  start_flags,
  input  wire        cancel,
  input  wire [15:0] offset,
  input  wire [15:0] deviation,
  input  wire [3:0]  eshift,
  output wire        dump_valid,
  output wire [19:0] dump_energy,
  output wire [7:0]  dump_slot,
  output wire [1:0]  dump_flags,
  output wire        sym_valid,
  output wire        sym_bit,
  output wire [20:0] sym_energy,
  output wire [7:0]  sym_slot,
  output wire [1:0]  sym_flags
);

  // sample capture
  reg signed [11:0] yi_q;
  reg signed [11:0] yq_q;
  reg        [7:0]  sample_index_q;
  reg               sample_first_q;
  reg               window_first_q;
  reg        [15:0] mark_inc_q;
  reg        [15:0] space_inc_q;

  // window tags
  reg        [7:0]  window_slot_q;
  reg               window_accum_q;
  reg               window_track_q;
  reg        [7:0]  end_slot_q;
  reg               end_accum_q;
  reg               end_track_q;
  reg        [3:0]  end_eshift_q;
  reg        [7:0]  held_slot_q;
  reg               held_accum_q;
  reg               held_track_q;
  reg        [3:0]  held_eshift_q;
  reg        [7:0]  late_slot_q;
  reg               late_accum_q;
  reg               late_track_q;
  reg        [3:0]  late_eshift_q;

  // schedule
  reg        [8:1]  sample_stage_q;
  reg        [12:1] end_stage_q;

  // tone phase, table and products
  reg        [5:0]  mark_phase_q;
  reg        [5:0]  space_phase_q;
  reg signed [7:0]  coef_yi_q;
  reg signed [7:0]  coef_yq_q;
  reg signed [11:0] mult_yi_q;
  reg signed [11:0] mult_yq_q;
  reg               mult_first_q;
  reg signed [16:0] prod_yi_low_q;
  reg signed [15:0] prod_yi_high_q;
  reg signed [16:0] prod_yq_low_q;
  reg signed [15:0] prod_yq_high_q;
  reg               prod_first_q;
  reg signed [20:0] rot_q;
  reg               rot_first_q;

  // integrators
  reg signed [25:0] mark_ai_q;
  reg signed [25:0] mark_aq_q;
  reg signed [25:0] space_ai_q;
  reg signed [25:0] space_aq_q;

  // energy
  reg        [15:0] mag_q;
  reg        [15:0] square_high_q;
  reg        [15:0] square_cross_q;
  reg        [15:0] square_low_q;
  reg        [30:0] power_q;
  reg        [19:0] mark_energy_q;
  reg               dump_valid_q;
  reg        [19:0] dump_energy_q;
  reg        [7:0]  dump_slot_q;
  reg        [1:0]  dump_flags_q;
  reg               sym_valid_q;
  reg               sym_bit_q;
  reg        [20:0] sym_energy_q;
  reg        [7:0]  sym_slot_q;
  reg        [1:0]  sym_flags_q;

  wire        [13:0] window_pos;
  wire               window_last;
  wire        [7:0]  open_slot;
  wire               open_accum;
  wire               open_track;
  wire               tag_load;
  wire               tag_clk;
  wire               sample_clk;
  wire               mult_clk;
  wire               mark_ai_clk;
  wire               mark_aq_clk;
  wire               space_ai_clk;
  wire               space_aq_clk;
  wire               mag_clk;
  wire               square_clk;
  wire               power_clk;
  wire               mark_energy_clk;
  wire               dump_energy_clk;
  wire               sym_clk;
  wire        [15:0] tone_inc;
  wire        [5:0]  table_tone;
  wire               table_space;
  wire               table_quad;
  wire        [5:0]  table_yi_phase;
  wire        [5:0]  table_yq_phase;
  wire signed [7:0]  table_yi_coef;
  wire signed [7:0]  table_yq_coef;
  wire               mark_ai_step;
  wire               mark_aq_step;
  wire               space_ai_step;
  wire               space_aq_step;
  wire        [20:0] rot_yi_low;
  wire        [20:0] rot_yi_high;
  wire        [20:0] rot_yq_low;
  wire        [20:0] rot_yq_high;
  wire        [20:0] rot_next;
  wire        [25:0] accum_base;
  wire        [25:0] accum_in;
  wire        [25:0] accum_term;
  wire        [25:0] accum_next;
  wire               scale_space;
  wire               scale_quad;
  wire        [3:0]  scale_shift;
  wire signed [25:0] scale_in;
  wire signed [25:0] scaled;
  wire               scaled_fits;
  wire        [15:0] scaled_abs;
  wire        [15:0] mag_next;
  wire        [7:0]  square_hi;
  wire        [7:0]  square_lo;
  wire        [31:0] square;
  wire               power_restart;
  wire        [19:0] power_energy;

  (* keep *) wire [20:0]  rot_sum1;
  (* keep *) wire [20:0]  rot_carry1;
  (* keep *) wire [20:0]  rot_sum2;
  (* keep *) wire [20:0]  rot_carry2;
  (* keep *) wire [19:0]  rot_g0;
  (* keep *) wire [20:0]  rot_p0;
  (* keep *) wire [19:0]  rot_g1;
  (* keep *) wire [19:2]  rot_p1;
  (* keep *) wire [19:0]  rot_g2;
  (* keep *) wire [19:4]  rot_p2;
  (* keep *) wire [19:0]  rot_g3;
  (* keep *) wire [19:8]  rot_p3;
  (* keep *) wire [19:0]  rot_g4;
  (* keep *) wire [19:16] rot_p4;
  (* keep *) wire [19:0]  rot_g5;

  (* keep *) wire [14:0]  mag_any1;
  (* keep *) wire [14:0]  mag_any2;
  (* keep *) wire [14:0]  mag_any3;
  (* keep *) wire [14:0]  mag_any4;

  (* keep *) wire [24:0]  accum_g0;
  (* keep *) wire [25:0]  accum_p0;
  (* keep *) wire [24:0]  accum_g1;
  (* keep *) wire [24:2]  accum_p1;
  (* keep *) wire [24:0]  accum_g2;
  (* keep *) wire [24:4]  accum_p2;
  (* keep *) wire [24:0]  accum_g3;
  (* keep *) wire [24:8]  accum_p3;
  (* keep *) wire [24:0]  accum_g4;
  (* keep *) wire [24:16] accum_p4;
  (* keep *) wire [24:0]  accum_g5;

  /* verilator lint_off UNUSEDSIGNAL */
  wire        [15:0] tone_phase;
  wire        [31:0] power_next;
  /* verilator lint_on UNUSEDSIGNAL */

  // window position
  assign window_pos = sample_pos - {8'd0, stagger};
  assign window_last = &window_pos[5:0];
  assign open_slot = window_first_q ? window_pos[13:6] : window_slot_q;
  assign open_accum = window_first_q ? start_flags[0] : window_accum_q;
  assign open_track = window_first_q ? start_flags[1] : window_track_q;

  // sample capture
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_mode (scan_mode),
    .gclk      (sample_clk)
  );

  always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      yi_q <= 12'sd0;
      yq_q <= 12'sd0;
      sample_index_q <= 8'd0;
      sample_first_q <= 1'b0;
      window_first_q <= 1'b1;
      mark_inc_q <= 16'd0;
      space_inc_q <= 16'd0;
    end else begin
      yi_q <= sample_i;
      yq_q <= sample_q;
      sample_index_q <= window_first_q ? 8'd0 : sample_index_q + 8'd1;
      sample_first_q <= window_first_q;
      window_first_q <= window_last;
      mark_inc_q <= offset + deviation;
      space_inc_q <= offset - deviation;
    end
  end

  // window tags and end schedule
  assign tag_load = (sample_valid & (window_first_q | window_last)) | (|end_stage_q);

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_load | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (tag_clk)
  );

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slot_q <= 8'd0;
      window_track_q <= 1'b0;
    end else if (sample_valid & window_first_q) begin
      window_slot_q <= window_pos[13:6];
      window_track_q <= start_flags[1];
    end
  end

  // windows can end four cycles apart, so the tags of an ended window
  // move through three stages to reach its dump
  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_slot_q <= 8'd0;
      end_track_q <= 1'b0;
      end_eshift_q <= 4'd0;
    end else if (sample_valid & window_last) begin
      end_slot_q <= open_slot;
      end_track_q <= open_track;
      end_eshift_q <= eshift;
    end
  end

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_slot_q <= 8'd0;
      held_track_q <= 1'b0;
      held_eshift_q <= 4'd0;
    end else if (end_stage_q[4]) begin
      held_slot_q <= end_slot_q;
      held_track_q <= end_track_q;
      held_eshift_q <= end_eshift_q;
    end
  end

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_slot_q <= 8'd0;
      late_track_q <= 1'b0;
      late_eshift_q <= 4'd0;
    end else if (end_stage_q[8]) begin
      late_slot_q <= held_slot_q;
      late_track_q <= held_track_q;
      late_eshift_q <= held_eshift_q;
    end
  end

  // a cancel also clears an accumulate flag taken in the same cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accum_q <= 1'b0;
      end_accum_q <= 1'b0;
      held_accum_q <= 1'b0;
      late_accum_q <= 1'b0;
    end else begin
      if (sample_valid & window_first_q) begin
        window_accum_q <= start_flags[0] & ~cancel;
      end else if (cancel) begin
        window_accum_q <= 1'b0;
      end
      if (sample_valid & window_last) begin
        end_accum_q <= open_accum & ~cancel;
      end else if (cancel) begin
        end_accum_q <= 1'b0;
      end
      if (end_stage_q[4]) begin
        held_accum_q <= end_accum_q & ~cancel;
      end else if (cancel) begin
        held_accum_q <= 1'b0;
      end
      if (end_stage_q[8]) begin
        late_accum_q <= held_accum_q & ~cancel;
      end else if (cancel) begin
        late_accum_q <= 1'b0;
      end
    end
  end

  // schedule
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage_q <= 8'd0;
    end else begin
      sample_stage_q <= {sample_stage_q[7:1], sample_valid};
    end
  end

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_stage_q <= 12'd0;
    end else begin
      end_stage_q <= {end_stage_q[11:1], sample_valid & window_last};
    end
  end

  // tone phase, mark then space
  assign tone_inc = sample_stage_q[1] ? mark_inc_q : space_inc_q;
  assign tone_phase = {8'd0, sample_index_q} * tone_inc;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_phase_q <= 6'd0;
      space_phase_q <= 6'd0;
    end else begin
      if (sample_stage_q[1]) begin
        mark_phase_q <= tone_phase[15:10];
      end
      if (sample_stage_q[2]) begin
        space_phase_q <= tone_phase[15:10];
      end
    end
  end

  // coefficient pairs: (C, S) for ri, then (-S, C) for rq, mark then space
  // -S[m] is looked up as C[m + 16], which is exact because the table is
  // odd about a half turn
  assign table_space = sample_stage_q[4] | sample_stage_q[5];
  assign table_quad = sample_stage_q[3] | sample_stage_q[5];
  assign table_tone = table_space ? space_phase_q : mark_phase_q;
  assign table_yi_phase = table_tone + {1'b0, table_quad, 4'd0};
  assign table_yq_phase = table_yi_phase - 6'd16;

  tone_table u_yi_table (
    .phase  (table_yi_phase),
    .cosine (table_yi_coef)
  );

  tone_table u_yq_table (
    .phase  (table_yq_phase),
    .cosine (table_yq_coef)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_yi_q <= 8'sd0;
      coef_yq_q <= 8'sd0;
    end else begin
      coef_yi_q <= table_yi_coef;
      coef_yq_q <= table_yq_coef;
    end
  end

  // the next sample can overwrite yi_q before the last product, so the
  // multipliers work from their own copy
  clock_gate u_mult_gate (
    .clk       (clk),
    .enable    (sample_stage_q[2]),
    .scan_mode (scan_mode),
    .gclk      (mult_clk)
  );

  always @(posedge mult_clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_yi_q <= 12'sd0;
      mult_yq_q <= 12'sd0;
      mult_first_q <= 1'b0;
    end else begin
      mult_yi_q <= yi_q;
      mult_yq_q <= yq_q;
      mult_first_q <= sample_first_q;
    end
  end

  // products by coefficient nibble, then ri or rq from the four of them,
  // one rotated component a cycle
  assign rot_yi_low = {{4{prod_yi_low_q[16]}}, prod_yi_low_q};
  assign rot_yi_high = {prod_yi_high_q[15], prod_yi_high_q, 4'd0};
  assign rot_yq_low = {{4{prod_yq_low_q[16]}}, prod_yq_low_q};
  assign rot_yq_high = {prod_yq_high_q[15], prod_yq_high_q, 4'd0};

  // two carry-save rows, then a Kogge-Stone adder
  // The rows and prefix nets are kept because area mapping turns a plain
  // four-operand sum into one long ripple carry.
  assign rot_sum1 = rot_yi_low ^ rot_yi_high ^ rot_yq_low;
  assign rot_carry1 = {(rot_yi_low[19:0] & rot_yi_high[19:0])
                     | (rot_yi_low[19:0] & rot_yq_low[19:0])
                     | (rot_yi_high[19:0] & rot_yq_low[19:0]), 1'b0};
  assign rot_sum2 = rot_sum1 ^ rot_carry1 ^ rot_yq_high;
  assign rot_carry2 = {(rot_sum1[19:0] & rot_carry1[19:0])
                     | (rot_sum1[19:0] & rot_yq_high[19:0])
                     | (rot_carry1[19:0] & rot_yq_high[19:0]), 1'b0};

  assign rot_g0 = rot_sum2[19:0] & rot_carry2[19:0];
  assign rot_p0 = rot_sum2 ^ rot_carry2;
  assign rot_g1 = {rot_g0[19:1] | (rot_p0[19:1] & rot_g0[18:0]), rot_g0[0]};
  assign rot_p1 = rot_p0[19:2] & rot_p0[18:1];
  assign rot_g2 = {rot_g1[19:2] | (rot_p1[19:2] & rot_g1[17:0]), rot_g1[1:0]};
  assign rot_p2 = rot_p1[19:4] & rot_p1[17:2];
  assign rot_g3 = {rot_g2[19:4] | (rot_p2[19:4] & rot_g2[15:0]), rot_g2[3:0]};
  assign rot_p3 = rot_p2[19:8] & rot_p2[15:4];
  assign rot_g4 = {rot_g3[19:8] | (rot_p3[19:8] & rot_g3[11:0]), rot_g3[7:0]};
  assign rot_p4 = rot_p3[19:16] & rot_p3[11:8];
  assign rot_g5 = {rot_g4[19:16] | (rot_p4[19:16] & rot_g4[3:0]), rot_g4[15:0]};
  assign rot_next = rot_p0 ^ {rot_g5, 1'b0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_yi_low_q <= 17'sd0;
      prod_yi_high_q <= 16'sd0;
      prod_yq_low_q <= 17'sd0;
      prod_yq_high_q <= 16'sd0;
      prod_first_q <= 1'b0;
      rot_q <= 21'sd0;
      rot_first_q <= 1'b0;
    end else begin
      prod_yi_low_q <= mult_yi_q * $signed({1'b0, coef_yi_q[3:0]});
      prod_yi_high_q <= mult_yi_q * $signed(coef_yi_q[7:4]);
      prod_yq_low_q <= mult_yq_q * $signed({1'b0, coef_yq_q[3:0]});
      prod_yq_high_q <= mult_yq_q * $signed(coef_yq_q[7:4]);
      prod_first_q <= mult_first_q;
      rot_q <= rot_next;
      rot_first_q <= prod_first_q;
    end
  end

  // integrate mark ai, mark aq, space ai, space aq in turn through one adder
  assign mark_ai_step = sample_stage_q[5];
  assign mark_aq_step = sample_stage_q[6];
  assign space_ai_step = sample_stage_q[7];
  assign space_aq_step = sample_stage_q[8];
  assign accum_base = ({26{mark_ai_step}} & mark_ai_q)
                    | ({26{mark_aq_step}} & mark_aq_q)
                    | ({26{space_ai_step}} & space_ai_q)
                    | ({26{space_aq_step}} & space_aq_q);
  assign accum_in = rot_first_q ? 26'd0 : accum_base;
  assign accum_term = {{5{rot_q[20]}}, rot_q};

  // Kogge-Stone, with the prefix nets kept because area mapping otherwise
  // folds the adder back into a ripple carry
  assign accum_g0 = accum_in[24:0] & accum_term[24:0];
  assign accum_p0 = accum_in ^ accum_term;
  assign accum_g1 = {accum_g0[24:1] | (accum_p0[24:1] & accum_g0[23:0]), accum_g0[0]};
  assign accum_p1 = accum_p0[24:2] & accum_p0[23:1];
  assign accum_g2 = {accum_g1[24:2] | (accum_p1[24:2] & accum_g1[22:0]), accum_g1[1:0]};
  assign accum_p2 = accum_p1[24:4] & accum_p1[22:2];
  assign accum_g3 = {accum_g2[24:4] | (accum_p2[24:4] & accum_g2[20:0]), accum_g2[3:0]};
  assign accum_p3 = accum_p2[24:8] & accum_p2[20:4];
  assign accum_g4 = {accum_g3[24:8] | (accum_p3[24:8] & accum_g3[16:0]), accum_g3[7:0]};
  assign accum_p4 = accum_p3[24:16] & accum_p3[16:8];
  assign accum_g5 = {accum_g4[24:16] | (accum_p4[24:16] & accum_g4[8:0]), accum_g4[15:0]};
  assign accum_next = accum_p0 ^ {accum_g5, 1'b0};

  clock_gate u_mark_ai_gate (
    .clk       (clk),
    .enable    (mark_ai_step),
    .scan_mode (scan_mode),
    .gclk      (mark_ai_clk)
  );

  clock_gate u_mark_aq_gate (
    .clk       (clk),
    .enable    (mark_aq_step),
    .scan_mode (scan_mode),
    .gclk      (mark_aq_clk)
  );

  clock_gate u_space_ai_gate (
    .clk       (clk),
    .enable    (space_ai_step),
    .scan_mode (scan_mode),
    .gclk      (space_ai_clk)
  );

  clock_gate u_space_aq_gate (
    .clk       (clk),
    .enable    (space_aq_step),
    .scan_mode (scan_mode),
    .gclk      (space_aq_clk)
  );

  always @(posedge mark_ai_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_ai_q <= 26'sd0;
    end else begin
      mark_ai_q <= accum_next;
    end
  end

  always @(posedge mark_aq_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_aq_q <= 26'sd0;
    end else begin
      mark_aq_q <= accum_next;
    end
  end

  always @(posedge space_ai_clk or negedge rst_n) begin
    if (!rst_n) begin
      space_ai_q <= 26'sd0;
    end else begin
      space_ai_q <= accum_next;
    end
  end

  always @(posedge space_aq_clk or negedge rst_n) begin
    if (!rst_n) begin
      space_aq_q <= 26'sd0;
    end else begin
      space_aq_q <= accum_next;
    end
  end

  // scale, limit to 16 bits and take the magnitude, one integrator a cycle in
  // the order in which a sample of the next window could overwrite them
  assign scale_space = end_stage_q[8] | end_stage_q[9];
  assign scale_quad = end_stage_q[7] | end_stage_q[9];
  assign scale_shift = end_stage_q[9] ? late_eshift_q : held_eshift_q;
  assign scale_in = scale_space ? (scale_quad ? space_aq_q : space_ai_q)
                                : (scale_quad ? mark_aq_q : mark_ai_q);
  assign scaled = scale_in >>> scale_shift;
  assign scaled_fits = (&scaled[25:15]) | ~(|scaled[25:15]);

  // bit i of -x is x[i] ^ |x[i-1:0], with the OR formed as a kept prefix
  // tree so that area mapping does not chain it
  assign mag_any1 = {scaled[14:1] | scaled[13:0], scaled[0]};
  assign mag_any2 = {mag_any1[14:2] | mag_any1[12:0], mag_any1[1:0]};
  assign mag_any3 = {mag_any2[14:4] | mag_any2[10:0], mag_any2[3:0]};
  assign mag_any4 = {mag_any3[14:8] | mag_any3[6:0], mag_any3[7:0]};
  assign scaled_abs = scaled[15:0] ^ ({16{scaled[15]}} & {mag_any4, 1'b0});
  assign mag_next = !scaled_fits ? {scaled[25], {15{~scaled[25]}}} : scaled_abs;

  clock_gate u_mag_gate (
    .clk       (clk),
    .enable    (|end_stage_q[9:6]),
    .scan_mode (scan_mode),
    .gclk      (mag_clk)
  );

  always @(posedge mag_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_q <= 16'd0;
    end else begin
      mag_q <= mag_next;
    end
  end

  // x^2 = 2^16 hi^2 + 2^9 hi lo + lo^2
  assign square_hi = mag_q[15:8];
  assign square_lo = mag_q[7:0];

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (|end_stage_q[10:7]),
    .scan_mode (scan_mode),
    .gclk      (square_clk)
  );

  always @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high_q <= 16'd0;
      square_cross_q <= 16'd0;
      square_low_q <= 16'd0;
    end else begin
      square_high_q <= square_hi * square_hi;
      square_cross_q <= square_hi * square_lo;
      square_low_q <= square_lo * square_lo;
    end
  end

  // ci^2 + cq^2 over two cycles
  // hi^2 and lo^2 occupy separate bits and enter the adder as one operand
  assign square = {square_high_q, square_low_q} + {7'd0, square_cross_q, 9'd0};
  assign power_restart = end_stage_q[8] | end_stage_q[10];
  assign power_next = (power_restart ? 32'd0 : {1'b0, power_q}) + square;
  assign power_energy = power_next[31:12];

  clock_gate u_power_gate (
    .clk       (clk),
    .enable    (power_restart),
    .scan_mode (scan_mode),
    .gclk      (power_clk)
  );

  always @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= 31'd0;
    end else begin
      power_q <= power_next[30:0];
    end
  end

  clock_gate u_mark_energy_gate (
    .clk       (clk),
    .enable    (end_stage_q[9]),
    .scan_mode (scan_mode),
    .gclk      (mark_energy_clk)
  );

  always @(posedge mark_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_energy_q <= 20'd0;
    end else begin
      mark_energy_q <= power_energy;
    end
  end

  // dump, mark energy then space energy
  // the mark energy is loaded a cycle before its dump, when dump_valid is
  // low, so that no select sits after the power adder
  clock_gate u_dump_energy_gate (
    .clk       (clk),
    .enable    (end_stage_q[9] | end_stage_q[11]),
    .scan_mode (scan_mode),
    .gclk      (dump_energy_clk)
  );

  always @(posedge dump_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_energy_q <= 20'd0;
    end else begin
      dump_energy_q <= power_energy;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
      dump_slot_q <= 8'd0;
      dump_flags_q <= 2'd0;
    end else begin
      dump_valid_q <= end_stage_q[10] | end_stage_q[11];
      if (end_stage_q[10]) begin
        dump_slot_q <= late_slot_q;
      end
      if (end_stage_q[10]) begin
        dump_flags_q <= {late_track_q, late_accum_q & ~cancel};
      end else if (cancel) begin
        dump_flags_q <= {dump_flags_q[1], 1'b0};
      end
    end
  end

  // symbol
  clock_gate u_sym_gate (
    .clk       (clk),
    .enable    (end_stage_q[12]),
    .scan_mode (scan_mode),
    .gclk      (sym_clk)
  );

  always @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_bit_q <= 1'b0;
      sym_energy_q <= 21'd0;
      sym_slot_q <= 8'd0;
      sym_flags_q <= 2'd0;
    end else begin
      sym_bit_q <= mark_energy_q > dump_energy_q;
      sym_energy_q <= {1'b0, mark_energy_q} + {1'b0, dump_energy_q};
      sym_slot_q <= dump_slot_q;
      sym_flags_q <= dump_flags_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= end_stage_q[12];
    end
  end

  assign dump_valid = dump_valid_q;
  assign dump_energy = dump_energy_q;
  assign dump_slot = dump_slot_q;
  assign dump_flags = dump_flags_q;
  assign sym_valid = sym_valid_q;
  assign sym_bit = sym_bit_q;
  assign sym_energy = sym_energy_q;
  assign sym_slot = sym_slot_q;
  assign sym_flags = sym_flags_q;

`ifndef SYNTHESIS
  wire in_reset;

  assign in_reset = ~rst_n;

  sample_spacing: assert property (
    @(posedge clk) disable iff (in_reset)
    !sample_valid || sample_stage_q[3:1] == 3'd0
  );

  dump_pair_second: assert property (
    @(posedge clk) disable iff (in_reset)
    !($past(dump_valid_q) && !$past(dump_valid_q, 2)) || dump_valid_q
  );

  dump_pair_end: assert property (
    @(posedge clk) disable iff (in_reset)
    !($past(dump_valid_q) && $past(dump_valid_q, 2)) || !dump_valid_q
  );
`endif

endmodule
