module corr_lane_gating_miter (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_mode,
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
  wire [63:0] gate_out;
  reg started = 1'b0;

  corr_lane_release gold (
    .clk (clk),
    .rst_n (rst_n),
    .scan_mode (scan_mode),
    .sample_valid (sample_valid),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .sample_pos (sample_pos),
    .stagger (stagger),
    .start_flags (start_flags),
    .cancel (cancel),
    .offset (offset),
    .deviation (deviation),
    .eshift (eshift),
    .dump_valid (gold_out[0:0]),
    .dump_energy (gold_out[20:1]),
    .dump_slot (gold_out[28:21]),
    .dump_flags (gold_out[30:29]),
    .sym_valid (gold_out[31:31]),
    .sym_bit (gold_out[32:32]),
    .sym_energy (gold_out[53:33]),
    .sym_slot (gold_out[61:54]),
    .sym_flags (gold_out[63:62])
  );

  corr_lane gate (
    .clk (clk),
    .rst_n (rst_n),
    .scan_mode (scan_mode),
    .sample_valid (sample_valid),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .sample_pos (sample_pos),
    .stagger (stagger),
    .start_flags (start_flags),
    .cancel (cancel),
    .offset (offset),
    .deviation (deviation),
    .eshift (eshift),
    .dump_valid (gate_out[0:0]),
    .dump_energy (gate_out[20:1]),
    .dump_slot (gate_out[28:21]),
    .dump_flags (gate_out[30:29]),
    .sym_valid (gate_out[31:31]),
    .sym_bit (gate_out[32:32]),
    .sym_energy (gate_out[53:33]),
    .sym_slot (gate_out[61:54]),
    .sym_flags (gate_out[63:62])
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
