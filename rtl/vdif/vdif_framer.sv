module vdif_framer #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [15:0]           station_id,
  input  logic [5:0]            vdif_epoch,
  input  logic [47:0]           own_mac,
  input  logic [47:0]           peer_mac,
  input  logic [31:0]           own_ip,
  input  logic [31:0]           peer_ip,
  input  logic [15:0]           vdif_port,

  input  logic                  chan0_valid,
  input  logic [31:0]           chan0_word,
  input  logic                  chan0_band_valid,
  input  logic [22:0]           chan0_sample_in_second,
  input  logic [29:0]           chan0_second,
  input  logic                  chan1_valid,
  input  logic [31:0]           chan1_word,
  input  logic                  chan1_band_valid,
  input  logic [22:0]           chan1_sample_in_second,
  input  logic [29:0]           chan1_second,

  output logic [6:0]            pcal0_rd_addr,
  input  logic [31:0]           pcal0_rd_data,
  input  logic [29:0]           pcal0_second,
  input  logic                  pcal0_ready,
  input  logic                  pcal0_invalid,
  output logic [6:0]            pcal1_rd_addr,
  input  logic [31:0]           pcal1_rd_data,
  input  logic [29:0]           pcal1_second,
  input  logic                  pcal1_ready,
  input  logic                  pcal1_invalid,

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

  output logic                  sent_data,
  output logic                  sent_pcal,
  output logic                  sent_arp,
  output logic                  skipped
);

  import eth_pkg::*;

  typedef enum logic [2:0] {IDLE, ARP, PCAL, BAND0, BAND1} job_t;

  // band buffers
  logic [1:0] head_ready;
  logic [1:0] head_invalid;
  logic [1:0][29:0] head_second;
  logic [1:0][14:0] head_number;
  logic [1:0] head_release;
  logic [1:0] band_skipped;
  logic [7:0] payload_index;
  logic [31:0] band0_data;
  logic [31:0] band1_data;

  vdif_band_buffer band0 (
    .clk, .rst, .flush(!fifo_ready),
    .chan_valid(chan0_valid), .chan_word(chan0_word), .chan_band_valid(chan0_band_valid),
    .chan_sample_in_second(chan0_sample_in_second), .chan_second(chan0_second),
    .head_ready(head_ready[0]), .head_invalid(head_invalid[0]), .head_second(head_second[0]),
    .head_number(head_number[0]), .head_release(head_release[0]),
    .read_index(payload_index), .read_data(band0_data), .skipped(band_skipped[0])
  );

  vdif_band_buffer band1 (
    .clk, .rst, .flush(!fifo_ready),
    .chan_valid(chan1_valid), .chan_word(chan1_word), .chan_band_valid(chan1_band_valid),
    .chan_sample_in_second(chan1_sample_in_second), .chan_second(chan1_second),
    .head_ready(head_ready[1]), .head_invalid(head_invalid[1]), .head_second(head_second[1]),
    .head_number(head_number[1]), .head_release(head_release[1]),
    .read_index(payload_index), .read_data(band1_data), .skipped(band_skipped[1])
  );

  // phase-cal record waits for both bands of a second
  logic [1:0] pcal_flag;
  logic [29:0] pcal_second;
  logic [29:0] pcal_other_second;
  logic [1:0] pcal_invalid;
  logic pcal_pending;

  assign pcal_pending = &pcal_flag;
  assign pcal0_rd_addr = payload_index[6:0];
  assign pcal1_rd_addr = payload_index[6:0];

  // arp reply request
  logic arp_pending;
  logic arp_pending_next;
  logic [47:0] arp_target_mac;
  logic [31:0] arp_target_ip;

  // job choice: a data frame of the record's second or earlier goes first
  job_t job;
  job_t next_job;
  logic band0_first;
  logic band1_first;
  logic reply_go;
  logic frame_room;

  assign band0_first = head_ready[0] && (!pcal_pending || head_second[0] <= pcal_second);
  assign band1_first = head_ready[1] && (!pcal_pending || head_second[1] <= pcal_second);

  // The space checks are made on the free count of the next cycle and registered, so that the job
  // choice and the header enables behind it start at flip-flops. Each flag equals the compare of
  // the current count in every cycle in which the fifo is ready.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reply_go <= 1'b0;
      frame_room <= 1'b1;
    end else begin
      reply_go <= arp_pending_next && fifo_free_next >= (ADDR_WIDTH + 1)'(11);
      frame_room <= fifo_free_next >= (ADDR_WIDTH + 1)'(275);
    end

  // registered flags against their decodes, in Verilator runs only
