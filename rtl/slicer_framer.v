module slicer_framer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        track,
  input  wire        bit_valid,
  input  wire        bit_value,
  input  wire [4:0]  fifo_free,
  output wire        wr_valid,
  output wire [7:0]  wr_data,
  output wire        wr_last,
  output wire [15:0] packets,
  output wire [15:0] pkt_dropped,
  output wire [15:0] pkt_truncated,
  output wire [15:0] syncs
);

  localparam [12:0] BARKER_13 = 13'b1111100110101;

  localparam [1:0] SEARCH  = 2'd0;
  localparam [1:0] LENGTH  = 2'd1;
  localparam [1:0] PAYLOAD = 2'd2;

  reg [1:0]  state_q;
  reg [11:0] history_q;
  reg [3:0]  history_bits_q;
  reg [2:0]  bit_count_q;
  reg [7:0]  bytes_left_q;
  reg        packet_open_q;
  reg        packet_skip_q;
  reg        wr_valid_q;
  reg [7:0]  wr_data_q;
  reg        wr_last_q;
  reg [15:0] packets_q;
  reg [15:0] pkt_dropped_q;
  reg [15:0] pkt_truncated_q;
  reg [15:0] syncs_q;

  wire        take_bit;
  wire [12:0] history_next;
  wire [7:0]  byte_next;
  wire        byte_done;
  wire        sync_found;
  wire        length_done;
  wire        payload_done;
  wire        final_byte;
  wire        first_byte;
  wire        room_two;
  wire        room_one;
  wire        write_first;
  wire        drop_first;
  wire        write_later;
  wire        cut_later;
  wire        write_byte;
  wire        end_packet;
  wire        terminate;

  // bit and byte assembly
  assign take_bit = track & bit_valid;
  assign history_next = {history_q, bit_value};
  assign byte_next = history_next[7:0];
  assign byte_done = take_bit & (bit_count_q == 3'd7);

  assign sync_found = take_bit & (state_q == SEARCH) & (history_bits_q == 4'd12) & (history_next == BARKER_13);
  assign length_done = byte_done & (state_q == LENGTH);
  assign payload_done = byte_done & (state_q == PAYLOAD);

  // fifo rules
  assign final_byte = bytes_left_q == 8'd1;
  assign first_byte = ~packet_open_q & ~packet_skip_q;
  assign room_two = fifo_free >= 5'd2;
  assign room_one = fifo_free != 5'd0;
  assign write_first = payload_done & first_byte & (room_two | (final_byte & room_one));
  assign drop_first = payload_done & first_byte & ~write_first;
  assign write_later = payload_done & packet_open_q;
  assign cut_later = write_later & ~final_byte & ~room_two;
  assign write_byte = write_first | write_later;
  assign end_packet = write_byte & (final_byte | cut_later);

  // A packet still open when tracking ends is closed with a 0x00 byte. The
  // entry held back by the first-byte rule always leaves room for it.
  assign terminate = ~track & packet_open_q;

  // frame state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEARCH;
      history_q <= 12'd0;
      history_bits_q <= 4'd0;
      bit_count_q <= 3'd0;
      bytes_left_q <= 8'd0;
      packet_open_q <= 1'b0;
      packet_skip_q <= 1'b0;
    end else if (!track) begin
      state_q <= SEARCH;
      history_bits_q <= 4'd0;
      packet_open_q <= 1'b0;
      packet_skip_q <= 1'b0;
    end else if (bit_valid) begin
      history_q <= history_next[11:0];
      bit_count_q <= bit_count_q + 3'd1;

      case (state_q)
        SEARCH: begin
          if (history_bits_q != 4'd12) begin
            history_bits_q <= history_bits_q + 4'd1;
          end
          if (sync_found) begin
            state_q <= LENGTH;
            bit_count_q <= 3'd0;
          end
        end

        LENGTH: begin
          if (length_done && byte_next == 8'd0) begin
            state_q <= SEARCH;
            history_bits_q <= 4'd0;
          end else if (length_done) begin
            state_q <= PAYLOAD;
            bytes_left_q <= byte_next;
          end
        end

        default: begin
          if (payload_done) begin
            bytes_left_q <= bytes_left_q - 8'd1;
            if (final_byte) begin
              state_q <= SEARCH;
              history_bits_q <= 4'd0;
              packet_open_q <= 1'b0;
              packet_skip_q <= 1'b0;
            end else if (write_first) begin
              packet_open_q <= 1'b1;
            end else if (drop_first || cut_later) begin
              packet_open_q <= 1'b0;
              packet_skip_q <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // fifo write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_data_q <= 8'd0;
      wr_last_q <= 1'b0;
    end else begin
      wr_valid_q <= write_byte | terminate;
      wr_last_q <= end_packet | terminate;
      if (terminate) begin
        wr_data_q <= 8'h00;
      end else if (write_byte) begin
        wr_data_q <= byte_next;
      end
    end
  end

  // counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_q <= 16'd0;
      pkt_dropped_q <= 16'd0;
      pkt_truncated_q <= 16'd0;
      syncs_q <= 16'd0;
    end else begin
      if (end_packet || terminate) begin
        packets_q <= packets_q + 16'd1;
      end
      if (drop_first) begin
        pkt_dropped_q <= pkt_dropped_q + 16'd1;
      end
      if (cut_later || terminate) begin
        pkt_truncated_q <= pkt_truncated_q + 16'd1;
      end
      if (sync_found) begin
        syncs_q <= syncs_q + 16'd1;
      end
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_data = wr_data_q;
  assign wr_last = wr_last_q;
  assign packets = packets_q;
  assign pkt_dropped = pkt_dropped_q;
  assign pkt_truncated = pkt_truncated_q;
  assign syncs = syncs_q;

`ifndef SYNTHESIS
  wire in_reset = ~rst_n;

  reserved_entry_kept: assert property (
    @(posedge clk) disable iff (in_reset)
    write_later |-> room_one
  );
`endif

endmodule
