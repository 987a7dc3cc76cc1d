`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam integer CHAINS = 9;
  localparam integer COMPARED = 512;
  localparam integer HISTORY = 65536;

  reg         core_clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         cfg_rst_n = 1'b1;
  reg         adc_valid = 1'b0;
  reg  [9:0]  adc_i = 10'd0;
  reg  [9:0]  adc_q = 10'd0;
  reg         m_axis_tready = 1'b0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [15:0] reg_wdata = 16'd0;
  reg         scan_en = 1'b1;
  reg         scan_mode = 1'b1;
  reg  [8:0]  scan_in = 9'bx;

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

  // both clocks at the shift period, in phase
  always #(SHIFT_PERIOD / 2.0) begin
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  integer flops;
  integer limit;
  integer cycle = 0;
  integer chain;
  integer finished;
  integer total;
  integer failures;

  reg [8:0]  sent [0:HISTORY-1];
  reg [31:0] pattern [0:CHAINS-1];
  integer    length [0:CHAINS-1];
  integer    matched [0:CHAINS-1];
  integer    errors [0:CHAINS-1];

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("scan_shift: FAIL, no +flops given");
      $finish;
    end
    limit = flops + COMPARED + 16;
    if (limit > HISTORY) begin
      $display("scan_shift: FAIL, %0d scan flops exceed the history of %0d cycles", flops, HISTORY);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = 32'h9E3779B9 * (chain + 1);
      length[chain] = -1;
      matched[chain] = 0;
      errors[chain] = 0;
    end
  end

  // Every flop starts unknown, so the first known bit at a scan output
  // gives the chain length. Outputs are read and inputs driven at the
  // falling edge, halfway between shift edges.
  always @(negedge core_clk) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        if (scan_out[chain] !== 1'bx && scan_out[chain] !== 1'bz)
          length[chain] = cycle;
      end
      if (length[chain] >= 0 && matched[chain] + errors[chain] < COMPARED) begin
        if (scan_out[chain] === sent[cycle - length[chain]][chain])
          matched[chain] = matched[chain] + 1;
        else begin
          errors[chain] = errors[chain] + 1;
          if (errors[chain] <= 3)
            $display("chain %0d: bit %0d came out as %b, sent %b", chain, cycle - length[chain],
                     scan_out[chain], sent[cycle - length[chain]][chain]);
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
      sent[cycle][chain] = pattern[chain][0];
    end
    scan_in = sent[cycle];
    cycle = cycle + 1;

    finished = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (matched[chain] + errors[chain] >= COMPARED)
        finished = finished + 1;
    if (finished == CHAINS || cycle >= limit)
      report;
  end

  task report;
    begin
      total = 0;
      failures = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] <= 0 || errors[chain] > 0 || matched[chain] < COMPARED) begin
          failures = failures + 1;
          $display("chain %0d: broken, first known output at cycle %0d, %0d of %0d bits matched",
                   chain, length[chain], matched[chain], COMPARED);
        end else begin
          total = total + length[chain];
          $display("chain %0d: %0d flops on %0s, %0d bits out unchanged",
                   chain, length[chain], chain == 8 ? "cfg_clk" : "core_clk", matched[chain]);
        end
      end
      if (failures == 0 && total != flops) begin
        failures = failures + 1;
        $display("chains hold %0d flops of %0d scan flops in the netlist", total, flops);
      end
      $display("scan_shift: %s, %0d of %0d chains pass, lengths %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d of %0d scan flops",
               failures == 0 ? "PASS" : "FAIL", CHAINS - failures, CHAINS,
               length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7], length[8],
               total, flops);
      $finish;
    end
  endtask

endmodule
