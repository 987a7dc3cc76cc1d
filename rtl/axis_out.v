module axis_out (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_mode,
  input  wire       wr_valid,
  input  wire [7:0] wr_data,
  input  wire       wr_last,
  input  wire       m_axis_tready,
  output wire [7:0] m_axis_tdata,
  output wire       m_axis_tvalid,
  output wire       m_axis_tlast,
  output wire [4:0] fifo_level,
  output wire [4:0] fifo_free
);

  localparam RING_DEPTH = 15;
  localparam WIDTH = 9;

  reg [RING_DEPTH*WIDTH-1:0] ring_q;
  reg [3:0]                  read_ptr_q;
  reg [3:0]                  write_ptr_q;
  reg [3:0]                  ring_count_q;
  reg [7:0]                  tdata_q;
  reg                        tlast_q;
  reg                        tvalid_q;
  reg [4:0]                  level_q;

  wire             push;
  wire             pop;
  wire             head_free;
  wire             head_load;
  wire [WIDTH-1:0] ring_head;
  wire             ring_clk;

  // The head entry is the output register and the other 15 entries form a
  // ring behind it. m_axis_tready arrives 3.5 ns into the cycle, so it drives
  // only the head load, the read pointer and the counts.
  assign pop = tvalid_q & m_axis_tready;
  assign head_free = ~tvalid_q | m_axis_tready;
  assign head_load = head_free & (ring_count_q != 4'd0);
  assign ring_head = ring_q[read_ptr_q*WIDTH +: WIDTH];

  // The framer never writes into a full queue, so a write does not wait for
  // a transfer in the same cycle.
  assign push = wr_valid & ~level_q[4];

  // ring
  // Each entry has its own decoded write enable. A part-select at the pointer
  // becomes a variable shift, which signoff's mutant netlist writes as a
  // negative part-select offset that Verilator reads as out of range.
  integer entry;

  // Clock gates also open while rst_n is low. A reset held from time zero
  // gives a simulator no reset edge, so the reset values load on a clock edge.
  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (push | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (ring_clk)
  );

  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= {RING_DEPTH*WIDTH{1'b0}};
    end else begin
      for (entry = 0; entry < RING_DEPTH; entry = entry + 1) begin
        if ({28'd0, write_ptr_q} == entry) begin
          ring_q[entry*WIDTH +: WIDTH] <= {wr_last, wr_data};
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
    end else if (push) begin
      if (write_ptr_q == RING_DEPTH - 1) begin
        write_ptr_q <= 4'd0;
      end else begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= 4'd0;
    end else if (head_load) begin
      if (read_ptr_q == RING_DEPTH - 1) begin
        read_ptr_q <= 4'd0;
      end else begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count_q <= 4'd0;
    end else if (push && !head_load) begin
      ring_count_q <= ring_count_q + 4'd1;
    end else if (head_load && !push) begin
      ring_count_q <= ring_count_q - 4'd1;
    end
  end

  // head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdata_q <= 8'd0;
      tlast_q <= 1'b0;
      tvalid_q <= 1'b0;
    end else if (head_load) begin
      tdata_q <= ring_head[7:0];
      tlast_q <= ring_head[8];
      tvalid_q <= 1'b1;
    end else if (pop) begin
      tvalid_q <= 1'b0;
    end
  end

  // level
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 5'd0;
    end else if (push && !pop) begin
      level_q <= level_q + 5'd1;
    end else if (pop && !push) begin
      level_q <= level_q - 5'd1;
    end
  end

  assign m_axis_tdata = tdata_q;
  assign m_axis_tlast = tlast_q;
  assign m_axis_tvalid = tvalid_q;
  assign fifo_level = level_q;
  assign fifo_free = 5'd16 - level_q;

`ifndef SYNTHESIS
  wire in_reset = ~rst_n;

  stream_stable: assert property (
    @(posedge clk) disable iff (in_reset)
    tvalid_q && !m_axis_tready |=> tvalid_q && $stable(tdata_q) && $stable(tlast_q)
  );

  level_counts_head: assert property (
    @(posedge clk) disable iff (in_reset)
    level_q == {1'b0, ring_count_q} + {4'd0, tvalid_q}
  );

  no_overflow: assert property (
    @(posedge clk) disable iff (in_reset)
    wr_valid |-> push
  );
`endif

endmodule
