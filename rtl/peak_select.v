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
  output wire                    clear_start,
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

  // the trees below are written for eight lanes and pad the unused ones
  localparam TREE_LANES = 8;

  function [8:0] lower_key;
    input [8:0] left;
    input [8:0] right;
    begin
      lower_key = (right < left) ? right : left;
    end
  endfunction

  function [8:0] upper_key;
    input [8:0] left;
    input [8:0] right;
    begin
      upper_key = (right > left) ? right : left;
    end
  endfunction

  function [6:0] lower_gap;
    input [6:0] left;
    input [6:0] right;
    begin
      lower_gap = (right < left) ? right : left;
    end
  endfunction

  function [6:0] upper_gap;
    input [6:0] left;
    input [6:0] right;
    begin
      upper_gap = (right > left) ? right : left;
    end
  endfunction

  // a tie keeps the left operand, which is the lower lane
  function [26:0] stronger;
    input [26:0] left;
    input [26:0] right;
    begin
      stronger = (right[26:3] > left[26:3]) ? right : left;
    end
  endfunction

  reg                 boundary_q;
  reg  [2:0]          state_q;
  reg  [7:0]          dwell_count_q;
  reg  [1:0]          eval_count_q;
  reg  [2:0]          tracked_q;
  reg                 clear_start_q;
  reg                 search_start_q;
  reg                 decide_q;
  reg                 decide_track_q;
  reg  [8:0]          first_least_q;
  reg  [7:0]          last_most_q;
  reg  [26:0]         peak_pair_q [0:3];
  reg  [26:0]         peak_best_q;
  reg  [TREE_LANES-1:0] first_mask_q;
  reg  [TREE_LANES-1:0] last_mask_q;
  reg  [13:0]         h_first_q;
  reg  [13:0]         h_last_q;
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

  wire [8:0]          first_key [0:TREE_LANES-1];
  wire [8:0]          last_key [0:TREE_LANES-1];
  wire [26:0]         peak_key [0:TREE_LANES-1];
  wire [5:0]          stagger_lane [0:TREE_LANES-1];
  wire [7:0]          first_lane [0:TREE_LANES-1];
  wire [7:0]          last_lane [0:TREE_LANES-1];
  wire [7:0]          dwell_lane [0:TREE_LANES-1];
  wire [7:0]          slot_lane [0:TREE_LANES-1];
  wire [6:0]          gap_first_key [0:TREE_LANES-1];
  wire [6:0]          gap_last_key [0:TREE_LANES-1];
  wire [8:0]          first_pair [0:3];
  wire [8:0]          last_pair [0:3];
  wire [26:0]         peak_pair [0:3];
  wire [6:0]          gap_first_pair [0:3];
  wire [6:0]          gap_last_pair [0:3];
  wire [8:0]          first_least;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [8:0]          last_most;
  wire [26:0]         peak_best;
  wire [6:0]          gap_first;
  wire [6:0]          gap_last;
  /* verilator lint_on UNUSEDSIGNAL */
  wire                any_result;
  wire [1:0]          eval_target;
  wire [14:0]         hop_span;
  wire [14:0]         body_span;
  wire                late;
  wire [13:0]         lead;
  wire [13:0]         move_amount;
  wire                status_clk;
  wire                acquired_clk;

  genvar k;

  // lane results, padded to eight
  generate
    for (k = 0; k < TREE_LANES; k = k + 1) begin : gen_key
      localparam [2:0] LANE = k;
      if (k < NUM_LANES) begin : gen_used
        assign first_lane[k] = first_slot[k*8 +: 8];
        assign last_lane[k] = last_slot[k*8 +: 8];
        assign dwell_lane[k] = peak_dwell[k*8 +: 8];
        assign slot_lane[k] = peak_slot[k*8 +: 8];
        assign stagger_lane[k] = stagger[k*6 +: 6];
        assign first_key[k] = {~first_valid[k], first_slot[k*8 +: 8]};
        assign last_key[k] = {first_valid[k], last_slot[k*8 +: 8]};
        assign peak_key[k] = {peak_energy[k*24 +: 24], LANE};
      end else begin : gen_unused
        assign first_lane[k] = 8'd0;
        assign last_lane[k] = 8'd0;
        assign dwell_lane[k] = 8'd0;
        assign slot_lane[k] = 8'd0;
        assign stagger_lane[k] = 6'd0;
        assign first_key[k] = 9'h1ff;
        assign last_key[k] = 9'h000;
        assign peak_key[k] = {24'd0, LANE};
      end
      assign gap_first_key[k] = {~first_mask_q[k], stagger_lane[k]};
      assign gap_last_key[k] = {last_mask_q[k], stagger_lane[k]};
    end
  endgenerate

  // search results over the lanes
  // The results hold for hundreds of cycles before a decision, so they are
  // reduced through registers here and only the staggers, which a commit at
  // the deciding boundary can change, are reduced in that boundary's cycle.
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_pair
      assign first_pair[k] = lower_key(first_key[2*k], first_key[2*k+1]);
      assign last_pair[k] = upper_key(last_key[2*k], last_key[2*k+1]);
      assign peak_pair[k] = stronger(peak_key[2*k], peak_key[2*k+1]);
      assign gap_first_pair[k] = lower_gap(gap_first_key[2*k], gap_first_key[2*k+1]);
      assign gap_last_pair[k] = upper_gap(gap_last_key[2*k], gap_last_key[2*k+1]);
    end
  endgenerate

  assign first_least = lower_key(lower_key(first_pair[0], first_pair[1]), lower_key(first_pair[2], first_pair[3]));
  assign last_most = upper_key(upper_key(last_pair[0], last_pair[1]), upper_key(last_pair[2], last_pair[3]));
  assign peak_best = stronger(stronger(peak_pair_q[0], peak_pair_q[1]), stronger(peak_pair_q[2], peak_pair_q[3]));
  assign gap_first = lower_gap(lower_gap(gap_first_pair[0], gap_first_pair[1]), lower_gap(gap_first_pair[2], gap_first_pair[3]));
  assign gap_last = upper_gap(upper_gap(gap_last_pair[0], gap_last_pair[1]), upper_gap(gap_last_pair[2], gap_last_pair[3]));

  integer n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_least_q <= 9'h1ff;
      last_most_q <= 8'h00;
      for (n = 0; n < 4; n = n + 1) begin
        peak_pair_q[n] <= 27'd0;
      end
      peak_best_q <= 27'd0;
      first_mask_q <= {TREE_LANES{1'b0}};
      last_mask_q <= {TREE_LANES{1'b0}};
      h_first_q <= 14'd0;
      h_last_q <= 14'd0;
    end else begin
      first_least_q <= first_least;
      last_most_q <= last_most[7:0];
      for (n = 0; n < 4; n = n + 1) begin
        peak_pair_q[n] <= peak_pair[n];
      end
      peak_best_q <= peak_best;
      for (n = 0; n < TREE_LANES; n = n + 1) begin
        first_mask_q[n] <= ~first_key[n][8] & (first_lane[n] == first_least_q[7:0]);
        last_mask_q[n] <= last_key[n][8] & (last_lane[n] == last_most_q);
      end
      h_first_q <= {first_least_q[7:0], gap_first[5:0]};
      h_last_q <= {last_most_q, gap_last[5:0]};
    end
  end

  assign any_result = ~first_least_q[8];

  // receiver state machine, one step per boundary after the commit
  assign eval_target = (hop_len == 9'd2) ? 2'd2 : 2'd1;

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
            if (any_result) begin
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
      tracked_q <= 3'd0;
      clear_start_q <= 1'b0;
      decide_q <= 1'b0;
      decide_track_q <= 1'b0;
      search_start_q <= 1'b0;
    end else begin
      boundary_q <= boundary;
      clear_start_q <= boundary_q & clear_next;
      decide_q <= boundary_q & decide_next;
      decide_track_q <= boundary_q & decide_next & any_result;
      search_start_q <= sample_valid & (sample_pos == 14'd80) & (state_q == EVAL) & (eval_count_q == 2'd0);
      if (boundary_q) begin
        state_q <= state_next;
        dwell_count_q <= dwell_count_next;
        eval_count_q <= eval_count_next;
        if (decide_next & any_result) begin
          tracked_q <= peak_best_q[2:0];
        end
      end
    end
  end

  // lane controls
  generate
    for (k = 0; k < NUM_LANES; k = k + 1) begin : gen_lane_control
      localparam [2:0] LANE = k;
      assign lane_stagger[k*6 +: 6] = (state_q == TRACK && tracked_q == LANE) ? 6'd0 : stagger[k*6 +: 6];
      assign lane_flags[k*2] = state_q == DWELL;
      assign lane_flags[k*2+1] = state_q == TRACK && tracked_q == LANE;
    end
  endgenerate

  // timer move of a decision that enters TRACK
  assign hop_span = {hop_len, 6'd0};
  assign body_span = hop_span - 15'd64;
  assign late = h_first_q != 14'd0;
  assign lead = ({1'b0, h_last_q} < body_span) ? body_span[13:0] - h_last_q : 14'd0;
  assign move_amount = late ? h_first_q : lead;

  assign move_valid = decide_track_q;
  assign move_pos = late ? hop_span[13:0] - h_first_q : lead;
  assign move_skip_wrap = late;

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
      acq_first_q <= {any_result, 1'b0, any_result ? h_first_q : 14'd0};
      acq_last_q <= {2'b00, any_result ? h_last_q : 14'd0};
      if (decide_track_q) begin
        acq_move_q <= {~late, 1'b0, move_amount};
      end
      peak_energy_q <= peak_best_q[26:3];
      peak_dwell_q <= dwell_lane[peak_best_q[2:0]];
      peak_lane_q <= peak_best_q[2:0];
      peak_slot_q <= slot_lane[peak_best_q[2:0]];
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
  assign clear_start = clear_start_q;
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
`endif

endmodule
