module search_update_check (
  input wire       clk,
  input wire       rst_n,
  input wire       upd_valid,
  input wire       search_start,
  input wire [7:0] search_count_q
);

  integer searches = 0;
  integer updates = 0;
  integer overlaps = 0;

  always @(posedge clk) begin
    if (rst_n && search_start) begin
      searches = searches + 1;
    end
    if (rst_n && upd_valid) begin
      updates = updates + 1;
    end
    if (upd_valid && (search_start || search_count_q != 8'd0)) begin
      overlaps = overlaps + 1;
      $display("search_update_check: update during a search in %m at %0t", $time);
    end
  end

  final begin
    $display("search_update_check: %m %0d searches, %0d updates, %0d overlaps", searches, updates, overlaps);
  end

endmodule

bind accum_threshold search_update_check u_search_update_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .upd_valid      (upd_valid),
  .search_start   (search_start),
  .search_count_q (search_count_q)
);
