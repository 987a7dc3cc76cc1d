module corr_lane_miter (
  input wire        clk,
  input wire        rst_n,
  input wire        sample_valid,
  input wire [11:0] sample_i,
  input wire [11:0] sample_q,
  input wire [13:0] sample_pos,
  input wire [5:0]  stagger,
  input wire [1:0]  start_flags,
  input wire        cancel,
  input wire [15:0] offset,
  input wire [15:0] deviation,
  input wire [3:0]  eshift
);

  wire [63:0] gold_out;
  wire [63:0] mutant_out;
  wire [7:0]  gold_dump_slot;
  wire [7:0]  mutant_dump_slot;
  reg  [2:0]  recent_valid = 3'd0;
  reg         started = 1'b0;

  corr_lane gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_pos   (sample_pos),
    .stagger      (stagger),
    .start_flags  (start_flags),
    .cancel       (cancel),
    .offset       (offset),
    .deviation    (deviation),
    .eshift       (eshift),
    .dump_valid   (gold_out[0]),
    .dump_energy  (gold_out[20:1]),
    .dump_slot    (gold_dump_slot),
    .dump_flags   (gold_out[30:29]),
    .sym_valid    (gold_out[31]),
    .sym_bit      (gold_out[32]),
    .sym_energy   (gold_out[53:33]),
    .sym_slot     (gold_out[61:54]),
    .sym_flags    (gold_out[63:62])
  );

  corr_lane_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_pos   (sample_pos),
    .stagger      (stagger),
    .start_flags  (start_flags),
    .cancel       (cancel),
    .offset       (offset),
    .deviation    (deviation),
    .eshift       (eshift),
    .dump_valid   (mutant_out[0]),
    .dump_energy  (mutant_out[20:1]),
    .dump_slot    (mutant_dump_slot),
    .dump_flags   (mutant_out[30:29]),
    .sym_valid    (mutant_out[31]),
    .sym_bit      (mutant_out[32]),
    .sym_energy   (mutant_out[53:33]),
    .sym_slot     (mutant_out[61:54]),
    .sym_flags    (mutant_out[63:62])
  );

  // The slot is compared only with dump_valid, because the accumulate unit
  // takes it only with an update, which needs dump_valid.
  assign gold_out[28:21] = gold_out[0] ? gold_dump_slot : 8'd0;
  assign mutant_out[28:21] = mutant_out[0] ? mutant_dump_slot : 8'd0;

  // samples at least four edges apart
  always @(posedge clk) begin
    recent_valid <= {recent_valid[1:0], sample_valid};
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (sample_valid) begin
      assume (recent_valid == 3'd0);
    end
    assert (gold_out == mutant_out);
  end

endmodule
