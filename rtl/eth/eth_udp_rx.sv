module eth_udp_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        udp_start,
  input  logic [15:0] udp_length,
  input  logic        udp_valid,
  input  logic [31:0] udp_data,
  output logic        udp_ready,

  output logic        rx_valid,
  output logic [7:0]  rx_data,
  output logic        rx_start,
  output logic        rx_end,
  output logic        delivered
);

  logic [15:0] remaining;
  logic [1:0] lane;
  logic active;
  logic first;
  logic final_byte;

  // one byte a cycle, the word is taken after its last byte; the last byte of the datagram is
  // flagged a cycle ahead, because the ready runs on to the receive fifo
  assign udp_ready = active && (lane == 2'd3 || final_byte);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      remaining <= '0;
      lane <= '0;
      active <= 1'b0;
      first <= 1'b0;
      final_byte <= 1'b0;
      rx_valid <= 1'b0;
      rx_data <= '0;
      rx_start <= 1'b0;
      rx_end <= 1'b0;
      delivered <= 1'b0;
    end else begin
      rx_valid <= 1'b0;
      rx_start <= 1'b0;
      rx_end <= 1'b0;
      delivered <= 1'b0;

      // a datagram cut by a receive reset ends without rx_end
      if (flush) begin
        active <= 1'b0;
        first <= 1'b0;
      end else if (udp_start) begin
        active <= 1'b1;
        remaining <= udp_length - 16'd8;
        final_byte <= udp_length == 16'd9;
        lane <= '0;
        first <= 1'b1;
      end else if (active && udp_valid) begin
        rx_valid <= 1'b1;
        rx_data <= udp_data[8 * lane +: 8];
        rx_start <= first;
        first <= 1'b0;
        lane <= lane + 1'b1;
        remaining <= remaining - 1'b1;
        final_byte <= remaining == 16'd2;
        if (final_byte) begin
          rx_end <= 1'b1;
          active <= 1'b0;
          delivered <= 1'b1;
        end
      end
    end

endmodule
