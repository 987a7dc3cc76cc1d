module reg_file #(
  parameter NUM_LANES = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_mode,
  input  wire                   req,
  input  wire                   req_we,
  input  wire [7:0]             req_addr,
  input  wire [15:0]            req_wdata,
  output wire                   core_ack,
  output wire [15:0]            core_rdata,
  output wire                   core_ready,
  input  wire                   sample_valid,
  input  wire                   boundary,
  output wire                   elg_enable,
  output wire [8:0]             hop_len,
  output wire [7:0]             dwell,
  output wire [3:0]             eshift,
  output wire [23:0]            threshold,
  output wire [31:0]            base,
  output wire [31:0]            spacing,
  output wire [30:0]            seed,
  output wire                   seed_load,
  output wire [15:0]            deviation,
  output wire [15:0]            elg_thresh,
  output wire [NUM_LANES*16-1:0] offset,
  output wire [NUM_LANES*6-1:0] stagger,
  output wire [NUM_LANES*6-1:0] stagger_shadow,
  output wire                   commit,
  output wire                   cmd_acquire,
  output wire                   cmd_stop,
  input  wire [2:0]             state,
  input  wire                   clear_busy,
  input  wire [2:0]             tracked_lane,
  input  wire [NUM_LANES-1:0]   hit,
  input  wire                   saturated,
  input  wire [31:0]            samples,
  input  wire [15:0]            drops,
  input  wire [15:0]            hops,
  input  wire [15:0]            acquired,
  input  wire [15:0]            acq_first,
  input  wire [15:0]            acq_last,
  input  wire [15:0]            acq_move,
  input  wire [15:0]            peak_lo,
  input  wire [15:0]            peak_hi,
  input  wire [15:0]            peak_where,
  input  wire [15:0]            advances,
  input  wire [15:0]            delays,
  input  wire [15:0]            packets,
  input  wire [15:0]            pkt_dropped,
  input  wire [15:0]            pkt_truncated,
  input  wire [15:0]            syncs,
  input  wire [4:0]             fifo_level
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_CTRL = 8'h01;
  localparam [7:0] ADDR_CMD = 8'h02;
  localparam [7:0] ADDR_HOP_LEN = 8'h03;
  localparam [7:0] ADDR_DWELL = 8'h04;
  localparam [7:0] ADDR_ESHIFT = 8'h05;
  localparam [7:0] ADDR_THRESH_LO = 8'h06;
  localparam [7:0] ADDR_THRESH_HI = 8'h07;
  localparam [7:0] ADDR_BASE_LO = 8'h08;
  localparam [7:0] ADDR_BASE_HI = 8'h09;
  localparam [7:0] ADDR_SPACING_LO = 8'h0a;
  localparam [7:0] ADDR_SPACING_HI = 8'h0b;
  localparam [7:0] ADDR_SEED_LO = 8'h0c;
  localparam [7:0] ADDR_SEED_HI = 8'h0d;
  localparam [7:0] ADDR_DEVIATION = 8'h0e;
  localparam [7:0] ADDR_ELG_THRESH = 8'h0f;
  localparam [4:0] ADDR_OFFSET_BLOCK = 5'b00010;
  localparam [4:0] ADDR_STAGGER_BLOCK = 5'b00011;
  localparam [7:0] ADDR_STATUS = 8'h20;
  localparam [7:0] ADDR_SAMPLES_LO = 8'h21;
  localparam [7:0] ADDR_SAMPLES_HI = 8'h22;
  localparam [7:0] ADDR_DROPS = 8'h23;
  localparam [7:0] ADDR_HOPS = 8'h24;
  localparam [7:0] ADDR_ACQUIRED = 8'h25;
  localparam [7:0] ADDR_ACQ_FIRST = 8'h26;
  localparam [7:0] ADDR_ACQ_LAST = 8'h27;
  localparam [7:0] ADDR_ACQ_MOVE = 8'h28;
  localparam [7:0] ADDR_PEAK_LO = 8'h29;
  localparam [7:0] ADDR_PEAK_HI = 8'h2a;
  localparam [7:0] ADDR_PEAK_WHERE = 8'h2b;
  localparam [7:0] ADDR_ADVANCES = 8'h2c;
  localparam [7:0] ADDR_DELAYS = 8'h2d;
  localparam [7:0] ADDR_PACKETS = 8'h2e;
  localparam [7:0] ADDR_PKT_DROPPED = 8'h2f;
  localparam [7:0] ADDR_PKT_TRUNCATED = 8'h30;
  localparam [7:0] ADDR_SYNCS = 8'h31;
  localparam [7:0] ADDR_FIFO_LEVEL = 8'h32;

  localparam [15:0] BLOCK_ID = 16'hf4b8;
  localparam [3:0] AGE_COMMIT = 4'd15;

  reg        seen_low_q;
  reg        ack_q;
  reg        ready_q;
  reg [15:0] rdata_q;
  reg [15:0] samples_hi_q;
  reg [3:0]  age_q;
  reg [2:0]  pending_q;
  reg        cmd_acquire_q;
  reg        cmd_stop_q;

  reg        ctrl_shadow_q;
  reg [8:0]  hop_len_shadow_q;
  reg [7:0]  dwell_shadow_q;
  reg [3:0]  eshift_shadow_q;
  reg [15:0] thresh_stage_q;
  reg [23:0] thresh_shadow_q;
  reg [15:0] base_stage_q;
  reg [31:0] base_shadow_q;
  reg [15:0] spacing_stage_q;
  reg [31:0] spacing_shadow_q;
  reg [15:0] seed_stage_q;
  reg [30:0] seed_shadow_q;
  reg [15:0] deviation_shadow_q;
  reg [15:0] elg_thresh_shadow_q;

  reg        ctrl_active_q;
  reg [8:0]  hop_len_active_q;
  reg [7:0]  dwell_active_q;
  reg [3:0]  eshift_active_q;
  reg [23:0] thresh_active_q;
  reg [31:0] base_active_q;
  reg [31:0] spacing_active_q;
  reg [15:0] deviation_active_q;
  reg [15:0] elg_thresh_active_q;

  reg [15:0] read_value;

  wire        req_sync;
  wire        serve;
  wire        write;
  wire        read;
  wire        lane_in_range;
  wire        lane_offset_addr;
  wire        lane_stagger_addr;
  wire        setting_write;
  wire [8:0]  hop_len_value;
  wire [7:0]  dwell_value;
  wire [3:0]  eshift_value;
  wire [2:0]  pending_set;
  wire        hop_len_write;
  wire        dwell_write;
  wire        thresh_lo_write;
  wire        thresh_hi_write;
  wire        base_lo_write;
  wire        base_hi_write;
  wire        spacing_lo_write;
  wire        spacing_hi_write;
  wire        seed_lo_write;
  wire        seed_hi_write;
  wire        deviation_write;
  wire        elg_thresh_write;
  wire        samples_lo_read;
  wire        ctrl_write;
  wire        cmd_write;
  wire        eshift_write;
  wire [15:0] offset_read [0:7];
  wire [5:0]  stagger_read [0:7];
  wire [7:0]  hit_bits;
  wire        rdata_clk;
  wire        samples_hi_clk;
  wire        active_clk;
  wire        stagger_clk;
  wire        hop_len_clk;
  wire        dwell_clk;
  wire        thresh_stage_clk;
  wire        thresh_shadow_clk;
  wire        base_stage_clk;
  wire        base_shadow_clk;
  wire        spacing_stage_clk;
  wire        spacing_shadow_clk;
  wire        seed_stage_clk;
  wire        seed_shadow_clk;
  wire        deviation_clk;
  wire        elg_thresh_clk;

  // request handshake
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // A request that was already high when the core left reset is not served,
  // because the cfg side issues it again once it sees the core ready.
  // ready_q starts the crossing to cfg_clk. It loads the released reset in
  // place of a constant 1, because synthesis merges flops that load the
  // same constant (a keep attribute does not stop that).
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      ack_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= rst_n;
      if (!req_sync) begin
        seen_low_q <= 1'b1;
      end
      if (serve) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign serve = req_sync & seen_low_q & ~ack_q;
  assign write = serve & req_we;
  assign read = serve & ~req_we;

  // address decode
  assign lane_in_range = {29'd0, req_addr[2:0]} < NUM_LANES;
  assign lane_offset_addr = (req_addr[7:3] == ADDR_OFFSET_BLOCK) & lane_in_range;
  assign lane_stagger_addr = (req_addr[7:3] == ADDR_STAGGER_BLOCK) & lane_in_range;

  assign ctrl_write = write & (req_addr == ADDR_CTRL);
  assign cmd_write = write & (req_addr == ADDR_CMD);
  assign eshift_write = write & (req_addr == ADDR_ESHIFT);
  assign hop_len_write = write & (req_addr == ADDR_HOP_LEN);
  assign dwell_write = write & (req_addr == ADDR_DWELL);
  assign thresh_lo_write = write & (req_addr == ADDR_THRESH_LO);
  assign thresh_hi_write = write & (req_addr == ADDR_THRESH_HI);
  assign base_lo_write = write & (req_addr == ADDR_BASE_LO);
  assign base_hi_write = write & (req_addr == ADDR_BASE_HI);
  assign spacing_lo_write = write & (req_addr == ADDR_SPACING_LO);
  assign spacing_hi_write = write & (req_addr == ADDR_SPACING_HI);
  assign seed_lo_write = write & (req_addr == ADDR_SEED_LO);
  assign seed_hi_write = write & (req_addr == ADDR_SEED_HI);
  assign deviation_write = write & (req_addr == ADDR_DEVIATION);
  assign elg_thresh_write = write & (req_addr == ADDR_ELG_THRESH);
  assign samples_lo_read = read & (req_addr == ADDR_SAMPLES_LO);

  assign setting_write = ctrl_write | cmd_write | hop_len_write | dwell_write | eshift_write |
    thresh_hi_write | base_hi_write | spacing_hi_write | seed_hi_write | deviation_write |
    elg_thresh_write | (write & (lane_offset_addr | lane_stagger_addr));

  // limits applied on write
  assign hop_len_value = (req_wdata[8:0] < 9'd2) ? 9'd2 : (req_wdata[8:0] > 9'd256) ? 9'd256 : req_wdata[8:0];
  assign dwell_value = (req_wdata[7:0] == 8'd0) ? 8'd1 : req_wdata[7:0];
  assign eshift_value = (req_wdata[3:0] > 4'd10) ? 4'd10 : req_wdata[3:0];

  // write age and commit
  // The boundary sample counts towards the age, so a commit needs 15 samples
  // between the last write and the boundary sample.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= AGE_COMMIT;
    end else if (setting_write) begin
      age_q <= 4'd0;
    end else if (sample_valid && age_q != AGE_COMMIT) begin
      age_q <= age_q + 4'd1;
    end
  end

  assign commit = boundary & (age_q == AGE_COMMIT) & ~setting_write;

  // commands
  assign pending_set = cmd_write ? req_wdata[2:0] : 3'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 3'd0;
      cmd_acquire_q <= 1'b0;
      cmd_stop_q <= 1'b0;
    end else begin
      pending_q <= (commit ? 3'd0 : pending_q) | pending_set;
      cmd_acquire_q <= commit & pending_q[0] & ~pending_q[1];
      cmd_stop_q <= commit & pending_q[1];
    end
  end

  // narrow settings
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_shadow_q <= 1'b1;
      eshift_shadow_q <= 4'd9;
    end else begin
      if (ctrl_write) begin
        ctrl_shadow_q <= req_wdata[0];
      end
      if (eshift_write) begin
        eshift_shadow_q <= eshift_value;
      end
    end
  end

  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_hop_len_gate (
    .clk       (clk),
    .enable    (hop_len_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (hop_len_clk)
  );

  always @(posedge hop_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_len_shadow_q <= 9'd16;
    end else begin
      hop_len_shadow_q <= hop_len_value;
    end
  end

  clock_gate u_dwell_gate (
    .clk       (clk),
    .enable    (dwell_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (dwell_clk)
  );

  always @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_shadow_q <= 8'd8;
    end else begin
      dwell_shadow_q <= dwell_value;
    end
  end

  // wide settings, low half staged
  clock_gate u_thresh_stage_gate (
    .clk       (clk),
    .enable    (thresh_lo_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (thresh_stage_clk)
  );

  always @(posedge thresh_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_stage_q <= 16'h0000;
    end else begin
      thresh_stage_q <= req_wdata;
    end
  end

  clock_gate u_thresh_shadow_gate (
    .clk       (clk),
    .enable    (thresh_hi_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (thresh_shadow_clk)
  );

  always @(posedge thresh_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_shadow_q <= 24'h080000;
    end else begin
      thresh_shadow_q <= {req_wdata[7:0], thresh_stage_q};
    end
  end

  clock_gate u_base_stage_gate (
    .clk       (clk),
    .enable    (base_lo_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (base_stage_clk)
  );

  always @(posedge base_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_stage_q <= 16'h0000;
    end else begin
      base_stage_q <= req_wdata;
    end
  end

  clock_gate u_base_shadow_gate (
    .clk       (clk),
    .enable    (base_hi_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (base_shadow_clk)
  );

  always @(posedge base_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_shadow_q <= 32'h00000000;
    end else begin
      base_shadow_q <= {req_wdata, base_stage_q};
    end
  end

  clock_gate u_spacing_stage_gate (
    .clk       (clk),
    .enable    (spacing_lo_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (spacing_stage_clk)
  );

  always @(posedge spacing_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_stage_q <= 16'h0000;
    end else begin
      spacing_stage_q <= req_wdata;
    end
  end

  clock_gate u_spacing_shadow_gate (
    .clk       (clk),
    .enable    (spacing_hi_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (spacing_shadow_clk)
  );

  always @(posedge spacing_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_shadow_q <= 32'h04000000;
    end else begin
      spacing_shadow_q <= {req_wdata, spacing_stage_q};
    end
  end

  clock_gate u_seed_stage_gate (
    .clk       (clk),
    .enable    (seed_lo_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (seed_stage_clk)
  );

  always @(posedge seed_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_stage_q <= 16'h0001;
    end else begin
      seed_stage_q <= req_wdata;
    end
  end

  clock_gate u_seed_shadow_gate (
    .clk       (clk),
    .enable    (seed_hi_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (seed_shadow_clk)
  );

  always @(posedge seed_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_shadow_q <= 31'd1;
    end else begin
      seed_shadow_q <= {req_wdata[14:0], seed_stage_q};
    end
  end

  // 16-bit settings
  clock_gate u_deviation_gate (
    .clk       (clk),
    .enable    (deviation_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (deviation_clk)
  );

  always @(posedge deviation_clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_shadow_q <= 16'h1000;
    end else begin
      deviation_shadow_q <= req_wdata;
    end
  end

  clock_gate u_elg_thresh_gate (
    .clk       (clk),
    .enable    (elg_thresh_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (elg_thresh_clk)
  );

  always @(posedge elg_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      elg_thresh_shadow_q <= 16'h0100;
    end else begin
      elg_thresh_shadow_q <= req_wdata;
    end
  end

  // committed settings
  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (commit | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (active_clk)
  );

  always @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_active_q <= 1'b1;
      hop_len_active_q <= 9'd16;
      dwell_active_q <= 8'd8;
      eshift_active_q <= 4'd9;
      thresh_active_q <= 24'h080000;
      base_active_q <= 32'h00000000;
      spacing_active_q <= 32'h04000000;
      deviation_active_q <= 16'h1000;
      elg_thresh_active_q <= 16'h0100;
    end else begin
      ctrl_active_q <= ctrl_shadow_q;
      hop_len_active_q <= hop_len_shadow_q;
      dwell_active_q <= dwell_shadow_q;
      eshift_active_q <= eshift_shadow_q;
      thresh_active_q <= thresh_shadow_q;
      base_active_q <= base_shadow_q;
      spacing_active_q <= spacing_shadow_q;
      deviation_active_q <= deviation_shadow_q;
      elg_thresh_active_q <= elg_thresh_shadow_q;
    end
  end

  // lane settings
  clock_gate u_stagger_gate (
    .clk       (clk),
    .enable    ((write & lane_stagger_addr) | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (stagger_clk)
  );

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_lane
      localparam [2:0] LANE = k;
      if (k < NUM_LANES) begin : gen_used
        localparam integer STAGGER_RESET = (64 * k) / NUM_LANES;

        reg  [15:0] offset_shadow_q;
        reg  [15:0] offset_active_q;
        reg  [5:0]  stagger_shadow_q;
        reg  [5:0]  stagger_active_q;
        wire        offset_write;
        wire        stagger_write;
        wire        offset_clk;

        assign offset_write = write & lane_offset_addr & (req_addr[2:0] == LANE);
        assign stagger_write = write & lane_stagger_addr & (req_addr[2:0] == LANE);

        clock_gate u_offset_gate (
          .clk       (clk),
          .enable    (offset_write | ~rst_n),
          .scan_mode (scan_mode),
          .gclk      (offset_clk)
        );

        always @(posedge offset_clk or negedge rst_n) begin
          if (!rst_n) begin
            offset_shadow_q <= 16'h0000;
          end else begin
            offset_shadow_q <= req_wdata;
          end
        end

        always @(posedge stagger_clk or negedge rst_n) begin
          if (!rst_n) begin
            stagger_shadow_q <= STAGGER_RESET[5:0];
          end else if (stagger_write) begin
            stagger_shadow_q <= req_wdata[5:0];
          end
        end

        always @(posedge active_clk or negedge rst_n) begin
          if (!rst_n) begin
            offset_active_q <= 16'h0000;
            stagger_active_q <= STAGGER_RESET[5:0];
          end else begin
            offset_active_q <= offset_shadow_q;
            stagger_active_q <= stagger_shadow_q;
          end
        end

        assign offset[k*16 +: 16] = offset_active_q;
        assign stagger[k*6 +: 6] = stagger_active_q;
        assign stagger_shadow[k*6 +: 6] = stagger_shadow_q;
        assign offset_read[k] = offset_shadow_q;
        assign stagger_read[k] = stagger_shadow_q;
        assign hit_bits[k] = hit[k];
      end else begin : gen_unused
        assign offset_read[k] = 16'h0000;
        assign stagger_read[k] = 6'd0;
        assign hit_bits[k] = 1'b0;
      end
    end
  endgenerate

  // read data
  always @(*) begin
    case (req_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {15'd0, ctrl_shadow_q};
      ADDR_CMD: read_value = {13'd0, pending_q};
      ADDR_HOP_LEN: read_value = {7'd0, hop_len_shadow_q};
      ADDR_DWELL: read_value = {8'd0, dwell_shadow_q};
      ADDR_ESHIFT: read_value = {12'd0, eshift_shadow_q};
      ADDR_THRESH_LO: read_value = thresh_stage_q;
      ADDR_THRESH_HI: read_value = {8'd0, thresh_shadow_q[23:16]};
      ADDR_BASE_LO: read_value = base_stage_q;
      ADDR_BASE_HI: read_value = base_shadow_q[31:16];
      ADDR_SPACING_LO: read_value = spacing_stage_q;
      ADDR_SPACING_HI: read_value = spacing_shadow_q[31:16];
      ADDR_SEED_LO: read_value = seed_stage_q;
      ADDR_SEED_HI: read_value = {1'b0, seed_shadow_q[30:16]};
      ADDR_DEVIATION: read_value = deviation_shadow_q;
      ADDR_ELG_THRESH: read_value = elg_thresh_shadow_q;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: read_value = offset_read[req_addr[2:0]];
      8'h18, 8'h19, 8'h1a, 8'h1b, 8'h1c, 8'h1d, 8'h1e, 8'h1f: read_value = {10'd0, stagger_read[req_addr[2:0]]};
      ADDR_STATUS: read_value = {hit_bits, saturated, tracked_lane, clear_busy, state};
      ADDR_SAMPLES_LO: read_value = samples[15:0];
      ADDR_SAMPLES_HI: read_value = samples_hi_q;
      ADDR_DROPS: read_value = drops;
      ADDR_HOPS: read_value = hops;
      ADDR_ACQUIRED: read_value = acquired;
      ADDR_ACQ_FIRST: read_value = acq_first;
      ADDR_ACQ_LAST: read_value = acq_last;
      ADDR_ACQ_MOVE: read_value = acq_move;
      ADDR_PEAK_LO: read_value = peak_lo;
      ADDR_PEAK_HI: read_value = peak_hi;
      ADDR_PEAK_WHERE: read_value = peak_where;
      ADDR_ADVANCES: read_value = advances;
      ADDR_DELAYS: read_value = delays;
      ADDR_PACKETS: read_value = packets;
      ADDR_PKT_DROPPED: read_value = pkt_dropped;
      ADDR_PKT_TRUNCATED: read_value = pkt_truncated;
      ADDR_SYNCS: read_value = syncs;
      ADDR_FIFO_LEVEL: read_value = {11'd0, fifo_level};
      default: read_value = 16'h0000;
    endcase
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (rdata_clk)
  );

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 16'h0000;
    end else begin
      rdata_q <= read_value;
    end
  end

  clock_gate u_samples_hi_gate (
    .clk       (clk),
    .enable    (samples_lo_read | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (samples_hi_clk)
  );

  always @(posedge samples_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_hi_q <= 16'h0000;
    end else begin
      samples_hi_q <= samples[31:16];
    end
  end

  assign core_ack = ack_q;
  assign core_rdata = rdata_q;
  assign core_ready = ready_q;
  assign elg_enable = ctrl_active_q;
  assign hop_len = hop_len_active_q;
  assign dwell = dwell_active_q;
  assign eshift = eshift_active_q;
  assign threshold = thresh_active_q;
  assign base = base_active_q;
  assign spacing = spacing_active_q;
  assign seed = seed_shadow_q;
  assign seed_load = commit & pending_q[2];
  assign deviation = deviation_active_q;
  assign elg_thresh = elg_thresh_active_q;
  assign cmd_acquire = cmd_acquire_q;
  assign cmd_stop = cmd_stop_q;

endmodule
