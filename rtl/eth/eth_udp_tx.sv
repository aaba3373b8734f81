module eth_udp_tx #(
  parameter int ADDR_WIDTH = 9,
  parameter int MAX_PAYLOAD = 1472
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [47:0]           own_mac,
  input  logic [31:0]           own_ip,
  input  logic [15:0]           source_port,

  input  logic                  tx_valid,
  input  logic [7:0]            tx_data,
  input  logic                  tx_last,
  output logic                  tx_ready,
  input  logic                  tx_abort,
  input  logic [47:0]           tx_destination_mac,
  input  logic [31:0]           tx_destination_ip,
  input  logic [15:0]           tx_destination_port,

  input  logic                  arp_request,
  input  logic [47:0]           arp_mac,
  input  logic [31:0]           arp_ip,

  input  logic                  fifo_ready,
  input  logic [ADDR_WIDTH:0]   fifo_free_next,
  output logic                  fifo_wr_en,
  output logic [ADDR_WIDTH-1:0] fifo_wr_offset,
  output logic [34:0]           fifo_wr_data,
  output logic                  fifo_commit,
  output logic [ADDR_WIDTH:0]   fifo_commit_words,

  output logic                  sent_udp,
  output logic                  sent_arp,
  output logic                  truncated
);

  import eth_pkg::*;

  localparam int MAX_WORDS = 11 + (MAX_PAYLOAD + 3) / 4;

  typedef enum logic [2:0] {IDLE, PAYLOAD, TAIL, HEADER, ARP, SETTLE, ABORT} state_t;

  state_t state;
  state_t state_next;
  logic [10:0] count;
  logic [31:0] word;
  logic [31:0] word_next;
  logic cut;
  logic [3:0] index;
  logic [1:0] settle;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic [15:0] identification;
  logic [15:0] checksum;
  logic [19:0] address_sum;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] held_source_port;
  logic [19:0] checksum_sum;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [31:0] header;
  logic arp_pending;
  logic arp_pending_next;
  logic [47:0] arp_target_mac;
  logic [31:0] arp_target_ip;
  logic stream_ready;
  logic idle_ready;
  logic reply_room;
  logic take;
  logic [10:0] last_byte;

  // The ready is decoded from the next state and the next free count and registered, because it heads
  // a path through the control transmitter into the dump engine. It equals the decode of the current
  // state and free count in every cycle, so the datagram timing does not change.
  assign tx_ready = stream_ready || (idle_ready && fifo_ready);
  assign take = tx_valid && tx_ready;
  assign last_byte = count - 1'b1;

  // one header multiplexer serves datagrams and arp replies
  assign header = header_word(index, state == ARP, state == ARP ? arp_target_mac : destination_mac, source_mac, source_ip,
                              state == ARP ? arp_target_ip : destination_ip, identification, checksum, held_source_port,
                              destination_port, ip_length, udp_length);

  // next state
  always_comb begin
    state_next = state;
    if (!fifo_ready && state != IDLE && state != SETTLE && state != ABORT)
      state_next = state_t'(state == PAYLOAD ? ABORT : IDLE);
    else
      case (state)
        IDLE:
          if (take)
            state_next = state_t'(tx_last ? TAIL : PAYLOAD);
          else if (arp_pending && fifo_ready && reply_room)
            state_next = ARP;
        // an aborted datagram is never committed, so the bytes written for it are overwritten later
        PAYLOAD:
          if (tx_abort)
            state_next = IDLE;
          else if (take && tx_last)
            state_next = TAIL;
        TAIL:
          state_next = HEADER;
        HEADER, ARP:
          if (index == 4'd10)
            state_next = SETTLE;
        ABORT:
          if (tx_abort || (take && tx_last))
            state_next = IDLE;
        // the fifo free count trails a commit by a few cycles
        default:
          if (settle == 2'd1)
            state_next = IDLE;
      endcase
  end

  assign arp_pending_next = fifo_ready && !(state == ARP && index == 4'd10) && (arp_pending || arp_request);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stream_ready <= 1'b0;
      idle_ready <= 1'b1;
      reply_room <= 1'b1;
    end else begin
      stream_ready <= state_next == PAYLOAD || state_next == ABORT;
      idle_ready <= state_next == IDLE && !arp_pending_next && fifo_free_next >= (ADDR_WIDTH + 1)'(MAX_WORDS);
      reply_room <= fifo_free_next >= (ADDR_WIDTH + 1)'(11);
    end

  // Each registered flag is checked against the decode it replaces, in Verilator runs only, because
  // the out-of-context port runs leave SYNTHESIS undefined and yosys rejects $fatal.
`ifdef VERILATOR
  logic [ADDR_WIDTH:0] free_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_now <= (ADDR_WIDTH + 1)'(1 << ADDR_WIDTH);
    end else begin
      free_now <= fifo_free_next;
      if (fifo_ready) begin
        if (tx_ready != (state == PAYLOAD || state == ABORT
                         || (state == IDLE && !arp_pending && free_now >= (ADDR_WIDTH + 1)'(MAX_WORDS))))
          $fatal(1, "eth_udp_tx: registered ready differs from its decode");
        if (reply_room != (free_now >= (ADDR_WIDTH + 1)'(11)))
          $fatal(1, "eth_udp_tx: registered reply room differs from its decode");
      end
    end
`endif

  // The checksum is summed over three cycles, the address part while the payload streams in.
  // The source address and port are held with it, so a register write during a datagram cannot change one without the other.
  always_ff @(posedge clk)
    if (state == IDLE) begin
      address_sum <= 20'h0C511 + 20'(own_ip[31:16]) + 20'(own_ip[15:0])
                     + 20'(tx_destination_ip[31:16]) + 20'(tx_destination_ip[15:0]);
      source_mac  <= own_mac;
      source_ip   <= own_ip;
      held_source_port <= source_port;
    end

  always_comb begin
    word_next = word;
    case (count[1:0])
      2'd0: word_next = {24'h0, tx_data};
      2'd1: word_next[15:8] = tx_data;
      2'd2: word_next[23:16] = tx_data;
      default: word_next[31:24] = tx_data;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      count <= '0;
      word <= '0;
      cut <= 1'b0;
      index <= '0;
      settle <= '0;
      destination_mac <= '0;
      destination_ip <= '0;
      destination_port <= '0;
      identification <= '0;
      checksum <= '0;
      checksum_sum <= '0;
      ip_length <= '0;
      udp_length <= '0;
      arp_pending <= 1'b0;
      arp_target_mac <= '0;
      arp_target_ip <= '0;
      fifo_wr_en <= 1'b0;
      fifo_wr_offset <= '0;
      fifo_wr_data <= '0;
      fifo_commit <= 1'b0;
      fifo_commit_words <= '0;
      sent_udp <= 1'b0;
      sent_arp <= 1'b0;
      truncated <= 1'b0;
    end else begin
      fifo_wr_en <= 1'b0;
      fifo_commit <= 1'b0;
      sent_udp <= 1'b0;
      sent_arp <= 1'b0;
      truncated <= 1'b0;

      arp_pending <= arp_pending_next;
      if (arp_request && !arp_pending) begin
        arp_target_mac <= arp_mac;
        arp_target_ip <= arp_ip;
      end

      // a transmit reset empties the fifo, so an open datagram or reply is dropped
      if (!fifo_ready)
        identification <= '0;

      // payload starts at word 11, every completed word is written as it fills
      if (take && count < 11'(MAX_PAYLOAD)) begin
        word <= word_next;
        count <= count + 1'b1;
        if (count[1:0] == 2'd3) begin
          fifo_wr_en <= 1'b1;
          fifo_wr_offset <= ADDR_WIDTH'(11'd11 + (count >> 2));
          fifo_wr_data <= {3'b000, word_next};
        end
      end else if (take) begin
        cut <= 1'b1;
      end

      state <= state_next;

      if (fifo_ready || state == IDLE || state == SETTLE || state == ABORT)
      case (state)
        IDLE: begin
          count <= take ? 11'd1 : 11'd0;
          cut <= 1'b0;
          index <= '0;
          if (take) begin
            destination_mac <= tx_destination_mac;
            destination_ip <= tx_destination_ip;
            destination_port <= tx_destination_port;
          end
        end

        TAIL: begin
          checksum_sum <= address_sum + 20'(count) + 20'd28 + 20'(identification);
          ip_length <= 16'(count) + 16'd28;
          udp_length <= 16'(count) + 16'd8;
          fifo_wr_en <= 1'b1;
          fifo_wr_offset <= ADDR_WIDTH'(11'd11 + (last_byte >> 2));
          fifo_wr_data <= {1'b1, last_byte[1:0], word};
        end

        HEADER: begin
          index <= index + 1'b1;
          if (index == 4'd0)
            checksum <= ip_fold(checksum_sum);
          fifo_wr_en <= 1'b1;
          fifo_wr_offset <= ADDR_WIDTH'(index);
          fifo_wr_data <= {3'b000, header};
          if (index == 4'd10) begin
            fifo_commit <= 1'b1;
            fifo_commit_words <= (ADDR_WIDTH + 1)'(11'd12 + (last_byte >> 2));
            identification <= identification + 1'b1;
            sent_udp <= 1'b1;
            truncated <= cut;
            settle <= 2'd3;
          end
        end

        ARP: begin
          index <= index + 1'b1;
          fifo_wr_en <= 1'b1;
          fifo_wr_offset <= ADDR_WIDTH'(index);
          fifo_wr_data <= {index == 4'd10, 2'b11, header};
          if (index == 4'd10) begin
            fifo_commit <= 1'b1;
            fifo_commit_words <= (ADDR_WIDTH + 1)'(11);
            sent_arp <= 1'b1;
            settle <= 2'd3;
          end
        end

        SETTLE:
          settle <= settle - 1'b1;

        default: ;
      endcase
    end

endmodule
