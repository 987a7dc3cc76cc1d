module reg_port (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        core_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [15:0] reg_wdata,
  input  wire        core_ack,
  input  wire [15:0] core_rdata,
  input  wire        core_ready,
  output wire        reg_ack,
  output wire [15:0] reg_rdata,
  output wire        req,
  output wire        req_we,
  output wire [7:0]  req_addr,
  output wire [15:0] req_wdata
);

  localparam [2:0] IDLE         = 3'd0;
  localparam [2:0] REQUEST      = 3'd1;
  localparam [2:0] CONFIRM      = 3'd2;
  localparam [2:0] CONFIRM_LAST = 3'd3;
  localparam [2:0] DONE         = 3'd4;

  reg [2:0]  state_q;
  reg        req_q;
  reg        req_we_q;
  reg [7:0]  req_addr_q;
  reg [15:0] req_wdata_q;
  reg [15:0] read_data_q;
  reg        reg_ack_q;
  reg [15:0] reg_rdata_q;

  wire ack_sync;
  wire ready_sync;
  wire ready_rst_n;
  wire start;
  wire core_lost;

  // core handshake
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // The core reset port clears the cfg copy of the ready flag at once, so a
  // confirm state sees a core reset within a flop's recovery time. Release
  // is safe because the flag stays low until the core has left reset.
  reset_combine u_ready_reset (
    .rst_a_n   (cfg_rst_n),
    .rst_b_n   (core_rst_n),
    .rst_n_out (ready_rst_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (cfg_clk),
    .rst_n (ready_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  assign start = reg_req & ready_sync & ~ack_sync;
  assign core_lost = ~ready_sync | ~ack_sync;

  // transfer
  // A core reset clears core_ack and core_rdata together, while the
  // synchronized ack can still show high for two more cycles. The read data is
  // therefore captured in the first cycle of the ack and used only if the ack
  // and the ready flag are still high two cycles later. Otherwise the request
  // is issued again.
  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= 16'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= REQUEST;
            req_q <= 1'b1;
          end
        end

        REQUEST: begin
          if (!ready_sync) begin
            state_q <= IDLE;
            req_q <= 1'b0;
          end else if (ack_sync) begin
            state_q <= CONFIRM;
          end
        end

        CONFIRM: begin
          if (core_lost) begin
            state_q <= IDLE;
            req_q <= 1'b0;
          end else begin
            state_q <= CONFIRM_LAST;
          end
        end

        CONFIRM_LAST: begin
          if (core_lost) begin
            state_q <= IDLE;
            req_q <= 1'b0;
          end else begin
            state_q <= DONE;
            req_q <= 1'b0;
            reg_ack_q <= 1'b1;
            if (!req_we_q) begin
              reg_rdata_q <= read_data_q;
            end
          end
        end

        default: begin
          if (!reg_req) begin
            state_q <= IDLE;
            reg_ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // held request and read data
  // These take no reset, because a cfg reset must not change them while the
  // core may still serve the request. They are loaded only where a request
  // starts or its ack arrives, and read only while it is in progress.
  always @(posedge cfg_clk) begin
    if (state_q == IDLE && start) begin
      req_we_q <= reg_we;
      req_addr_q <= reg_addr;
      req_wdata_q <= reg_wdata;
    end
    if (state_q == REQUEST && ready_sync && ack_sync) begin
      read_data_q <= core_rdata;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign req = req_q;
  assign req_we = req_we_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;

`ifndef SYNTHESIS
  wire in_reset = ~cfg_rst_n;

  ack_only_with_req: assert property (
    @(posedge cfg_clk) disable iff (in_reset)
    !reg_req |=> !reg_ack_q
  );

  ack_held_until_req_falls: assert property (
    @(posedge cfg_clk) disable iff (in_reset)
    reg_ack_q && reg_req |=> reg_ack_q
  );

  req_starts_when_ready: assert property (
    @(posedge cfg_clk) disable iff (in_reset)
    !req_q && !start |=> !req_q
  );

  req_fields_held: assert property (
    @(posedge cfg_clk) disable iff (in_reset)
    req_q |=> !req_q || $stable({req_we_q, req_addr_q, req_wdata_q})
  );

  req_and_ack_apart: assert property (
    @(posedge cfg_clk) disable iff (in_reset)
    !(req_q && reg_ack_q)
  );
`endif

endmodule
