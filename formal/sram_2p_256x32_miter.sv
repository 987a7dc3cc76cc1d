module sram_2p_256x32_miter (
  input wire        clk,
  input wire        rst_n,
  input wire        upd_valid,
  input wire [19:0] upd_energy,
  input wire [7:0]  upd_slot,
  input wire        clear_start,
  input wire        search_start,
  input wire [23:0] threshold,
  input wire [8:0]  hop_len,
  input wire [31:0] b_read
);

  wire [59:0] gold_out;
  wire [59:0] mutant_out;
  wire [50:0] gold_pins;
  wire [50:0] mutant_pins;
  reg         started = 1'b0;

  accum_threshold gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (upd_valid),
    .upd_energy   (upd_energy),
    .upd_slot     (upd_slot),
    .clear_start  (clear_start),
    .search_start (search_start),
    .threshold    (threshold),
    .hop_len      (hop_len),
    .clear_busy   (gold_out[0]),
    .hit          (gold_out[1]),
    .search_done  (gold_out[2]),
    .first_valid  (gold_out[3]),
    .first_slot   (gold_out[11:4]),
    .last_slot    (gold_out[19:12]),
    .peak_energy  (gold_out[43:20]),
    .peak_dwell   (gold_out[51:44]),
    .peak_slot    (gold_out[59:52])
  );

  accum_threshold_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .upd_valid    (upd_valid),
    .upd_energy   (upd_energy),
    .upd_slot     (upd_slot),
    .clear_start  (clear_start),
    .search_start (search_start),
    .threshold    (threshold),
    .hop_len      (hop_len),
    .clear_busy   (mutant_out[0]),
    .hit          (mutant_out[1]),
    .search_done  (mutant_out[2]),
    .first_valid  (mutant_out[3]),
    .first_slot   (mutant_out[11:4]),
    .last_slot    (mutant_out[19:12]),
    .peak_energy  (mutant_out[43:20]),
    .peak_dwell   (mutant_out[51:44]),
    .peak_slot    (mutant_out[59:52])
  );

  // sram pins, except the read enable of port A that the mutant changes
  assign gold_pins = {gold.u_sram.a_en, gold.u_sram.a_we, gold.u_sram.a_addr,
                      gold.u_sram.a_wdata, gold.u_sram.b_en, gold.u_sram.b_addr};
  assign mutant_pins = {mutant.u_sram.a_en, mutant.u_sram.a_we, mutant.u_sram.a_addr,
                        mutant.u_sram.a_wdata, mutant.u_sram.b_en, mutant.u_sram.b_addr};

  // both copies leave the same reset
  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    // no update offered while a search runs
    if (search_start || gold.search_count_q != 8'd0) begin
      assume (!upd_valid);
    end
    assert (gold_out == mutant_out);
    assert (gold_pins == mutant_pins);
  end

endmodule
