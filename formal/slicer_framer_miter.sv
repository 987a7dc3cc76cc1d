module slicer_framer_miter (
  input wire       clk,
  input wire       rst_n,
  input wire       track,
  input wire       bit_valid,
  input wire       bit_value,
  input wire [4:0] fifo_free
);

  wire [73:0] gold_out;
  wire [73:0] mutant_out;
  reg         started = 1'b0;

  slicer_framer gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .track         (track),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .fifo_free     (fifo_free),
    .wr_valid      (gold_out[0]),
    .wr_data       (gold_out[8:1]),
    .wr_last       (gold_out[9]),
    .packets       (gold_out[25:10]),
    .pkt_dropped   (gold_out[41:26]),
    .pkt_truncated (gold_out[57:42]),
    .syncs         (gold_out[73:58])
  );

  slicer_framer_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .track         (track),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .fifo_free     (fifo_free),
    .wr_valid      (mutant_out[0]),
    .wr_data       (mutant_out[8:1]),
    .wr_last       (mutant_out[9]),
    .packets       (mutant_out[25:10]),
    .pkt_dropped   (mutant_out[41:26]),
    .pkt_truncated (mutant_out[57:42]),
    .syncs         (mutant_out[73:58])
  );

  // both copies leave the same reset
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (gold_out == mutant_out);
  end

endmodule
