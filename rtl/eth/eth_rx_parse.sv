module eth_rx_parse (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [15:0] udp_port,

  input  logic        in_valid,
  input  logic [34:0] in_data,
  output logic        in_ready,

  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic        udp_start,
  output logic        udp_empty,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,
  output logic [15:0] udp_length,
  output logic [11:0] frame_bytes,
  output logic [15:0] ip_length,
  output logic        udp_valid,
  output logic [31:0] udp_data,
  output logic        udp_last,
  input  logic        udp_ready,

  output logic        drop_address,
  output logic        drop_format
);

  typedef enum logic [1:0] {HEADER, DECIDE, PAYLOAD, DRAIN} state_t;

  state_t state;
  logic [3:0] index;
  logic [47:0] destination_mac;
  logic [15:0] ether_type;
  logic [31:0] word4;
  logic [31:0] word5;
  logic [31:0] word6;
  logic [31:0] word7;
  logic [31:0] word8;
  logic [31:0] word9;
  logic [31:0] word10;
  logic [9:0] payload_words;
  logic [9:0] payload_index;
  logic take;
  logic last_word;
  logic [31:0] data;

  // byte b of the frame sits in lane (b + 2) mod 4 of word (b + 2) / 4
  function automatic logic [15:0] be16(input logic [7:0] first, input logic [7:0] second);
    return {first, second};
  endfunction

  logic unused_lanes;

  assign unused_lanes = ^in_data[33:32];
  assign data = in_data[31:0];
  assign last_word = in_data[34];
  assign take = in_valid && in_ready;

  always_comb
    case (state)
      DECIDE:  in_ready = 1'b0;
      PAYLOAD: in_ready = udp_ready;
      default: in_ready = 1'b1;
    endcase

  assign udp_valid = state == PAYLOAD && in_valid;
  assign udp_data = data;
  assign udp_last = payload_index == payload_words - 1'b1;

  // Header checks on word 10, where both arp and udp headers are complete. They take the cycle
  // after it from registers while the fifo waits, because the fifo output is often placed far
  // from the enables below.
  logic broadcast;
  logic for_own_mac;
  logic is_arp_request;
  logic is_ipv4;
  logic ipv4_for_us;
  logic header_ok;
  logic [15:0] udp_length_now;
  logic [15:0] destination_port;
  logic [31:0] destination_ip;
  logic [31:0] arp_target_ip;

  assign broadcast = destination_mac == 48'hFFFF_FFFF_FFFF;
  assign for_own_mac = destination_mac == own_mac;
  assign arp_target_ip = {word10[7:0], word10[15:8], word10[23:16], word10[31:24]};
  assign is_arp_request = (for_own_mac || broadcast) && ether_type == 16'h0806
                          && word4 == 32'h0008_0100 && word5 == 32'h0100_0406 && arp_target_ip == own_ip;
  assign destination_ip = {word8[7:0], word8[15:8], word8[23:16], word8[31:24]};
  assign destination_port = be16(word9[23:16], word9[31:24]);
  assign udp_length_now = be16(word10[7:0], word10[15:8]);
  assign is_ipv4 = ether_type == 16'h0800;
  assign ipv4_for_us = for_own_mac && is_ipv4 && word6[15:8] == 8'd17 && destination_ip == own_ip
                       && destination_port == udp_port;
  assign header_ok = word4[7:0] == 8'h45 && udp_length_now >= 16'd8
                     && 17'(udp_length_now) + 17'd38 <= 17'(frame_bytes);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= HEADER;
      index <= '0;
      frame_bytes <= '0;
      ip_length <= '0;
      destination_mac <= '0;
      ether_type <= '0;
      word4 <= '0;
      word5 <= '0;
      word6 <= '0;
      word7 <= '0;
      word8 <= '0;
      word9 <= '0;
      word10 <= '0;
      payload_words <= '0;
      payload_index <= '0;
      arp_request <= 1'b0;
      arp_mac <= '0;
      arp_ip <= '0;
      udp_start <= 1'b0;
      udp_empty <= 1'b0;
      source_mac <= '0;
      source_ip <= '0;
      source_port <= '0;
      udp_length <= '0;
      drop_address <= 1'b0;
      drop_format <= 1'b0;
    end else begin
      arp_request <= 1'b0;
      udp_start <= 1'b0;
      udp_empty <= 1'b0;
      drop_address <= 1'b0;
      drop_format <= 1'b0;

      // a receive reset empties the fifo under a frame
      if (flush) begin
        state <= HEADER;
        index <= '0;
      end else if (state == DECIDE) begin
        state <= DRAIN;
        if (is_arp_request) begin
          arp_request <= 1'b1;
          arp_mac <= {word6[7:0], word6[15:8], word6[23:16], word6[31:24], word7[7:0], word7[15:8]};
          arp_ip <= {word7[23:16], word7[31:24], word8[7:0], word8[15:8]};
        end else if (!ipv4_for_us) begin
          drop_address <= 1'b1;
        end else if (!header_ok) begin
          drop_format <= 1'b1;
        end else begin
          // a datagram without payload gets udp_empty in place of a start, because every start is
          // answered by a wait for udp_last
          udp_start <= udp_length_now != 16'd8;
          udp_empty <= udp_length_now == 16'd8;
          source_ip <= {word7[7:0], word7[15:8], word7[23:16], word7[31:24]};
          source_port <= be16(word9[7:0], word9[15:8]);
          udp_length <= udp_length_now;
          ip_length <= be16(word4[23:16], word4[31:24]);
          payload_words <= 10'((udp_length_now - 16'd5) >> 2);
          payload_index <= '0;
          if (udp_length_now != 16'd8)
            state <= PAYLOAD;
        end
      end else if (take)
        case (state)
          HEADER: begin
            index <= index + 1'b1;
            case (index)
              4'd0: begin
                frame_bytes <= data[11:0];
                destination_mac[47:32] <= be16(data[23:16], data[31:24]);
              end
              4'd1: destination_mac[31:0] <= {data[7:0], data[15:8], data[23:16], data[31:24]};
              4'd2: source_mac[47:16] <= {data[7:0], data[15:8], data[23:16], data[31:24]};
              4'd3: begin
                source_mac[15:0] <= be16(data[7:0], data[15:8]);
                ether_type <= be16(data[23:16], data[31:24]);
              end
              4'd4: word4 <= data;
              4'd5: word5 <= data;
              4'd6: word6 <= data;
              4'd7: word7 <= data;
              4'd8: word8 <= data;
              4'd9: word9 <= data;
              4'd10: word10 <= data;
              default: ;
            endcase

            // a frame has at least 17 words and its fcs follows the udp payload, so neither ends early
            if (index == 4'd10) begin
              index <= '0;
              state <= DECIDE;
            end
          end

          PAYLOAD: begin
            payload_index <= payload_index + 1'b1;
            if (udp_last)
              state <= DRAIN;
          end

          default:
            if (last_word)
              state <= HEADER;
        endcase
    end

endmodule