`ifdef VERILATOR
  logic [ADDR_WIDTH:0] free_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_now <= (ADDR_WIDTH + 1)'(1 << ADDR_WIDTH);
    end else begin
      free_now <= fifo_free_next;
      if (fifo_ready) begin
        if (frame_room != (free_now >= (ADDR_WIDTH + 1)'(275)))
          $fatal(1, "vdif_framer: registered frame room differs from its decode");
        if (reply_go != (arp_pending && free_now >= (ADDR_WIDTH + 1)'(11)))
          $fatal(1, "vdif_framer: registered reply check differs from its decode");
      end
    end
`endif

  always_comb
    if (reply_go && fifo_ready)
      next_job = ARP;
    else if (!fifo_ready || !frame_room)
      next_job = IDLE;
    else if (band0_first)
      next_job = BAND0;
    else if (band1_first)
      next_job = BAND1;
    else if (pcal_pending)
      next_job = PCAL;
    else
      next_job = IDLE;

  // header words
  logic [8:0] word;
  logic [8:0] last_word;
  logic [15:0] identification;
  logic [15:0] checksum;
  logic frame_invalid;
  logic [29:0] frame_second;
  logic [14:0] frame_number;
  logic [31:0] header;
  logic is_pcal;
  logic [1:0] settle;

  assign is_pcal = job == PCAL;
  // the checksum follows the identification two cycles later, well before the settle time ends
  logic [19:0] address_sum;

  always_ff @(posedge clk) begin
    address_sum <= 20'h0C511 + 20'd1084 + 20'(own_ip[31:16]) + 20'(own_ip[15:0]) + 20'(peer_ip[31:16]) + 20'(peer_ip[15:0]);
    checksum <= ip_fold(address_sum + 20'(identification));
  end
  assign last_word = job == ARP ? 9'd10 : 9'd274;
  assign arp_pending_next = fifo_ready && !(job == ARP && word == 9'd10) && (arp_pending || arp_request);

  logic [47:0] destination_mac;
  logic [31:0] destination_ip;

  assign destination_mac = job == ARP ? arp_target_mac : peer_mac;
  assign destination_ip = job == ARP ? arp_target_ip : peer_ip;

  always_comb
    if (word <= 9'd10)
      header = header_word(word[3:0], job == ARP, destination_mac, own_mac, own_ip, destination_ip, identification,
                           checksum, vdif_port, vdif_port, 16'd1084, 16'd1064);
    else
      case (word[2:0])
        3'd3: header = {frame_invalid, 1'b0, frame_second};
        3'd4: header = {2'b00, vdif_epoch, 9'd0, frame_number};
        3'd5: header = {3'b000, is_pcal ? 5'd7 : 5'd3, 24'd132};
        3'd6: header = {1'b1, is_pcal ? 5'd31 : 5'd1, is_pcal ? 10'd2 : job == BAND1 ? 10'd1 : 10'd0, station_id};
        default: header = 32'd0;
      endcase

  // the phase-cal read port has two cycles of latency, so every word passes two stages
  logic [1:0] write_pending;
  logic [1:0] write_payload;
  logic [1:0] write_last;
  logic [1:0][8:0] write_word;
  logic [1:0][31:0] write_header;
  logic [31:0] band0_delayed;
  logic [31:0] band1_delayed;
  logic [31:0] payload_data;
  job_t write_job;
  job_t job_delayed;

  assign payload_index = 8'(word - 9'd19);

  always_comb
    case (write_job)
      BAND0: payload_data = band0_delayed;
      BAND1: payload_data = band1_delayed;
      default: payload_data = write_word[1] >= 9'd147 ? pcal1_rd_data : pcal0_rd_data;
    endcase

  always_ff @(posedge clk) begin
    band0_delayed <= band0_data;
    band1_delayed <= band1_data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_wr_en <= 1'b0;
      fifo_wr_offset <= '0;
      fifo_wr_data <= '0;
      fifo_commit <= 1'b0;
      fifo_commit_words <= '0;
    end else begin
      fifo_wr_en <= write_pending[1] && fifo_ready;
      fifo_wr_offset <= ADDR_WIDTH'(write_word[1]);
      fifo_wr_data <= {write_last[1], 2'b11, write_payload[1] ? payload_data : write_header[1]};
      fifo_commit <= write_pending[1] && write_last[1] && fifo_ready;
      fifo_commit_words <= (ADDR_WIDTH + 1)'(write_word[1] + 1'b1);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job <= IDLE;
      word <= '0;
      settle <= '0;
      identification <= '0;
      frame_invalid <= 1'b0;
      frame_second <= '0;
      frame_number <= '0;
      pcal_flag <= '0;
      pcal_second <= '0;
      pcal_other_second <= '0;
      pcal_invalid <= '0;
      arp_pending <= 1'b0;
      arp_target_mac <= '0;
      arp_target_ip <= '0;
      head_release <= '0;
      write_pending <= '0;
      write_payload <= '0;
      write_last <= '0;
      write_word <= '0;
      write_header <= '0;
      write_job <= IDLE;
      job_delayed <= IDLE;
      sent_data <= 1'b0;
      sent_pcal <= 1'b0;
      sent_arp <= 1'b0;
      skipped <= 1'b0;
    end else begin
      head_release <= '0;
      sent_data <= 1'b0;
      sent_pcal <= 1'b0;
      sent_arp <= 1'b0;
      skipped <= |band_skipped;

      if (pcal0_ready) begin
        pcal_flag[0] <= 1'b1;
        pcal_second <= pcal0_second;
        pcal_invalid[0] <= pcal0_invalid;
      end
      if (pcal1_ready) begin
        pcal_flag[1] <= 1'b1;
        pcal_other_second <= pcal1_second;
        pcal_invalid[1] <= pcal1_invalid;
      end

      arp_pending <= arp_pending_next;
      if (arp_request && !arp_pending) begin
        arp_target_mac <= arp_mac;
        arp_target_ip <= arp_ip;
      end

      write_pending <= {write_pending[0], job != IDLE};
      write_payload <= {write_payload[0], job != ARP && word >= 9'd19};
      write_last <= {write_last[0], word == last_word};
      write_word <= {write_word[0], word};
      write_header <= {write_header[0], header};
      job_delayed <= job;
      write_job <= job_delayed;

      // a transmit reset empties the fifo, so every frame queued or being built is dropped
      if (!fifo_ready) begin
        identification <= '0;
        pcal_flag <= '0;
        write_pending <= '0;
        job <= IDLE;
        settle <= 2'd3;
      end else
      case (job)
        // the released buffer and the fifo free count settle before the next choice
        IDLE: begin
          word <= '0;
          if (settle != 2'd0) begin
            settle <= settle - 1'b1;
          end else begin
            job <= next_job;
            case (next_job)
              BAND0: begin
                frame_invalid <= head_invalid[0];
                frame_second <= head_second[0];
                frame_number <= head_number[0];
              end
              BAND1: begin
                frame_invalid <= head_invalid[1];
                frame_second <= head_second[1];
                frame_number <= head_number[1];
              end
              PCAL: begin
                frame_invalid <= |pcal_invalid || pcal_second != pcal_other_second;
                frame_second <= pcal_second;
                frame_number <= '0;
              end
              default: ;
            endcase
          end
        end

        default: begin
          word <= word + 1'b1;
          if (word == last_word) begin
            job <= IDLE;
            settle <= 2'd3;
            case (job)
              ARP:
                sent_arp <= 1'b1;
              PCAL: begin
                pcal_flag <= '0;
                sent_pcal <= 1'b1;
                identification <= identification + 1'b1;
              end
              BAND0: begin
                head_release[0] <= 1'b1;
                sent_data <= 1'b1;
                identification <= identification + 1'b1;
              end
              default: begin
                head_release[1] <= 1'b1;
                sent_data <= 1'b1;
                identification <= identification + 1'b1;
              end
            endcase
          end
        end
      endcase
    end

endmodule
