`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 6.944;
  localparam real CFG_PERIOD = 25.0;
  localparam real RESET_NS = 100.0;
  localparam integer CYCLES = 12000;
  localparam integer ACCESS_TIMEOUT = 200;

  // register map
  localparam [7:0] ID = 8'h00;
  localparam [7:0] CMD = 8'h02;
  localparam [7:0] HOP_LEN = 8'h03;
  localparam [7:0] DWELL = 8'h04;
  localparam [7:0] STATUS = 8'h20;
  localparam [7:0] SAMPLES_LO = 8'h21;
  localparam [7:0] SAMPLES_HI = 8'h22;
  localparam [7:0] HOPS = 8'h24;
  localparam [15:0] ID_VALUE = 16'hF4B8;

  // every input known from time zero
  reg         core_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         adc_valid = 1'b0;
  reg  [9:0]  adc_i = 10'd0;
  reg  [9:0]  adc_q = 10'd0;
  reg         m_axis_tready = 1'b1;
  reg         cfg_clk = 1'b0;
  reg         cfg_rst_n = 1'b1;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [15:0] reg_wdata = 16'd0;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [8:0]  scan_in = 9'd0;

  wire [5:0]  hop_channel;
  wire        hop_strobe;
  wire [7:0]  m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        reg_ack;
  wire [15:0] reg_rdata;
  wire [8:0]  scan_out;

  chubut_fhbb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .adc_valid     (adc_valid),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .hop_channel   (hop_channel),
    .hop_strobe    (hop_strobe),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // samples every fourth cycle, reset or not
  reg [1:0]  phase = 2'd0;
  reg [19:0] noise = 20'h5A5A5;

  always @(negedge core_clk) begin
    phase <= phase + 2'd1;
    adc_valid <= (phase == 2'd0);
    if (phase == 2'd0) begin
      noise = {noise[18:0], noise[19] ^ noise[16]};
      adc_i <= noise[9:0];
      adc_q <= noise[19:10];
    end
    m_axis_tready <= noise[3] | noise[7];
  end

  // unknown outputs
  reg     judging = 1'b0;
  integer unknowns = 0;
  integer checks = 0;
  integer strobes = 0;
  integer core_cycles = 0;

  task check_outputs;
    begin
      checks = checks + 1;
      if ((^{hop_strobe, hop_channel, m_axis_tvalid, m_axis_tlast, reg_ack, reg_rdata, scan_out} === 1'bx)
          || (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("unknown at %0.3f ns: hop_strobe %b hop_channel %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdata %b reg_ack %b reg_rdata %b scan_out %b",
                   $realtime, hop_strobe, hop_channel, m_axis_tvalid, m_axis_tlast, m_axis_tdata, reg_ack, reg_rdata, scan_out);
      end
    end
  endtask

  // Each change is judged 10 ps later, once every delta cycle of its time
  // step has run, so a valid and its data that change together are not
  // seen half updated.
  always @(hop_strobe or hop_channel or m_axis_tvalid or m_axis_tlast or m_axis_tdata
           or reg_ack or reg_rdata or scan_out or judging) begin
    if (judging) begin
      #0.01;
      check_outputs;
    end
  end

  always @(posedge core_clk) begin
    if (judging) begin
      core_cycles = core_cycles + 1;
      if (hop_strobe === 1'b1)
        strobes = strobes + 1;
    end
  end

  // register host, driving 1 ns after the rising edge of cfg_clk
  integer    accesses = 0;
  integer    timeouts = 0;
  reg [15:0] read_data;

  task reg_access;
    input        write;
    input [7:0]  addr;
    input [15:0] wdata;
    integer waited;
    begin
      @(posedge cfg_clk);
      #1;
      reg_we = write;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited <= ACCESS_TIMEOUT) begin
        @(posedge cfg_clk);
        #1;
        waited = waited + 1;
      end
      read_data = reg_rdata;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0 && waited <= ACCESS_TIMEOUT) begin
        @(posedge cfg_clk);
        #1;
        waited = waited + 1;
      end
      if (waited > ACCESS_TIMEOUT) begin
        timeouts = timeouts + 1;
        $display("no complete handshake for %s of register %02h", write ? "write" : "read", addr);
      end
      accesses = accesses + 1;
    end
  endtask

  // Both resets are asserted for exactly their minimum length and released
  // together, away from the clock edges.
  initial begin
    #2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    judging = 1'b1;
  end

  // accesses in traffic
  integer id_errors = 0;

  initial begin
    wait (judging);
    reg_access(1'b0, ID, 16'd0);
    if (read_data !== ID_VALUE) begin
      id_errors = id_errors + 1;
      $display("ID reads %h", read_data);
    end
    reg_access(1'b1, HOP_LEN, 16'd2);
    reg_access(1'b1, DWELL, 16'd1);
    reg_access(1'b1, CMD, 16'h0001);
    reg_access(1'b0, CMD, 16'd0);
    while (core_cycles < CYCLES - 400) begin
      repeat (40) @(posedge cfg_clk);
      reg_access(1'b0, STATUS, 16'd0);
      reg_access(1'b0, SAMPLES_LO, 16'd0);
      reg_access(1'b0, SAMPLES_HI, 16'd0);
      reg_access(1'b0, HOPS, 16'd0);
    end
  end

  // result
  initial begin
    wait (judging);
    wait (core_cycles >= CYCLES);
    #1;
    if (unknowns == 0 && timeouts == 0 && id_errors == 0 && checks > 0)
      $display("fourstate: PASS, 0 of %0d control output changes left an X or Z, in %0d core_clk cycles after reset (%0d register accesses, %0d hop strobes)",
               checks, core_cycles, accesses, strobes);
    else
      $display("fourstate: FAIL, %0d of %0d control output changes left an X or Z, in %0d core_clk cycles after reset (%0d register accesses, %0d timed out, %0d bad ID reads)",
               unknowns, checks, core_cycles, accesses, timeouts, id_errors);
    $finish;
  end

endmodule
