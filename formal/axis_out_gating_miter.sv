module axis_out_gating_miter (
  input wire       clk,
  input wire       rst_n,
  input wire       wr_valid,
  input wire [7:0] wr_data,
  input wire       wr_last,
  input wire       m_axis_tready
);

  wire [19:0] gold_out;
  wire [19:0] gate_out;
  reg started = 1'b0;

  axis_out_release gold (
    .clk (clk),
    .rst_n (rst_n),
    .wr_valid (wr_valid),
    .wr_data (wr_data),
    .wr_last (wr_last),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata (gold_out[7:0]),
    .m_axis_tvalid (gold_out[8:8]),
    .m_axis_tlast (gold_out[9:9]),
    .fifo_level (gold_out[14:10]),
    .fifo_free (gold_out[19:15])
  );

  axis_out gate (
    .clk (clk),
    .rst_n (rst_n),
    .scan_mode (1'b0),
    .wr_valid (wr_valid),
    .wr_data (wr_data),
    .wr_last (wr_last),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata (gate_out[7:0]),
    .m_axis_tvalid (gate_out[8:8]),
    .m_axis_tlast (gate_out[9:9]),
    .fifo_level (gate_out[14:10]),
    .fifo_free (gate_out[19:15])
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
