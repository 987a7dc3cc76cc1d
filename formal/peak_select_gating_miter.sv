module peak_select_gating_miter (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_mode,
  input wire         sample_valid,
  input wire [13:0]  sample_pos,
  input wire         boundary,
  input wire [8:0]   hop_len,
  input wire [7:0]   dwell,
  input wire [35:0]  stagger,
  input wire [35:0]  stagger_shadow,
  input wire         commit,
  input wire         cmd_acquire,
  input wire         cmd_stop,
  input wire [5:0]   search_done,
  input wire [5:0]   first_valid,
  input wire [47:0]  first_slot,
  input wire [47:0]  last_slot,
  input wire [143:0] peak_energy,
  input wire [47:0]  peak_dwell,
  input wire [47:0]  peak_slot
);

  wire [190:0] gold_out;
  wire [190:0] gate_out;
  reg started = 1'b0;

  peak_select_release #(.NUM_LANES (6)) gold (
    .clk (clk),
    .rst_n (rst_n),
    .scan_mode (scan_mode),
    .sample_valid (sample_valid),
    .sample_pos (sample_pos),
    .boundary (boundary),
    .hop_len (hop_len),
    .dwell (dwell),
    .stagger (stagger),
    .stagger_shadow (stagger_shadow),
    .commit (commit),
    .cmd_acquire (cmd_acquire),
    .cmd_stop (cmd_stop),
    .search_done (search_done),
    .first_valid (first_valid),
    .first_slot (first_slot),
    .last_slot (last_slot),
    .peak_energy (peak_energy),
    .peak_dwell (peak_dwell),
    .peak_slot (peak_slot),
    .state (gold_out[2:0]),
    .tracking (gold_out[3:3]),
    .tracked_lane (gold_out[6:4]),
    .lane_stagger (gold_out[42:7]),
    .lane_flags (gold_out[54:43]),
    .clear_start (gold_out[60:55]),
    .search_start (gold_out[61:61]),
    .track_start (gold_out[62:62]),
    .move_valid (gold_out[63:63]),
    .move_pos (gold_out[77:64]),
    .move_skip_wrap (gold_out[78:78]),
    .acquired (gold_out[94:79]),
    .acq_first (gold_out[110:95]),
    .acq_last (gold_out[126:111]),
    .acq_move (gold_out[142:127]),
    .peak_lo (gold_out[158:143]),
    .peak_hi (gold_out[174:159]),
    .peak_where (gold_out[190:175])
  );

  peak_select #(.NUM_LANES (6)) gate (
    .clk (clk),
    .rst_n (rst_n),
    .scan_mode (scan_mode),
    .sample_valid (sample_valid),
    .sample_pos (sample_pos),
    .boundary (boundary),
    .hop_len (hop_len),
    .dwell (dwell),
    .stagger (stagger),
    .stagger_shadow (stagger_shadow),
    .commit (commit),
    .cmd_acquire (cmd_acquire),
    .cmd_stop (cmd_stop),
    .search_done (search_done),
    .first_valid (first_valid),
    .first_slot (first_slot),
    .last_slot (last_slot),
    .peak_energy (peak_energy),
    .peak_dwell (peak_dwell),
    .peak_slot (peak_slot),
    .state (gate_out[2:0]),
    .tracking (gate_out[3:3]),
    .tracked_lane (gate_out[6:4]),
    .lane_stagger (gate_out[42:7]),
    .lane_flags (gate_out[54:43]),
    .clear_start (gate_out[60:55]),
    .search_start (gate_out[61:61]),
    .track_start (gate_out[62:62]),
    .move_valid (gate_out[63:63]),
    .move_pos (gate_out[77:64]),
    .move_skip_wrap (gate_out[78:78]),
    .acquired (gate_out[94:79]),
    .acq_first (gate_out[110:95]),
    .acq_last (gate_out[126:111]),
    .acq_move (gate_out[142:127]),
    .peak_lo (gate_out[158:143]),
    .peak_hi (gate_out[174:159]),
    .peak_where (gate_out[190:175])
  );

  // both copies leave the same reset
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (gold_out == gate_out);
  end

endmodule
