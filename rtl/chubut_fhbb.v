module chubut_fhbb #(
  parameter NUM_LANES = 6
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        adc_valid,
  input  wire [9:0]  adc_i,
  input  wire [9:0]  adc_q,
  output wire [5:0]  hop_channel,
  output wire        hop_strobe,
  output wire [7:0]  m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [15:0] reg_wdata,
  output wire        reg_ack,
  output wire [15:0] reg_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]  scan_out
);

  /* verilator lint_off SYNCASYNCNET */
  wire                    core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  wire                    cfg_rst_sync_n;

  wire                    sample_valid;
  wire [9:0]              sample_i;
  wire [9:0]              sample_q;
  wire [31:0]             samples;
  wire [15:0]             drops;

  wire [13:0]             sample_pos;
  wire                    boundary;
  wire [13:0]             lane_pos;
  wire [5:0]              channel;
  wire [15:0]             hops;

  wire                    nco_valid;
  wire [11:0]             cos_value;
  wire [11:0]             sin_value;
  wire                    mix_valid;
  wire [11:0]             mix_i;
  wire [11:0]             mix_q;

  reg                     east_valid_q;
  reg  [11:0]             east_i_q;
  reg  [11:0]             east_q_q;
  reg  [13:0]             east_pos_q;
  wire                    east_clk;

  wire                    elg_enable;
  wire [8:0]              hop_len;
  wire [7:0]              dwell;
  wire [3:0]              eshift;
  wire [23:0]             threshold;
  wire [31:0]             base;
  wire [31:0]             spacing;
  wire [30:0]             seed;
  wire [15:0]             deviation;
  wire [15:0]             elg_thresh;
  wire [NUM_LANES*16-1:0] offset;
  wire [NUM_LANES*6-1:0]  stagger;
  wire [NUM_LANES*6-1:0]  stagger_shadow;
  wire                    commit;
  wire                    cmd_acquire;
  wire                    cmd_stop;
  wire                    seed_load;

  wire [2:0]              state;
  wire                    tracking;
  wire [2:0]              tracked_lane;
  wire [NUM_LANES*6-1:0]  lane_stagger;
  wire [NUM_LANES*2-1:0]  lane_flags;
  wire [NUM_LANES-1:0]    clear_start;
  wire                    search_start;
  wire                    track_start;
  wire                    move_valid;
  wire [13:0]             move_pos;
  wire                    move_skip_wrap;
  wire [15:0]             acquired;
  wire [15:0]             acq_first;
  wire [15:0]             acq_last;
  wire [15:0]             acq_move;
  wire [15:0]             peak_lo;
  wire [15:0]             peak_hi;
  wire [15:0]             peak_where;

  wire                    corr_advance;
  wire                    corr_delay;
  wire [15:0]             advances;
  wire [15:0]             delays;

  wire [NUM_LANES-1:0]    lane_sym_valid;
  wire [NUM_LANES-1:0]    lane_sym_bit;
  wire [20:0]             lane_sym_energy [0:NUM_LANES-1];
  wire [7:0]              lane_sym_slot [0:NUM_LANES-1];
  wire [1:0]              lane_sym_flags [0:NUM_LANES-1];
  wire [NUM_LANES-1:0]    lane_clear_busy;
  wire [NUM_LANES-1:0]    lane_hit;
  wire [NUM_LANES-1:0]    lane_saturated;
  wire                    saturated;
  wire [NUM_LANES-1:0]    lane_search_done;
  wire [NUM_LANES-1:0]    lane_first_valid;
  wire [NUM_LANES*8-1:0]  lane_first_slot;
  wire [NUM_LANES*8-1:0]  lane_last_slot;
  wire [NUM_LANES*24-1:0] lane_peak_energy;
  wire [NUM_LANES*8-1:0]  lane_peak_dwell;
  wire [NUM_LANES*8-1:0]  lane_peak_slot;

  reg                     sym_valid_q;
  reg                     sym_bit_q;
  reg  [20:0]             sym_energy_q;
  reg  [7:0]              sym_slot_q;
  reg                     sym_tracked_q;
  wire                    sym_clk;

  reg  [3:0]              result_hold_q;
  reg                     result_tracking_q;
  reg                     result_elg_enable_q;
  reg  [8:0]              result_hop_len_q;

  wire                    wr_valid;
  wire [7:0]              wr_data;
  wire                    wr_last;
  wire [15:0]             packets;
  wire [15:0]             pkt_dropped;
  wire [15:0]             pkt_truncated;
  wire [15:0]             syncs;
  wire [4:0]              fifo_level;
  wire [4:0]              fifo_free;

  wire                    req;
  wire                    req_we;
  wire [7:0]              req_addr;
  wire [15:0]             req_wdata;
  wire                    core_ack;
  wire [15:0]             core_rdata;
  wire                    core_ready;

  // resets
  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // sample input and hop timing
  adc_capture u_adc_capture (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .adc_valid    (adc_valid),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .samples      (samples),
    .drops        (drops)
  );

  hop_sequencer u_hop_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .sample_valid   (sample_valid),
    .hop_len        (hop_len),
    .seed           (seed),
    .load_seed      (seed_load),
    .move_valid     (move_valid),
    .move_pos       (move_pos),
    .move_skip_wrap (move_skip_wrap),
    .corr_advance   (corr_advance),
    .corr_delay     (corr_delay),
    .sample_pos     (sample_pos),
    .boundary       (boundary),
    .lane_pos       (lane_pos),
    .channel        (channel),
    .hop_channel    (hop_channel),
    .hop_strobe     (hop_strobe),
    .hops           (hops)
  );

  // dehop
  dehop_nco u_dehop_nco (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .sample_valid (sample_valid),
    .channel      (channel),
    .base         (base),
    .spacing      (spacing),
    .corr_advance (corr_advance),
    .corr_delay   (corr_delay),
    .nco_valid    (nco_valid),
    .cos_value    (cos_value),
    .sin_value    (sin_value)
  );

  dehop_mixer u_dehop_mixer (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_mode (scan_mode),
    .nco_valid (nco_valid),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .mix_valid (mix_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q)
  );

  // spine register for the east column
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      east_valid_q <= 1'b0;
    end else begin
      east_valid_q <= mix_valid;
    end
  end

  // Clock gates also open while core_rst_sync_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_east_gate (
    .clk       (core_clk),
    .enable    (mix_valid | ~core_rst_sync_n),
    .scan_mode (scan_mode),
    .gclk      (east_clk)
  );

  always @(posedge east_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      east_i_q <= 12'd0;
      east_q_q <= 12'd0;
      east_pos_q <= 14'd0;
    end else begin
      east_i_q <= mix_i;
      east_q_q <= mix_q;
      east_pos_q <= lane_pos;
    end
  end

  // correlator lanes
  genvar k;

  generate
    for (k = 0; k < NUM_LANES; k = k + 1) begin : gen_lane
      // east column: lanes 2, 3 and 5 of six, or 2, 3, 6 and 7 of eight
      localparam EAST = (k == 2) || (k == 3) || ((NUM_LANES == 6) ? (k == 5) : (k >= 6));

      wire [8:0]  search_len;
      wire        dump_valid;
      wire [19:0] dump_energy;
      wire [7:0]  dump_slot;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [1:0]  dump_flags;
      /* verilator lint_on UNUSEDSIGNAL */

      // the last window of a staggered lane runs into the next hop and is left out of the search
      assign search_len = (stagger[k*6 +: 6] == 6'd0) ? hop_len : hop_len - 9'd1;

      corr_lane u_corr_lane (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_mode    (scan_mode),
        .sample_valid (EAST ? east_valid_q : mix_valid),
        .sample_i     (EAST ? east_i_q : mix_i),
        .sample_q     (EAST ? east_q_q : mix_q),
        .sample_pos   (EAST ? east_pos_q : lane_pos),
        .stagger      (lane_stagger[k*6 +: 6]),
        .start_flags  (lane_flags[k*2 +: 2]),
        .cancel       (clear_start[k]),
        .offset       (offset[k*16 +: 16]),
        .deviation    (deviation),
        .eshift       (eshift),
        .dump_valid   (dump_valid),
        .dump_energy  (dump_energy),
        .dump_slot    (dump_slot),
        .dump_flags   (dump_flags),
        .sym_valid    (lane_sym_valid[k]),
        .sym_bit      (lane_sym_bit[k]),
        .sym_energy   (lane_sym_energy[k]),
        .sym_slot     (lane_sym_slot[k]),
        .sym_flags    (lane_sym_flags[k])
      );

      accum_threshold u_accum (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .upd_valid    (dump_valid & dump_flags[0]),
        .upd_energy   (dump_energy),
        .upd_slot     (dump_slot),
        .clear_start  (clear_start[k]),
        .search_start (search_start),
        .threshold    (threshold),
        .hop_len      (search_len),
        .clear_busy   (lane_clear_busy[k]),
        .hit          (lane_hit[k]),
        .saturated    (lane_saturated[k]),
        .search_done  (lane_search_done[k]),
        .first_valid  (lane_first_valid[k]),
        .first_slot   (lane_first_slot[k*8 +: 8]),
        .last_slot    (lane_last_slot[k*8 +: 8]),
        .peak_energy  (lane_peak_energy[k*24 +: 24]),
        .peak_dwell   (lane_peak_dwell[k*8 +: 8]),
        .peak_slot    (lane_peak_slot[k*8 +: 8])
      );
    end
  endgenerate

  assign saturated = |lane_saturated;

  // receiver control and timing loop
  peak_select #(
    .NUM_LANES (NUM_LANES)
  ) u_peak_select (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .sample_valid   (sample_valid),
    .sample_pos     (sample_pos),
    .boundary       (boundary),
    .hop_len        (hop_len),
    .dwell          (dwell),
    .stagger        (stagger),
    .stagger_shadow (stagger_shadow),
    .commit         (commit),
    .cmd_acquire    (cmd_acquire),
    .cmd_stop       (cmd_stop),
    .search_done    (lane_search_done),
    .first_valid    (lane_first_valid),
    .first_slot     (lane_first_slot),
    .last_slot      (lane_last_slot),
    .peak_energy    (lane_peak_energy),
    .peak_dwell     (lane_peak_dwell),
    .peak_slot      (lane_peak_slot),
    .state          (state),
    .tracking       (tracking),
    .tracked_lane   (tracked_lane),
    .lane_stagger   (lane_stagger),
    .lane_flags     (lane_flags),
    .clear_start    (clear_start),
    .search_start   (search_start),
    .track_start    (track_start),
    .move_valid     (move_valid),
    .move_pos       (move_pos),
    .move_skip_wrap (move_skip_wrap),
    .acquired       (acquired),
    .acq_first      (acq_first),
    .acq_last       (acq_last),
    .acq_move       (acq_move),
    .peak_lo        (peak_lo),
    .peak_hi        (peak_hi),
    .peak_where     (peak_where)
  );

  // symbols of the tracked lane
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= lane_sym_valid[tracked_lane];
    end
  end

  clock_gate u_sym_gate (
    .clk       (core_clk),
    .enable    (lane_sym_valid[tracked_lane] | ~core_rst_sync_n),
    .scan_mode (scan_mode),
    .gclk      (sym_clk)
  );

  always @(posedge sym_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sym_bit_q <= 1'b0;
      sym_energy_q <= 21'd0;
      sym_slot_q <= 8'd0;
      sym_tracked_q <= 1'b0;
    end else begin
      sym_bit_q <= lane_sym_bit[tracked_lane];
      sym_energy_q <= lane_sym_energy[tracked_lane];
      sym_slot_q <= lane_sym_slot[tracked_lane];
      sym_tracked_q <= lane_sym_flags[tracked_lane][1];
    end
  end

  // state and settings by which a window result is judged
  // The tracked lane's last window of a hop ends before the boundary sample,
  // but its result arrives up to 14 cycles after that sample, after the
  // commit. So the values of the ending hop are held for 15 cycles after
  // every boundary sample. A window that ends at or after the boundary sample
  // arrives 17 cycles after it at the earliest.
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      result_hold_q <= 4'd0;
    end else if (boundary) begin
      result_hold_q <= 4'd14;
    end else if (result_hold_q != 4'd0) begin
      result_hold_q <= result_hold_q - 4'd1;
    end
  end

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      result_tracking_q <= 1'b0;
      result_elg_enable_q <= 1'b0;
      result_hop_len_q <= 9'd16;
    end else if (result_hold_q == 4'd0) begin
      result_tracking_q <= tracking;
      result_elg_enable_q <= elg_enable;
      result_hop_len_q <= hop_len;
    end
  end

  early_late_gate u_early_late_gate (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_mode         (scan_mode),
    .sample_valid      (sample_valid),
    .sample_pos        (sample_pos),
    .tracking          (tracking),
    .track_start       (track_start),
    .elg_enable        (elg_enable),
    .elg_thresh        (elg_thresh),
    .result_tracking   (result_tracking_q),
    .result_elg_enable (result_elg_enable_q),
    .result_hop_len    (result_hop_len_q),
    .sym_valid         (sym_valid_q),
    .sym_energy        (sym_energy_q),
    .sym_slot          (sym_slot_q),
    .sym_tracked       (sym_tracked_q),
    .corr_advance      (corr_advance),
    .corr_delay        (corr_delay),
    .advances          (advances),
    .delays            (delays)
  );

  // packet output
  slicer_framer u_slicer_framer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .track         (result_tracking_q),
    .bit_valid     (sym_valid_q & sym_tracked_q),
    .bit_value     (sym_bit_q),
    .fifo_free     (fifo_free),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .packets       (packets),
    .pkt_dropped   (pkt_dropped),
    .pkt_truncated (pkt_truncated),
    .syncs         (syncs)
  );

  axis_out u_axis_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_mode     (scan_mode),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .fifo_level    (fifo_level),
    .fifo_free     (fifo_free)
  );

  // register port
  reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_ready (core_ready),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req        (req),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata)
  );

  reg_file #(
    .NUM_LANES (NUM_LANES)
  ) u_reg_file (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_mode     (scan_mode),
    .req           (req),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_ready    (core_ready),
    .sample_valid  (sample_valid),
    .boundary      (boundary),
    .elg_enable    (elg_enable),
    .hop_len       (hop_len),
    .dwell         (dwell),
    .eshift        (eshift),
    .threshold     (threshold),
    .base          (base),
    .spacing       (spacing),
    .seed          (seed),
    .seed_load     (seed_load),
    .deviation     (deviation),
    .elg_thresh    (elg_thresh),
    .offset        (offset),
    .stagger       (stagger),
    .stagger_shadow (stagger_shadow),
    .commit        (commit),
    .cmd_acquire   (cmd_acquire),
    .cmd_stop      (cmd_stop),
    .state         (state),
    .clear_busy    (|lane_clear_busy),
    .tracked_lane  (tracked_lane),
    .hit           (lane_hit),
    .saturated     (saturated),
    .samples       (samples),
    .drops         (drops),
    .hops          (hops),
    .acquired      (acquired),
    .acq_first     (acq_first),
    .acq_last      (acq_last),
    .acq_move      (acq_move),
    .peak_lo       (peak_lo),
    .peak_hi       (peak_hi),
    .peak_where    (peak_where),
    .advances      (advances),
    .delays        (delays),
    .packets       (packets),
    .pkt_dropped   (pkt_dropped),
    .pkt_truncated (pkt_truncated),
    .syncs         (syncs),
    .fifo_level    (fifo_level)
  );

  // scan chains are stitched by the flow
  assign scan_out = 9'd0;

`ifndef SYNTHESIS
  // the phase register takes a correction two cycles after the gate's decision
  correction_reaches_nco: assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    (u_early_late_gate.advance_q | u_early_late_gate.delay_q) |=>
      ((u_dehop_nco.corr_advance | u_dehop_nco.corr_delay) & u_dehop_nco.step_d3_q)
  );

  // no window result arrives as the judged values change
  result_clear_of_switch: assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    (($past(result_hold_q) == 4'd1) | ($past(result_hold_q, 2) == 4'd1)) |-> !sym_valid_q
  );

  advance_seen: cover property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    u_early_late_gate.advance_q
  );

  delay_seen: cover property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    u_early_late_gate.delay_q
  );
`endif

endmodule
