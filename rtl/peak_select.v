module peak_select #(
  parameter NUM_LANES = 8
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_mode,
  input  wire                    sample_valid,
  input  wire [13:0]             sample_pos,
  input  wire                    boundary,
  input  wire [8:0]              hop_len,
  input  wire [7:0]              dwell,
  input  wire [NUM_LANES*6-1:0]  stagger,
  input  wire [NUM_LANES*6-1:0]  stagger_shadow,
  input  wire                    commit,
  input  wire                    cmd_acquire,
  input  wire                    cmd_stop,
  input  wire [NUM_LANES-1:0]    search_done,
  input  wire [NUM_LANES-1:0]    first_valid,
  input  wire [NUM_LANES*8-1:0]  first_slot,
  input  wire [NUM_LANES*8-1:0]  last_slot,
  input  wire [NUM_LANES*24-1:0] peak_energy,
  input  wire [NUM_LANES*8-1:0]  peak_dwell,
  input  wire [NUM_LANES*8-1:0]  peak_slot,
  output wire [2:0]              state,
  output wire                    tracking,
  output wire [2:0]              tracked_lane,
  output wire [NUM_LANES*6-1:0]  lane_stagger,
  output wire [NUM_LANES*2-1:0]  lane_flags,
  output wire [NUM_LANES-1:0]    clear_start,
  output wire                    search_start,
  output wire                    track_start,
  output wire                    move_valid,
  output wire [13:0]             move_pos,
  output wire                    move_skip_wrap,
  output wire [15:0]             acquired,
  output wire [15:0]             acq_first,
  output wire [15:0]             acq_last,
  output wire [15:0]             acq_move,
  output wire [15:0]             peak_lo,
  output wire [15:0]             peak_hi,
  output wire [15:0]             peak_where
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] CLEAR = 3'd1;
  localparam [2:0] DWELL = 3'd2;
  localparam [2:0] EVAL = 3'd3;
  localparam [2:0] TRACK = 3'd4;

  // lane tables are padded to eight entries
  localparam TABLE_LANES = 8;
  localparam [3:0] LAST_FETCH = NUM_LANES;

  reg                 boundary_q;
  reg  [2:0]          state_q;
  reg  [7:0]          dwell_count_q;
  reg  [1:0]          eval_count_q;
  reg                 eval_short_q;
  reg  [2:0]          tracked_q;
  reg                 search_start_q;
  reg                 decide_q;
  reg                 decide_track_q;
  reg  [3:0]          fetch_count_q;
  reg                 candidate_valid_q;
  reg                 candidate_lead_q;
  reg  [2:0]          candidate_lane_q;
  reg                 candidate_first_valid_q;
  reg  [7:0]          candidate_first_q;
  reg  [7:0]          candidate_last_q;
  reg  [23:0]         candidate_energy_q;
  reg  [7:0]          candidate_dwell_q;
  reg  [7:0]          candidate_slot_q;
  reg                 any_result_q;
  reg  [7:0]          first_least_q;
  reg  [7:0]          last_most_q;
  reg  [NUM_LANES-1:0] first_mask_q;
  reg  [NUM_LANES-1:0] last_mask_q;
  reg  [23:0]         best_energy_q;
  reg  [2:0]          best_lane_q;
  reg  [7:0]          best_dwell_q;
  reg  [7:0]          best_slot_q;
  reg                 commit_q;
  reg  [NUM_LANES-1:0] first_active_q;
  reg  [NUM_LANES-1:0] last_active_q;
  reg  [NUM_LANES-1:0] first_shadow_q;
  reg  [NUM_LANES-1:0] last_shadow_q;
  reg  [13:0]         h_first_q;
  reg  [13:0]         h_last_q;
  reg                 late_q;
  reg  [13:0]         lead_q;
  reg  [13:0]         move_pos_q;
  reg  [15:0]         acquired_q;
  reg  [15:0]         acq_first_q;
  reg  [15:0]         acq_last_q;
  reg  [15:0]         acq_move_q;
  reg  [23:0]         peak_energy_q;
  reg  [7:0]          peak_dwell_q;
  reg  [2:0]          peak_lane_q;
  reg  [7:0]          peak_slot_q;

  reg  [2:0]          state_next;
  reg  [7:0]          dwell_count_next;
  reg  [1:0]          eval_count_next;
  reg                 clear_next;
  reg                 decide_next;

  wire [5:0]          stagger_lane [0:TABLE_LANES-1];
  wire                first_valid_lane [0:TABLE_LANES-1];
  wire [7:0]          first_lane [0:TABLE_LANES-1];
  wire [7:0]          last_lane [0:TABLE_LANES-1];
  wire [23:0]         energy_lane [0:TABLE_LANES-1];
  wire [7:0]          dwell_lane [0:TABLE_LANES-1];
  wire [7:0]          slot_lane [0:TABLE_LANES-1];
  wire [5:0]          stagger_negated [0:NUM_LANES-1];
  wire [NUM_LANES-1:0] first_active;
  wire [NUM_LANES-1:0] last_active;
  wire [NUM_LANES-1:0] first_shadow;
  wire [NUM_LANES-1:0] last_shadow;
  wire [NUM_LANES-1:0] first_winner;
  wire [NUM_LANES-1:0] last_winner;
  wire [5:0]          gap_first_terms [0:NUM_LANES];
  wire [5:0]          gap_last_terms [0:NUM_LANES];
  wire [5:0]          rest_first_terms [0:NUM_LANES];
  wire [5:0]          rest_last_terms [0:NUM_LANES];
  wire [5:0]          gap_first;
  wire [5:0]          gap_last;
  wire [5:0]          rest_first;
  wire [5:0]          rest_last;
  wire                all_done;
  wire                fetch;
  wire [2:0]          fetch_lane;
  wire [NUM_LANES-1:0] candidate_bit;
  wire                any_before;
  wire                first_lower;
  wire                first_equal;
  wire                last_higher;
  wire                last_equal;
  wire                peak_higher;
  wire                clear_load;
  wire [1:0]          eval_target;
  wire [7:0]          late_whole;
  wire [7:0]          late_part;
  wire [8:0]          lead_whole;
  wire [8:0]          lead_part;
  wire [8:0]          lead_slots;
  wire                late;
  wire [13:0]         late_pos;
  wire [13:0]         lead;
  wire                merge_clk;
  wire                status_clk;
  wire                acquired_clk;

  (* keep *) wire [23:0] energy_gt0;
  (* keep *) wire [23:1] energy_eq0;
  (* keep *) wire [11:0] energy_gt1;
  (* keep *) wire [11:1] energy_eq1;
  (* keep *) wire [5:0]  energy_gt2;
  (* keep *) wire [5:1]  energy_eq2;
  (* keep *) wire [2:0]  energy_gt3;
  (* keep *) wire [2:1]  energy_eq3;

  genvar k;
  genvar j;

  // lane results
  generate
    for (k = 0; k < TABLE_LANES; k = k + 1) begin : gen_lane_table
      if (k < NUM_LANES) begin : gen_used
        assign stagger_lane[k] = stagger[k*6 +: 6];
        assign first_valid_lane[k] = first_valid[k];
        assign first_lane[k] = first_slot[k*8 +: 8];
        assign last_lane[k] = last_slot[k*8 +: 8];
        assign energy_lane[k] = peak_energy[k*24 +: 24];
        assign dwell_lane[k] = peak_dwell[k*8 +: 8];
        assign slot_lane[k] = peak_slot[k*8 +: 8];
      end else begin : gen_unused
        assign stagger_lane[k] = 6'd0;
        assign first_valid_lane[k] = 1'b0;
        assign first_lane[k] = 8'd0;
        assign last_lane[k] = 8'd0;
        assign energy_lane[k] = 24'd0;
        assign dwell_lane[k] = 8'd0;
        assign slot_lane[k] = 8'd0;
      end
    end
  endgenerate

  // lane scan
  // The search results stay fixed from search_done until the next clear or
  // search, and the decision comes at least 186 cycles after the last lane is
  // done. One lane is fetched and merged per cycle, and the merged result is
  // held for the boundary.
  assign all_done = &search_done;
  assign fetch = all_done & (fetch_count_q != LAST_FETCH);
  assign fetch_lane = fetch_count_q[2:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count_q <= 4'd0;
      candidate_valid_q <= 1'b0;
      candidate_lead_q <= 1'b0;
    end else begin
      if (!all_done) begin
        fetch_count_q <= 4'd0;
      end else if (fetch) begin
        fetch_count_q <= fetch_count_q + 4'd1;
      end
      candidate_valid_q <= fetch;
      candidate_lead_q <= fetch & (fetch_count_q == 4'd0);
    end
  end

  // scan and merge
  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (fetch | candidate_valid_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (merge_clk)
  );

  always @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_lane_q <= 3'd0;
      candidate_first_valid_q <= 1'b0;
      candidate_first_q <= 8'd0;
      candidate_last_q <= 8'd0;
      candidate_energy_q <= 24'd0;
      candidate_dwell_q <= 8'd0;
      candidate_slot_q <= 8'd0;
    end else if (fetch) begin
      candidate_lane_q <= fetch_lane;
      candidate_first_valid_q <= first_valid_lane[fetch_lane];
      candidate_first_q <= first_lane[fetch_lane];
      candidate_last_q <= last_lane[fetch_lane];
      candidate_energy_q <= energy_lane[fetch_lane];
      candidate_dwell_q <= dwell_lane[fetch_lane];
      candidate_slot_q <= slot_lane[fetch_lane];
    end
  end

  // merge, a tie keeps the lower lane
  generate
    for (k = 0; k < NUM_LANES; k = k + 1) begin : gen_candidate_bit
      assign candidate_bit[k] = candidate_lane_q == k;
    end
  endgenerate

  assign any_before = any_result_q & ~candidate_lead_q;
  assign first_lower = ~any_before | (candidate_first_q < first_least_q);
  assign first_equal = candidate_first_q == first_least_q;
  assign last_higher = ~any_before | (candidate_last_q > last_most_q);
  assign last_equal = candidate_last_q == last_most_q;

  // energy compare as a kept tree of bit pairs, since area mapping chains a
  // plain compare through all 24 bits
  assign energy_gt0 = candidate_energy_q & ~best_energy_q;
  assign energy_eq0 = ~(candidate_energy_q[23:1] ^ best_energy_q[23:1]);

  generate
    for (k = 0; k < 12; k = k + 1) begin : gen_energy_pair
      assign energy_gt1[k] = energy_gt0[2*k+1] | (energy_eq0[2*k+1] & energy_gt0[2*k]);
      if (k > 0) begin : gen_equal
        assign energy_eq1[k] = energy_eq0[2*k+1] & energy_eq0[2*k];
      end
    end
    for (k = 0; k < 6; k = k + 1) begin : gen_energy_quad
      assign energy_gt2[k] = energy_gt1[2*k+1] | (energy_eq1[2*k+1] & energy_gt1[2*k]);
      if (k > 0) begin : gen_equal
        assign energy_eq2[k] = energy_eq1[2*k+1] & energy_eq1[2*k];
      end
    end
    for (k = 0; k < 3; k = k + 1) begin : gen_energy_octet
      assign energy_gt3[k] = energy_gt2[2*k+1] | (energy_eq2[2*k+1] & energy_gt2[2*k]);
      if (k > 0) begin : gen_equal
        assign energy_eq3[k] = energy_eq2[2*k+1] & energy_eq2[2*k];
      end
    end
  endgenerate

  assign peak_higher = candidate_lead_q
                     | energy_gt3[2]
                     | (energy_eq3[2] & energy_gt3[1])
                     | (energy_eq3[2] & energy_eq3[1] & energy_gt3[0]);

  always @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      any_result_q <= 1'b0;
      first_least_q <= 8'd0;
      last_most_q <= 8'd0;
      first_mask_q <= {NUM_LANES{1'b0}};
      last_mask_q <= {NUM_LANES{1'b0}};
    end else if (candidate_valid_q) begin
      any_result_q <= any_before | candidate_first_valid_q;
      if (candidate_first_valid_q & first_lower) begin
        first_least_q <= candidate_first_q;
        first_mask_q <= candidate_bit;
      end else if (candidate_first_valid_q & first_equal) begin
        first_mask_q <= first_mask_q | candidate_bit;
      end else if (candidate_lead_q) begin
        first_mask_q <= {NUM_LANES{1'b0}};
      end
      if (candidate_first_valid_q & last_higher) begin
        last_most_q <= candidate_last_q;
        last_mask_q <= candidate_bit;
      end else if (candidate_first_valid_q & last_equal) begin
        last_mask_q <= last_mask_q | candidate_bit;
      end else if (candidate_lead_q) begin
        last_mask_q <= {NUM_LANES{1'b0}};
      end
    end
  end

  always @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_energy_q <= 24'd0;
      best_lane_q <= 3'd0;
      best_dwell_q <= 8'd0;
      best_slot_q <= 8'd0;
    end else if (candidate_valid_q & peak_higher) begin
      best_energy_q <= candidate_energy_q;
      best_lane_q <= candidate_lane_q;
      best_dwell_q <= candidate_dwell_q;
      best_slot_q <= candidate_slot_q;
    end
  end

  // staggers of the first and last lanes
  // A commit at the deciding boundary can change the staggers and the hop
  // length, and the move must be ready in the next cycle. The lane with the
  // least (first) or greatest (last) stagger among the masked lanes is
  // therefore found a cycle ahead for both the committed and the shadow
  // staggers, and the commit picks one. A commit needs 15 samples without a
  // write, so the shadow staggers are settled by then.
  generate
    for (k = 0; k < NUM_LANES; k = k + 1) begin : gen_winner
      wire [NUM_LANES-1:0] first_active_beaten;
      wire [NUM_LANES-1:0] last_active_beaten;
      wire [NUM_LANES-1:0] first_shadow_beaten;
      wire [NUM_LANES-1:0] last_shadow_beaten;
      for (j = 0; j < NUM_LANES; j = j + 1) begin : gen_rival
        // a tie goes to the lower lane
        if (j < k) begin : gen_lower
          assign first_active_beaten[j] = first_mask_q[j] & (stagger[j*6 +: 6] <= stagger[k*6 +: 6]);
          assign last_active_beaten[j] = last_mask_q[j] & (stagger[j*6 +: 6] >= stagger[k*6 +: 6]);
          assign first_shadow_beaten[j] = first_mask_q[j] & (stagger_shadow[j*6 +: 6] <= stagger_shadow[k*6 +: 6]);
          assign last_shadow_beaten[j] = last_mask_q[j] & (stagger_shadow[j*6 +: 6] >= stagger_shadow[k*6 +: 6]);
        end else if (j > k) begin : gen_upper
          assign first_active_beaten[j] = first_mask_q[j] & (stagger[j*6 +: 6] < stagger[k*6 +: 6]);
          assign last_active_beaten[j] = last_mask_q[j] & (stagger[j*6 +: 6] > stagger[k*6 +: 6]);
          assign first_shadow_beaten[j] = first_mask_q[j] & (stagger_shadow[j*6 +: 6] < stagger_shadow[k*6 +: 6]);
          assign last_shadow_beaten[j] = last_mask_q[j] & (stagger_shadow[j*6 +: 6] > stagger_shadow[k*6 +: 6]);
        end else begin : gen_self
          assign first_active_beaten[j] = ~first_mask_q[k];
          assign last_active_beaten[j] = ~last_mask_q[k];
          assign first_shadow_beaten[j] = ~first_mask_q[k];
          assign last_shadow_beaten[j] = ~last_mask_q[k];
        end
      end
      assign first_active[k] = ~|first_active_beaten;
      assign last_active[k] = ~|last_active_beaten;
      assign first_shadow[k] = ~|first_shadow_beaten;
      assign last_shadow[k] = ~|last_shadow_beaten;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      first_active_q <= {NUM_LANES{1'b0}};
      last_active_q <= {NUM_LANES{1'b0}};
      first_shadow_q <= {NUM_LANES{1'b0}};
      last_shadow_q <= {NUM_LANES{1'b0}};
    end else begin
      commit_q <= commit;
      first_active_q <= first_active;
      last_active_q <= last_active;
      first_shadow_q <= first_shadow;
      last_shadow_q <= last_shadow;
    end
  end

  assign first_winner = commit_q ? first_shadow_q : first_active_q;
  assign last_winner = commit_q ? last_shadow_q : last_active_q;

  generate
    for (k = 0; k < NUM_LANES; k = k + 1) begin : gen_gap
      assign stagger_negated[k] = 6'd0 - stagger_lane[k];
      assign gap_first_terms[k+1] = gap_first_terms[k] | ({6{first_winner[k]}} & stagger_lane[k]);
      assign gap_last_terms[k+1] = gap_last_terms[k] | ({6{last_winner[k]}} & stagger_lane[k]);
      assign rest_first_terms[k+1] = rest_first_terms[k] | ({6{first_winner[k]}} & stagger_negated[k]);
      assign rest_last_terms[k+1] = rest_last_terms[k] | ({6{last_winner[k]}} & stagger_negated[k]);
    end
  endgenerate

  assign gap_first_terms[0] = 6'd0;
  assign gap_last_terms[0] = 6'd0;
  assign rest_first_terms[0] = 6'd0;
  assign rest_last_terms[0] = 6'd0;
  assign gap_first = gap_first_terms[NUM_LANES];
  assign gap_last = gap_last_terms[NUM_LANES];
  assign rest_first = rest_first_terms[NUM_LANES];
  assign rest_last = rest_last_terms[NUM_LANES];

  // timer move of a decision that enters TRACK
  // With h = 64 slot + gap, the move 64 L - h_first and the lead
  // 64 (L - 1) - h_last borrow one slot when the gap is not zero. Both slot
  // differences are formed, and the gap only selects.
  assign late_whole = hop_len[7:0] - first_least_q;
  assign late_part = hop_len[7:0] + ~first_least_q;
  assign lead_whole = hop_len + {1'b1, ~last_most_q};
  assign lead_part = hop_len + {1'b1, ~last_most_q} + 9'h1ff;
  assign lead_slots = (gap_last != 6'd0) ? lead_part : lead_whole;
  assign late = (first_least_q != 8'd0) | (gap_first != 6'd0);
  assign late_pos = (gap_first != 6'd0) ? {late_part, rest_first} : {late_whole, 6'd0};
  assign lead = lead_slots[8] ? 14'd0 : {lead_slots[7:0], rest_last};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_first_q <= 14'd0;
      h_last_q <= 14'd0;
      late_q <= 1'b0;
      lead_q <= 14'd0;
      move_pos_q <= 14'd0;
    end else begin
      h_first_q <= {first_least_q, gap_first};
      h_last_q <= {last_most_q, gap_last};
      late_q <= late;
      lead_q <= lead;
      move_pos_q <= late ? late_pos : lead;
    end
  end

  // receiver state machine, one step per boundary after the commit
  // E is taken from the hop length of the first evaluation hop, which the
  // search runs in. A later commit must not end the evaluation before the
  // search is done.
  assign eval_target = eval_short_q ? 2'd2 : 2'd1;

  always @(*) begin
    state_next = state_q;
    dwell_count_next = dwell_count_q;
    eval_count_next = eval_count_q;
    clear_next = 1'b0;
    decide_next = 1'b0;
    if (cmd_stop) begin
      state_next = IDLE;
    end else if (cmd_acquire) begin
      state_next = CLEAR;
      clear_next = 1'b1;
    end else begin
      case (state_q)
        CLEAR: begin
          state_next = DWELL;
          dwell_count_next = 8'd0;
        end
        DWELL: begin
          dwell_count_next = dwell_count_q + 8'd1;
          if (dwell_count_q + 8'd1 >= dwell) begin
            state_next = EVAL;
            eval_count_next = 2'd0;
          end
        end
        EVAL: begin
          eval_count_next = eval_count_q + 2'd1;
          if (eval_count_q + 2'd1 >= eval_target) begin
            decide_next = 1'b1;
            if (any_result_q) begin
              state_next = TRACK;
            end else begin
              state_next = CLEAR;
              clear_next = 1'b1;
            end
          end
        end
        default: begin
          state_next = state_q;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_q <= 1'b0;
      state_q <= IDLE;
      dwell_count_q <= 8'd0;
      eval_count_q <= 2'd0;
      eval_short_q <= 1'b0;
      tracked_q <= 3'd0;
      decide_q <= 1'b0;
      decide_track_q <= 1'b0;
      search_start_q <= 1'b0;
    end else begin
      boundary_q <= boundary;
      decide_q <= boundary_q & decide_next;
      decide_track_q <= boundary_q & decide_next & any_result_q;
      search_start_q <= sample_valid & (sample_pos == 14'd80) & (state_q == EVAL) & (eval_count_q == 2'd0);
      if (boundary_q) begin
        state_q <= state_next;
        dwell_count_q <= dwell_count_next;
        eval_count_q <= eval_count_next;
        if (state_q != EVAL) begin
          eval_short_q <= hop_len == 9'd2;
        end
        if (decide_next & any_result_q) begin
          tracked_q <= best_lane_q;
        end
      end
    end
  end

  // clear start, one register per lane
  // Each copy loads only while boundary_q or its own output is high. The value
  // is that of a plain load, but synthesis can no longer merge the copies into
  // one register that drives all lanes.
  assign clear_load = boundary_q & clear_next;

  generate
    for (k = 0; k < NUM_LANES; k = k + 1) begin : gen_clear_start
      reg clear_start_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          clear_start_q <= 1'b0;
        end else if (boundary_q | clear_start_q) begin
          clear_start_q <= clear_load;
        end
      end

      assign clear_start[k] = clear_start_q;
    end
  endgenerate

  // lane controls
  generate
    for (k = 0; k < NUM_LANES; k = k + 1) begin : gen_lane_control
      localparam [2:0] LANE = k;
      assign lane_stagger[k*6 +: 6] = (state_q == TRACK && tracked_q == LANE) ? 6'd0 : stagger[k*6 +: 6];
      assign lane_flags[k*2] = state_q == DWELL;
      assign lane_flags[k*2+1] = state_q == TRACK && tracked_q == LANE;
    end
  endgenerate

  assign move_valid = decide_track_q;
  assign move_pos = move_pos_q;
  assign move_skip_wrap = late_q;

  // decision status
  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (decide_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (status_clk)
  );

  always @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_first_q <= 16'd0;
      acq_last_q <= 16'd0;
      acq_move_q <= 16'd0;
      peak_energy_q <= 24'd0;
      peak_dwell_q <= 8'd0;
      peak_lane_q <= 3'd0;
      peak_slot_q <= 8'd0;
    end else begin
      acq_first_q <= {any_result_q, 1'b0, any_result_q ? h_first_q : 14'd0};
      acq_last_q <= {2'b00, any_result_q ? h_last_q : 14'd0};
      if (decide_track_q) begin
        acq_move_q <= {~late_q, 1'b0, late_q ? h_first_q : lead_q};
      end
      peak_energy_q <= best_energy_q;
      peak_dwell_q <= best_dwell_q;
      peak_lane_q <= best_lane_q;
      peak_slot_q <= best_slot_q;
    end
  end

  clock_gate u_acquired_gate (
    .clk       (clk),
    .enable    (decide_track_q | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (acquired_clk)
  );

  always @(posedge acquired_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquired_q <= 16'd0;
    end else begin
      acquired_q <= acquired_q + 16'd1;
    end
  end

  assign state = state_q;
  assign tracking = state_q == TRACK;
  assign tracked_lane = tracked_q;
  assign search_start = search_start_q;
  assign track_start = decide_track_q;
  assign acquired = acquired_q;
  assign acq_first = acq_first_q;
  assign acq_last = acq_last_q;
  assign acq_move = acq_move_q;
  assign peak_lo = peak_energy_q[15:0];
  assign peak_hi = {peak_dwell_q, peak_energy_q[23:16]};
  assign peak_where = {5'd0, peak_lane_q, peak_slot_q};

`ifndef SYNTHESIS
  search_done_at_decision: assert property (
    @(posedge clk) disable iff (!rst_n)
    decide_q |-> &search_done
  );

  scan_done_at_decision: assert property (
    @(posedge clk) disable iff (!rst_n)
    (boundary_q & decide_next) |-> (all_done & !fetch & !candidate_valid_q)
  );
`endif

endmodule
