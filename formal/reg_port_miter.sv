module reg_port_miter (
  input wire        core_clk,
  input wire        core_rst_n,
  input wire        cfg_clk,
  input wire        cfg_rst_n,
  input wire        reg_req,
  input wire        reg_we,
  input wire [7:0]  reg_addr,
  input wire [15:0] reg_wdata,
  input wire [15:0] core_rdata
);

  wire        core_rst_sync_n;
  wire        cfg_rst_sync_n;
  wire        core_ack;
  wire        core_ready;
  wire [42:0] gold_out;
  wire [42:0] mutant_out;

  reg         core_clk_past = 1'b0;
  reg         cfg_clk_past = 1'b0;
  reg         core_rst_n_past = 1'b0;
  reg  [2:0]  period_edges = 3'd0;
  reg  [3:0]  core_reset_edges = 4'd0;
  wire        core_rise;
  wire        cfg_rise;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (cfg_rst_sync_n)
  );

  reg_port gold (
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
    .reg_ack    (gold_out[0]),
    .reg_rdata  (gold_out[16:1]),
    .req        (gold_out[17]),
    .req_we     (gold_out[18]),
    .req_addr   (gold_out[26:19]),
    .req_wdata  (gold_out[42:27])
  );

  reg_port_mutant mutant (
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
    .reg_ack    (mutant_out[0]),
    .reg_rdata  (mutant_out[16:1]),
    .req        (mutant_out[17]),
    .req_we     (mutant_out[18]),
    .req_addr   (mutant_out[26:19]),
    .req_wdata  (mutant_out[42:27])
  );

  // The core side is driven by the original cfg side. Up to the first
  // difference at the outputs both copies would drive it the same way.
  reg_file #(
    .NUM_LANES (6)
  ) u_reg_file (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (1'b0),
    .req            (gold_out[17]),
    .req_we         (gold_out[18]),
    .req_addr       (gold_out[26:19]),
    .req_wdata      (gold_out[42:27]),
    .core_ack       (core_ack),
    .core_rdata     (),
    .core_ready     (core_ready),
    .sample_valid   (1'b0),
    .boundary       (1'b0),
    .elg_enable     (),
    .hop_len        (),
    .dwell          (),
    .eshift         (),
    .threshold      (),
    .base           (),
    .spacing        (),
    .seed           (),
    .seed_load      (),
    .deviation      (),
    .elg_thresh     (),
    .offset         (),
    .stagger        (),
    .stagger_shadow (),
    .commit         (),
    .cmd_acquire    (),
    .cmd_stop       (),
    .state          (3'd0),
    .clear_busy     (1'b0),
    .tracked_lane   (3'd0),
    .hit            (6'd0),
    .samples        (32'd0),
    .drops          (16'd0),
    .hops           (16'd0),
    .acquired       (16'd0),
    .acq_first      (16'd0),
    .acq_last       (16'd0),
    .acq_move       (16'd0),
    .peak_lo        (16'd0),
    .peak_hi        (16'd0),
    .peak_where     (16'd0),
    .advances       (16'd0),
    .delays         (16'd0),
    .packets        (16'd0),
    .pkt_dropped    (16'd0),
    .pkt_truncated  (16'd0),
    .syncs          (16'd0),
    .fifo_level     (5'd0)
  );

  // clock and reset timing
  assign core_rise = core_clk & ~core_clk_past;
  assign cfg_rise = cfg_clk & ~cfg_clk_past;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    cfg_clk_past <= cfg_clk;
    core_rst_n_past <= core_rst_n;

    if (cfg_rise) begin
      period_edges <= {2'd0, core_rise};
    end else if (core_rise) begin
      period_edges <= period_edges + 3'd1;
    end

    if (core_rst_n) begin
      core_reset_edges <= 4'd0;
    end else if (core_rise && core_reset_edges != 4'd14) begin
      core_reset_edges <= core_reset_edges + 4'd1;
    end
  end

  // A cfg_clk period of 25 ns holds three or four core_clk rising edges of
  // 6.944 ns, and a core reset of at least 100 ns holds 14.
  initial assume (!core_rst_n && !cfg_rst_n);

  always @(*) begin
    if (cfg_rise) begin
      assume (period_edges >= 3'd3);
    end else if (core_rise) begin
      assume (period_edges <= 3'd3);
    end
    if (core_rst_n && !core_rst_n_past) begin
      assume (core_reset_edges == 4'd14);
    end
    assert (gold_out == mutant_out);
  end

endmodule
