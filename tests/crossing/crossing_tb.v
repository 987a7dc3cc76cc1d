`timescale 1ns/1ps

module crossing_tb;

  localparam integer NUM_LANES = 6;
  localparam real CORE_PERIOD = 6.944;
  localparam real CFG_PERIOD = 25.0;
  localparam real RESET_NS = 100.0;
  localparam integer ACCESS_TIMEOUT = 200;
  localparam integer TRIALS = 13;
  localparam integer REGISTERS = 32;

  // register map
  localparam [7:0] CMD = 8'h02;
  localparam [7:0] HOP_LEN = 8'h03;
  localparam [15:0] HOP_LEN_RESET = 16'd16;
  localparam [15:0] HOP_LEN_WRITTEN = 16'd6;

  reg         core_clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         cfg_rst_n = 1'b1;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [15:0] reg_wdata = 16'd0;

  wire        core_rst_sync_n;
  wire        cfg_rst_sync_n;
  wire        reg_ack;
  wire [15:0] reg_rdata;
  wire        req;
  wire        port_we;
  wire [7:0]  port_addr;
  wire [15:0] port_wdata;
  wire        core_we;
  wire [7:0]  core_addr;
  wire [15:0] core_wdata;
  wire        core_ack;
  wire [15:0] core_rdata;
  wire        core_ready;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // register port as the top connects it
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

  // the other ports, core_rst_n among them, meet the signals of their names
  reg_port u_reg_port (
    .cfg_rst_n  (cfg_rst_sync_n),
    .req_we     (port_we),
    .req_addr   (port_addr),
    .req_wdata  (port_wdata),
    .*
  );

  // The request fields reach the core with unequal wire delays, within the
  // one core_clk period that the constraints allow them.
  assign #0.3 core_addr[0] = port_addr[0];
  assign #1.0 core_addr[7:1] = port_addr[7:1];
  assign #1.0 core_we = port_we;
  assign #1.0 core_wdata = port_wdata;

  reg_file #(
    .NUM_LANES (NUM_LANES)
  ) u_reg_file (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (1'b0),
    .req            (req),
    .req_we         (core_we),
    .req_addr       (core_addr),
    .req_wdata      (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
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
    .hit            ({NUM_LANES{1'b0}}),
    .saturated      (1'b0),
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

  // serving edge: the core_clk edge at which core_ack rises
  real ack_rise_time = 0.0;

  always @(posedge core_ack)
    ack_rise_time = $realtime;

  // host
  reg [15:0] read_data;
  reg        completed;
  integer    failures = 0;
  integer    bench_faults = 0;

  task host_transfer;
    input        write;
    input [7:0]  addr;
    input [15:0] wdata;
    integer      waited;
    begin
      completed = 1'b0;
      @(posedge cfg_clk);
      #1;
      reg_we = write;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
      waited = 0;
      while (!reg_ack && cfg_rst_n && waited < ACCESS_TIMEOUT) begin
        @(posedge cfg_clk);
        #1;
        waited = waited + 1;
      end
      if (reg_ack) begin
        completed = 1'b1;
        read_data = reg_rdata;
      end
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack && waited < ACCESS_TIMEOUT) begin
        @(posedge cfg_clk);
        #1;
        waited = waited + 1;
      end
    end
  endtask

  task host_read;
    input [7:0] addr;
    begin
      host_transfer(1'b0, addr, 16'd0);
      if (!completed) begin
        $display("no reg_ack for a read of register %02h", addr);
        bench_faults = bench_faults + 1;
      end
    end
  endtask

  task reset_both;
    begin
      #0.5;
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      repeat (40) @(posedge core_clk);
    end
  endtask

  // register contents after a clean reset, and after each trial
  reg [15:0] reference [0:REGISTERS-1];
  reg [15:0] contents [0:REGISTERS-1];

  task read_registers;
    integer a;
    begin
      for (a = 0; a < REGISTERS; a = a + 1) begin
        host_read(a);
        contents[a] = read_data;
      end
    end
  endtask

  // One write of HOP_LEN with cfg_rst_n asserted the given time before its
  // serving edge, or with no cfg reset when the time is negative. The serving
  // edge is found by counting core_clk edges from the rise of the request.
  real       offsets [0:TRIALS-1];
  real       serve_time;
  real       request_time;
  real       serve_seen;
  integer    serve_edges;
  reg        write_completed;
  reg [31:0] changed;
  reg        performed;
  reg        other_change;
  integer    trial;
  integer    index;
  integer    edges;
  integer    edges_seen;
  integer    performed_count;
  integer    dropped_count;

  task trial_write;
    input real offset;
    begin
      reset_both();
      ack_rise_time = 0.0;
      fork
        begin
          host_transfer(1'b1, HOP_LEN, HOP_LEN_WRITTEN);
          write_completed = completed;
        end
        begin
          @(posedge req);
          request_time = $realtime;
          if (offset >= 0.0) begin
            repeat (serve_edges - 1) @(posedge core_clk);
            serve_time = $realtime + CORE_PERIOD;
            #(CORE_PERIOD - offset);
            cfg_rst_n = 1'b0;
            #(RESET_NS);
            cfg_rst_n = 1'b1;
          end
        end
      join
      serve_seen = ack_rise_time;
      edges_seen = edges;
      repeat (4) @(posedge cfg_clk);
      read_registers();
    end
  endtask

  // core_clk edges from the rise of the request to the serving edge
  always @(posedge req) begin
    edges = 0;
    while (!core_ack) begin
      @(posedge core_clk);
      #0.01;
      edges = edges + 1;
    end
  end

  initial begin
    offsets[0] = 6.0;
    offsets[1] = 4.5;
    offsets[2] = 3.0;
    offsets[3] = 2.0;
    offsets[4] = 1.5;
    offsets[5] = 1.2;
    offsets[6] = 0.9;
    offsets[7] = 0.8;
    offsets[8] = 0.6;
    offsets[9] = 0.5;
    offsets[10] = 0.4;
    offsets[11] = 0.2;
    offsets[12] = 0.1;

    // reference: a clean reset, then the write without a cfg reset
    reset_both();
    read_registers();
    for (index = 0; index < REGISTERS; index = index + 1)
      reference[index] = contents[index];
    if (reference[HOP_LEN] != HOP_LEN_RESET || reference[CMD] != 16'd0) begin
      $display("reset values: HOP_LEN %0d CMD %04h", reference[HOP_LEN], reference[CMD]);
      bench_faults = bench_faults + 1;
    end
    trial_write(-1.0);
    serve_edges = edges_seen;
    if (!write_completed || contents[HOP_LEN] != HOP_LEN_WRITTEN || serve_seen == 0.0) begin
      $display("write without a cfg reset: reg_ack %0d, HOP_LEN %0d", write_completed, contents[HOP_LEN]);
      bench_faults = bench_faults + 1;
    end
    $display("write of HOP_LEN served at the core_clk edge %0d after the request rose, %0.3f ns", serve_edges, serve_seen - request_time);

    // cfg reset before the serving edge
    performed_count = 0;
    dropped_count = 0;
    for (trial = 0; trial < TRIALS; trial = trial + 1) begin
      trial_write(offsets[trial]);
      if (serve_seen < serve_time - 0.01 || serve_seen > serve_time + 0.01) begin
        $display("cfg reset %0.1f ns before the serving edge: core_ack rose at %0.3f ns, expected %0.3f ns",
                 offsets[trial], serve_seen, serve_time);
        bench_faults = bench_faults + 1;
      end
      changed = 32'd0;
      for (index = 0; index < REGISTERS; index = index + 1)
        changed[index] = contents[index] != reference[index];
      performed = contents[HOP_LEN] == HOP_LEN_WRITTEN;
      other_change = (changed & ~(32'd1 << HOP_LEN)) != 32'd0;
      if (performed)
        performed_count = performed_count + 1;
      else if (!changed[HOP_LEN])
        dropped_count = dropped_count + 1;
      if (other_change || (changed[HOP_LEN] && !performed)) begin
        failures = failures + 1;
        $display("cfg reset %0.1f ns before the serving edge of a write of HOP_LEN %0d: HOP_LEN %0d, CMD %04h, changed registers %08h: FAIL",
                 offsets[trial], HOP_LEN_WRITTEN, contents[HOP_LEN], contents[CMD], changed);
      end else if (performed) begin
        $display("cfg reset %0.1f ns before the serving edge of a write of HOP_LEN %0d: HOP_LEN %0d, CMD %04h, write performed",
                 offsets[trial], HOP_LEN_WRITTEN, contents[HOP_LEN], contents[CMD]);
      end else begin
        $display("cfg reset %0.1f ns before the serving edge of a write of HOP_LEN %0d: HOP_LEN %0d, CMD %04h, write dropped",
                 offsets[trial], HOP_LEN_WRITTEN, contents[HOP_LEN], contents[CMD]);
      end
    end

    if (bench_faults != 0)
      $display("crossing: FAIL, %0d bench faults", bench_faults);
    else if (failures != 0)
      $display("crossing: FAIL, %0d of %0d cfg resets before the serving edge changed a register that the write did not address",
               failures, TRIALS);
    else
      $display("crossing: PASS, %0d cfg resets before the serving edge, %0d writes performed and %0d dropped, no other register changed",
               TRIALS, performed_count, dropped_count);
    $finish;
  end

endmodule
