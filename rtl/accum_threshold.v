module accum_threshold (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        upd_valid,
  input  wire [19:0] upd_energy,
  input  wire [7:0]  upd_slot,
  input  wire        clear_start,
  input  wire        search_start,
  input  wire [23:0] threshold,
  input  wire [8:0]  hop_len,
  output wire        clear_busy,
  output wire        hit,
  output wire        saturated,
  output wire        search_done,
  output wire        first_valid,
  output wire [7:0]  first_slot,
  output wire [7:0]  last_slot,
  output wire [23:0] peak_energy,
  output wire [7:0]  peak_dwell,
  output wire [7:0]  peak_slot
);

  // sweep, clear and search state
  reg  [7:0]  sweep_ptr_q;
  reg  [8:0]  clear_count_q;
  reg         clear_busy_q;
  reg  [7:0]  search_count_q;
  reg  [23:0] search_threshold_q;
  reg  [8:0]  search_hop_len_q;

  // sram pins
  reg         a_en_q;
  reg         a_we_q;
  reg  [7:0]  a_addr_q;
  reg         b_en_q;
  reg  [7:0]  b_addr_q;

  // stage 0
  reg         s0_upd_q;
  reg         s0_clr_q;
  reg  [7:0]  s0_ptr_q;
  reg  [19:0] s0_energy_q;
  reg         s0_tag_q;
  reg         s0_last_q;

  // stage 1
  reg         s1_upd_q;
  reg         s1_clr_q;
  reg  [7:0]  s1_addr_q;
  reg  [7:0]  s1_ptr_q;
  reg  [19:0] s1_energy_q;
  reg         s1_tag_q;
  reg         s1_last_q;

  // stage 2
  reg  [31:0] rd_q;
  reg  [31:0] rd_a_q;
  reg         upd_from_rd_q;
  reg         upd_from_sum_q;
  reg         upd_from_sum_qq;
  reg         refresh_from_rd_q;
  reg         refresh_from_rd_a_q;
  reg         refresh_from_sum_q;
  reg         refresh_from_sum_qq;
  reg         s2_upd_q;
  reg         s2_clr_q;
  reg  [7:0]  s2_addr_q;
  reg  [7:0]  s2_ptr_q;
  reg  [19:0] s2_energy_q;
  reg  [24:0] s2_margin_q;
  reg         s2_threshold_max_q;
  reg         s2_in_range_q;
  reg         s2_tag_q;
  reg         s2_last_q;

  // stage 3
  reg  [31:0] sum_q;
  reg  [31:0] sum_qq;
  reg         s3_prod_q;
  reg  [7:0]  s3_addr_q;
  reg         hit_q;
  reg         saturated_q;
  reg  [23:0] s3_energy_q;
  reg  [7:0]  s3_dwell_q;
  reg  [7:0]  s3_slot_q;
  reg         s3_over_q;
  reg         s3_in_range_q;
  reg         s3_tag_q;
  reg         s3_last_q;

  // search results
  reg         search_done_q;
  reg         first_valid_q;
  reg  [7:0]  first_slot_q;
  reg  [7:0]  last_slot_q;
  reg         peak_found_q;
  reg  [23:0] peak_energy_q;
  reg  [7:0]  peak_dwell_q;
  reg  [7:0]  peak_slot_q;

  wire        clear_issue;
  wire        upd_issue;
  wire        search_go;
  wire        search_issue;
  wire        search_last;
  wire        kill;
  wire        s1_prod;
  wire        s2_prod;
  wire        upd_match_1;
  wire        upd_match_2;
  wire        refresh_match_1;
  wire        refresh_match_2;
  wire [31:0] a_rdata;
  wire [31:0] b_rdata;
  wire [31:0] upd_word;
  wire [19:0] low_sum;
  wire [3:0]  high_carry;
  wire        saturate;
  wire        upd_above;
  wire [23:0] energy_next;
  wire [7:0]  dwell_next;
  wire [31:0] word_next;
  wire        upd_over;
  wire [31:0] refresh_word;
  wire        candidate;
  wire        first_better;
  wire        last_better;
  wire        peak_better;

  (* keep *) wire [19:0] add_g0;
  (* keep *) wire [19:0] add_p0;
  (* keep *) wire [19:0] add_g1;
  (* keep *) wire [19:2] add_p1;
  (* keep *) wire [19:0] add_g2;
  (* keep *) wire [19:4] add_p2;
  (* keep *) wire [19:0] add_g3;
  (* keep *) wire [19:8] add_p3;
  (* keep *) wire [19:0] add_g4;
  (* keep *) wire [19:16] add_p4;
  (* keep *) wire [19:0] add_g5;
  (* keep *) wire [3:0]  high_ones;
  (* keep *) wire [23:0] compare_g0;
  (* keep *) wire [23:1] compare_p0;
  (* keep *) wire [11:0] compare_g1;
  (* keep *) wire [11:1] compare_p1;
  (* keep *) wire [5:0]  compare_g2;
  (* keep *) wire [5:1]  compare_p2;
  (* keep *) wire [2:0]  compare_g3;
  (* keep *) wire [2:1]  compare_p3;
  (* keep *) wire        compare_g4;

  genvar index;

  // operation issue
  assign clear_issue = clear_start | (clear_count_q != 9'd0);
  assign upd_issue = upd_valid & ~clear_start & ~clear_busy_q;
  assign search_go = search_start & ~clear_start & ~clear_busy_q;
  assign search_issue = search_go | ((search_count_q != 8'd0) & ~clear_issue);
  assign search_last = ~search_go & ~clear_issue & (search_count_q == 8'd1);
  assign kill = clear_issue | search_go;

  // every reset starts a clear
  // clear_busy stays high one cycle past the last clear operation, because an
  // update issued then would need port A for its refresh while that clear writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ptr_q <= 8'd0;
      clear_count_q <= 9'd256;
      clear_busy_q <= 1'b1;
    end else begin
      sweep_ptr_q <= sweep_ptr_q + 8'd1;
      clear_busy_q <= clear_issue | s0_clr_q;
      if (clear_start) begin
        clear_count_q <= 9'd255;
      end else if (clear_count_q != 9'd0) begin
        clear_count_q <= clear_count_q - 9'd1;
      end
    end
  end

  // search window
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_count_q <= 8'd0;
      search_threshold_q <= 24'd0;
      search_hop_len_q <= 9'd0;
    end else begin
      if (clear_issue) begin
        search_count_q <= 8'd0;
      end else if (search_go) begin
        search_count_q <= 8'd255;
      end else if (search_count_q != 8'd0) begin
        search_count_q <= search_count_q - 8'd1;
      end
      if (search_go) begin
        search_threshold_q <= threshold;
        search_hop_len_q <= hop_len;
      end
    end
  end

  // port A takes the address of the operation in stage 1, so that it is on the
  // pins while that sum is formed, and reads the refresh in an update's read cycles
  assign s1_prod = s1_upd_q | s1_clr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en_q <= 1'b0;
      a_we_q <= 1'b0;
      a_addr_q <= 8'd0;
      b_en_q <= 1'b0;
      b_addr_q <= 8'd0;
    end else begin
      a_en_q <= s1_prod | upd_issue;
      a_we_q <= s1_prod;
      a_addr_q <= s1_prod ? s1_addr_q : sweep_ptr_q;
      b_en_q <= 1'b1;
      b_addr_q <= upd_issue ? upd_slot : sweep_ptr_q;
    end
  end

  sram_2p_256x32 u_sram (
    .clk     (clk),
    .a_en    (a_en_q),
    .a_we    (a_we_q),
    .a_addr  (a_addr_q),
    .a_wdata (word_next),
    .a_rdata (a_rdata),
    .b_en    (b_en_q),
    .b_addr  (b_addr_q),
    .b_rdata (b_rdata)
  );

  // stage 0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_upd_q <= 1'b0;
      s0_clr_q <= 1'b0;
      s0_ptr_q <= 8'd0;
      s0_energy_q <= 20'd0;
      s0_tag_q <= 1'b0;
      s0_last_q <= 1'b0;
    end else begin
      s0_upd_q <= upd_issue;
      s0_clr_q <= clear_issue;
      s0_ptr_q <= sweep_ptr_q;
      s0_energy_q <= upd_energy;
      s0_tag_q <= search_issue;
      s0_last_q <= search_last;
    end
  end

  // stage 1
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_upd_q <= 1'b0;
      s1_clr_q <= 1'b0;
      s1_addr_q <= 8'd0;
      s1_ptr_q <= 8'd0;
      s1_energy_q <= 20'd0;
      s1_tag_q <= 1'b0;
      s1_last_q <= 1'b0;
    end else begin
      s1_upd_q <= s0_upd_q;
      s1_clr_q <= s0_clr_q;
      s1_addr_q <= s0_clr_q ? s0_ptr_q : b_addr_q;
      s1_ptr_q <= s0_ptr_q;
      s1_energy_q <= s0_energy_q;
      s1_tag_q <= s0_tag_q & ~kill;
      s1_last_q <= s0_last_q;
    end
  end

  // forward selects against the two operations ahead
  assign s2_prod = s2_upd_q | s2_clr_q;
  assign upd_match_1 = s2_prod & (s2_addr_q == s1_addr_q);
  assign upd_match_2 = s3_prod_q & (s3_addr_q == s1_addr_q);
  assign refresh_match_1 = s2_prod & (s2_addr_q == s1_ptr_q);
  assign refresh_match_2 = s3_prod_q & (s3_addr_q == s1_ptr_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_from_rd_q <= 1'b0;
      upd_from_sum_q <= 1'b0;
      upd_from_sum_qq <= 1'b0;
      refresh_from_rd_q <= 1'b0;
      refresh_from_rd_a_q <= 1'b0;
      refresh_from_sum_q <= 1'b0;
      refresh_from_sum_qq <= 1'b0;
    end else begin
      upd_from_rd_q <= s1_upd_q & ~upd_match_1 & ~upd_match_2;
      upd_from_sum_q <= s1_upd_q & upd_match_1;
      upd_from_sum_qq <= s1_upd_q & ~upd_match_1 & upd_match_2;
      refresh_from_rd_q <= ~s1_upd_q & ~refresh_match_1 & ~refresh_match_2;
      refresh_from_rd_a_q <= s1_upd_q & ~refresh_match_1 & ~refresh_match_2;
      refresh_from_sum_q <= refresh_match_1;
      refresh_from_sum_qq <= ~refresh_match_1 & refresh_match_2;
    end
  end

  // stage 2 operands, a clear adding nothing to a zero operand
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_upd_q <= 1'b0;
      s2_clr_q <= 1'b0;
      s2_addr_q <= 8'd0;
      s2_ptr_q <= 8'd0;
      s2_energy_q <= 20'd0;
      s2_margin_q <= 25'd0;
      s2_threshold_max_q <= 1'b0;
      s2_in_range_q <= 1'b0;
      s2_tag_q <= 1'b0;
      s2_last_q <= 1'b0;
    end else begin
      s2_upd_q <= s1_upd_q;
      s2_clr_q <= s1_clr_q;
      s2_addr_q <= s1_addr_q;
      s2_ptr_q <= s1_ptr_q;
      s2_energy_q <= s1_upd_q ? s1_energy_q : 20'd0;
      s2_margin_q <= {1'b0, threshold} - {5'd0, s1_energy_q};
      s2_threshold_max_q <= &threshold;
      s2_in_range_q <= {1'b0, s1_ptr_q} < search_hop_len_q;
      s2_tag_q <= s1_tag_q & ~kill;
      s2_last_q <= s1_last_q;
    end
  end

  // read capture, placed at the data pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_q <= 32'd0;
      rd_a_q <= 32'd0;
    end else begin
      rd_q <= b_rdata;
      rd_a_q <= a_rdata;
    end
  end

  // accumulate loop
  assign upd_word = ({32{upd_from_rd_q}} & rd_q)
                  | ({32{upd_from_sum_q}} & sum_q)
                  | ({32{upd_from_sum_qq}} & sum_qq);

  // energy adder: Kogge-Stone over the 20 bits of the energy, an increment of
  // the top 4 bits on its carry, and saturation from the carry-out
  // the prefix nets are kept because area mapping otherwise folds the adder
  // back into a ripple carry
  assign add_g0 = upd_word[19:0] & s2_energy_q;
  assign add_p0 = upd_word[19:0] ^ s2_energy_q;
  assign add_g1 = {add_g0[19:1] | (add_p0[19:1] & add_g0[18:0]), add_g0[0]};
  assign add_p1 = add_p0[19:2] & add_p0[18:1];
  assign add_g2 = {add_g1[19:2] | (add_p1[19:2] & add_g1[17:0]), add_g1[1:0]};
  assign add_p2 = add_p1[19:4] & add_p1[17:2];
  assign add_g3 = {add_g2[19:4] | (add_p2[19:4] & add_g2[15:0]), add_g2[3:0]};
  assign add_p3 = add_p2[19:8] & add_p2[15:4];
  assign add_g4 = {add_g3[19:8] | (add_p3[19:8] & add_g3[11:0]), add_g3[7:0]};
  assign add_p4 = add_p3[19:16] & add_p3[11:8];
  assign add_g5 = {add_g4[19:16] | (add_p4[19:16] & add_g4[3:0]), add_g4[15:0]};

  assign low_sum = add_p0 ^ {add_g5[18:0], 1'b0};
  assign high_ones = {&upd_word[23:20], &upd_word[22:20], &upd_word[21:20], upd_word[20]};
  assign high_carry = {high_ones[2:0], 1'b1} & {4{add_g5[19]}};
  assign saturate = add_g5[19] & high_ones[3];
  assign energy_next = {upd_word[23:20] ^ high_carry, low_sum} | {24{saturate}};
  assign dwell_next = (&upd_word[31:24]) ? 8'hff : upd_word[31:24] + {7'd0, s2_upd_q};
  assign word_next = {dwell_next, energy_next};

  // the threshold test compares the operand with threshold - energy, taken a
  // stage early, so that it runs beside the adder and not after it
  // operand > margin is the carry-out of operand + ~margin, formed by a kept
  // carry tree for the same reason as the adder
  assign compare_g0 = upd_word[23:0] & ~s2_margin_q[23:0];
  assign compare_p0 = ~(upd_word[23:1] ^ s2_margin_q[23:1]);

  generate
    for (index = 0; index < 12; index = index + 1) begin : g_compare_pair
      assign compare_g1[index] = compare_g0[2 * index + 1] | (compare_p0[2 * index + 1] & compare_g0[2 * index]);
      if (index > 0) begin : g_span
        assign compare_p1[index] = compare_p0[2 * index + 1] & compare_p0[2 * index];
      end
    end

    for (index = 0; index < 6; index = index + 1) begin : g_compare_quad
      assign compare_g2[index] = compare_g1[2 * index + 1] | (compare_p1[2 * index + 1] & compare_g1[2 * index]);
      if (index > 0) begin : g_span
        assign compare_p2[index] = compare_p1[2 * index + 1] & compare_p1[2 * index];
      end
    end

    for (index = 0; index < 3; index = index + 1) begin : g_compare_octet
      assign compare_g3[index] = compare_g2[2 * index + 1] | (compare_p2[2 * index + 1] & compare_g2[2 * index]);
      if (index > 0) begin : g_span
        assign compare_p3[index] = compare_p2[2 * index + 1] & compare_p2[2 * index];
      end
    end
  endgenerate

  assign compare_g4 = compare_g3[1] | (compare_p3[1] & compare_g3[0]);
  assign upd_above = compare_g3[2] | (compare_p3[2] & compare_g4);

  // a saturated sum never exceeds an all-ones threshold
  assign upd_over = s2_upd_q
                  & ~s2_threshold_max_q
                  & (s2_margin_q[24] | upd_above);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= 32'd0;
      sum_qq <= 32'd0;
      s3_prod_q <= 1'b0;
      s3_addr_q <= 8'd0;
      hit_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      sum_q <= word_next;
      sum_qq <= sum_q;
      s3_prod_q <= s2_prod;
      s3_addr_q <= s2_addr_q;
      hit_q <= (hit_q | upd_over) & ~clear_busy_q & ~s2_clr_q;
      saturated_q <= (saturated_q | saturate) & ~clear_busy_q & ~s2_clr_q;
    end
  end

  // refresh judge
  assign refresh_word = ({32{refresh_from_rd_q}} & rd_q)
                      | ({32{refresh_from_rd_a_q}} & rd_a_q)
                      | ({32{refresh_from_sum_q}} & sum_q)
                      | ({32{refresh_from_sum_qq}} & sum_qq);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_energy_q <= 24'd0;
      s3_dwell_q <= 8'd0;
      s3_slot_q <= 8'd0;
      s3_over_q <= 1'b0;
      s3_in_range_q <= 1'b0;
      s3_tag_q <= 1'b0;
      s3_last_q <= 1'b0;
    end else begin
      s3_energy_q <= refresh_word[23:0];
      s3_dwell_q <= refresh_word[31:24];
      s3_slot_q <= s2_ptr_q;
      s3_over_q <= refresh_word[23:0] > search_threshold_q;
      s3_in_range_q <= s2_in_range_q;
      s3_tag_q <= s2_tag_q & ~kill;
      s3_last_q <= s2_last_q;
    end
  end

  // first, last and peak
  assign candidate = s3_tag_q & s3_in_range_q;
  assign first_better = ~first_valid_q | (s3_slot_q < first_slot_q);
  assign last_better = ~first_valid_q | (s3_slot_q > last_slot_q);
  assign peak_better = ~peak_found_q
                     | (s3_energy_q > peak_energy_q)
                     | ((s3_energy_q == peak_energy_q) & (s3_slot_q < peak_slot_q));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      first_slot_q <= 8'd0;
      last_slot_q <= 8'd0;
    end else if (kill) begin
      first_valid_q <= 1'b0;
      first_slot_q <= 8'd0;
      last_slot_q <= 8'd0;
    end else if (candidate & s3_over_q) begin
      first_valid_q <= 1'b1;
      if (first_better) begin
        first_slot_q <= s3_slot_q;
      end
      if (last_better) begin
        last_slot_q <= s3_slot_q;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found_q <= 1'b0;
      peak_energy_q <= 24'd0;
      peak_dwell_q <= 8'd0;
      peak_slot_q <= 8'd0;
    end else if (kill) begin
      peak_found_q <= 1'b0;
      peak_energy_q <= 24'd0;
      peak_dwell_q <= 8'd0;
      peak_slot_q <= 8'd0;
    end else if (candidate & peak_better) begin
      peak_found_q <= 1'b1;
      peak_energy_q <= s3_energy_q;
      peak_dwell_q <= s3_dwell_q;
      peak_slot_q <= s3_slot_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done_q <= 1'b0;
    end else if (kill) begin
      search_done_q <= 1'b0;
    end else if (s3_tag_q & s3_last_q) begin
      search_done_q <= 1'b1;
    end
  end

  assign clear_busy = clear_busy_q;
  assign hit = hit_q;
  assign saturated = saturated_q;
  assign search_done = search_done_q;
  assign first_valid = first_valid_q;
  assign first_slot = first_slot_q;
  assign last_slot = last_slot_q;
  assign peak_energy = peak_energy_q;
  assign peak_dwell = peak_dwell_q;
  assign peak_slot = peak_slot_q;

`ifndef SYNTHESIS
  wire in_reset;

  assign in_reset = ~rst_n;

  pointer_advances: assert property (
    @(posedge clk) disable iff (in_reset)
    !b_en_q || sweep_ptr_q == $past(sweep_ptr_q) + 8'd1
  );

  port_a_single_use: assert property (
    @(posedge clk) disable iff (in_reset)
    !(s1_prod & upd_issue)
  );

  update_spacing: assert property (
    @(posedge clk) disable iff (in_reset)
    !upd_valid || !$past(upd_valid, 2)
  );

  update_pair_slot: assert property (
    @(posedge clk) disable iff (in_reset)
    !(upd_valid && $past(upd_valid)) || upd_slot == $past(upd_slot)
  );

  refresh_after_update_1: cover property (
    @(posedge clk) disable iff (in_reset)
    refresh_match_1 && s2_upd_q
  );

  refresh_after_update_2: cover property (
    @(posedge clk) disable iff (in_reset)
    refresh_match_2 && $past(s2_upd_q)
  );

  space_after_mark: cover property (
    @(posedge clk) disable iff (in_reset)
    s1_upd_q && s2_upd_q && upd_match_1
  );

  // saturation flag
  saturation_sets_flag: assert property (
    @(posedge clk) disable iff (in_reset)
    saturate && !clear_busy_q && !s2_clr_q |=> saturated_q
  );

  clear_overrides_set: assert property (
    @(posedge clk) disable iff (in_reset)
    saturate && (clear_busy_q || s2_clr_q) |=> !saturated_q
  );

  saturate_needs_update: assert property (
    @(posedge clk) disable iff (in_reset)
    !saturate || s2_upd_q
  );

  flag_rises_after_saturate: assert property (
    @(posedge clk) disable iff (in_reset)
    !saturated_q || $past(saturated_q) || $past(saturate)
  );

  // the clear sweep that follows every reset hides a flag that the reset
  // missed, so the reset itself is checked here, from the second edge of a
  // reset, since the first may find the flag at its power-up value
  flag_held_in_reset: assert property (
    @(posedge clk)
    in_reset && $past(in_reset) |-> !saturated_q
  );

  set_meets_clear: cover property (
    @(posedge clk) disable iff (in_reset)
    saturate && (clear_busy_q || s2_clr_q)
  );

  flag_set: cover property (
    @(posedge clk) disable iff (in_reset)
    saturated_q && !$past(saturated_q)
  );

  flag_cleared: cover property (
    @(posedge clk) disable iff (in_reset)
    $past(saturated_q && (clear_busy_q || s2_clr_q)) && !saturated_q
  );
`endif

endmodule
