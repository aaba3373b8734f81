module vdif_receive #(
  parameter int FRAMES_PER_SECOND = 31250,
  parameter int LOCAL_RING_WORDS = 2031616,
  parameter int REMOTE_RING_SAMPLES = 65536
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] peer_station,
  input  logic        tb_running,
  input  logic [31:0] feed_frame,
  input  logic        rx_flush,
  input  logic        rw_abort,

  input  logic        udp_start,
  input  logic [15:0] udp_length,
  input  logic [11:0] frame_bytes,
  input  logic [15:0] ip_length,
  input  logic        udp_valid,
  input  logic [31:0] udp_data,
  input  logic        udp_last,
  output logic        udp_ready,

  output logic        rw_valid,
  input  logic        rw_ready,
  output logic [20:0] rw_addr,
  output logic [71:0] rw_data,
  input  logic        rw_done,

  output logic        ft_write,
  output logic        ft_band,
  output logic [7:0]  ft_slot,
  output logic [30:0] ft_frame,

  input  logic [8:0]  rpcal_rd_addr,
  output logic [31:0] rpcal_rd_data,
  output logic [1:0]  rpcal_present,
  output logic [1:0]  rpcal_valid,
  output logic [29:0] rpcal_second0,
  output logic [29:0] rpcal_second1,

  output logic        drop_other,
  output logic [1:0]  drop_late,
  output logic [1:0]  drop_early,
  output logic [1:0]  drop_duplicate,
  output logic [1:0]  accept_data,
  output logic        accept_pcal
);

  localparam int SLOTS = REMOTE_RING_SAMPLES / 256;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int RATE_BITS = $clog2(FRAMES_PER_SECOND + 1);
  localparam logic [RATE_BITS-1:0] RATE = RATE_BITS'(FRAMES_PER_SECOND);
  localparam logic [20:0] REMOTE_BASE = 21'(LOCAL_RING_WORDS);
  localparam logic [20:0] BAND_STRIDE = 21'(REMOTE_RING_SAMPLES / 2);

  typedef enum logic [3:0] {IDLE, HEADER, MULTIPLY, DECIDE, RING, FLUSH, ENTRY, PCAL, DRAIN} state_t;

  state_t state;
  logic [8:0] index;
  logic invalid;
  logic [29:0] second;
  logic [23:0] frame_number;
  logic [23:0] frame_length;
  logic [9:0] thread;
  logic [15:0] station;
  logic [31:0] frame;
  logic [4:0] step;
  logic [RATE_BITS-1:0] rate_bits;
  logic band;
  logic [SLOT_BITS-1:0] slot;
  logic [31:0] even_word;
  logic take;
  logic start_pending;
  logic word_valid;
  logic cut;
  logic behind;
  logic dropping;

  assign take = udp_valid && udp_ready;

  // a frame that the crossing cuts, or that the feeder reaches, writes no further word and no entry
  assign dropping = cut || behind;
  assign rw_valid = word_valid && !dropping;

  always_comb
    case (state)
      IDLE, MULTIPLY, DECIDE, FLUSH, ENTRY: udp_ready = 1'b0;
      RING: udp_ready = !word_valid || rw_ready || dropping;
      default: udp_ready = 1'b1;
    endcase

  // own copy of the frame table, one present bit per slot and band
  logic [1:0] present [SLOTS];
  logic [31:0] feed_seen;
  logic [31:0] feed_step;
  logic running_seen;
  logic scrubbing;
  logic [SLOT_BITS-1:0] scrub_slot;
  logic [SLOT_BITS:0] scrub_left;
  logic settled;
  logic set_present;
  logic apply_present;
  logic [30:0] ahead;
  logic [1:0] present_now;

  assign feed_step = feed_frame - feed_seen;
  assign settled = !scrubbing && feed_frame == feed_seen && running_seen == tb_running;

  // a table entry reaches the copy once the scrub is idle, and only while its frame is in the window
  assign apply_present = set_present && settled;

  always_ff @(posedge clk)
    if (scrubbing)
      present[scrub_slot] <= 2'b00;
    else if (apply_present && tb_running && ahead != 31'd0 && ahead < 31'(SLOTS))
      present[slot] <= present[slot] | (band ? 2'b10 : 2'b01);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      feed_seen <= '0;
      running_seen <= 1'b0;
      scrubbing <= 1'b1;
      scrub_slot <= '0;
      scrub_left <= (SLOT_BITS + 1)'(SLOTS);
    end else if (tb_running != running_seen) begin
      running_seen <= tb_running;
      feed_seen <= feed_frame;
      scrubbing <= 1'b1;
      scrub_slot <= '0;
      scrub_left <= (SLOT_BITS + 1)'(SLOTS);
    end else if (scrubbing) begin
      scrub_slot <= scrub_slot + 1'b1;
      scrub_left <= scrub_left - 1'b1;
      if (scrub_left == (SLOT_BITS + 1)'(1))
        scrubbing <= 1'b0;
    end else if (feed_frame != feed_seen) begin
      // slots the feeder has passed are cleared, a jump or a step back clears them all
      feed_seen <= feed_frame;
      scrubbing <= 1'b1;
      if (feed_step < 32'(SLOTS)) begin
        scrub_slot <= SLOT_BITS'(feed_seen + 1'b1);
        scrub_left <= (SLOT_BITS + 1)'(feed_step);
      end else begin
        scrub_slot <= '0;
        scrub_left <= (SLOT_BITS + 1)'(SLOTS);
      end
    end

  // window decision
  logic is_late;
  logic is_early;
  logic is_duplicate;
  logic format_bad;

  assign ahead = 31'(frame - feed_seen);
  assign is_late = tb_running && (ahead == 31'd0 || ahead[30]);
  assign is_early = !is_late && (ahead >= 31'(SLOTS) || !tb_running);
  assign present_now = present[SLOT_BITS'(frame)];
  assign is_duplicate = band ? present_now[1] : present_now[0];
  assign format_bad = frame_length != 24'd132 || thread > 10'd2;

  // the table entry follows the last rw_done of the frame
  logic [7:0] outstanding;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      outstanding <= '0;
    else if (rw_abort)
      outstanding <= '0;
    else
      outstanding <= outstanding + 8'(rw_valid && rw_ready) - 8'(rw_done && outstanding != 8'd0);

  // frame F is written only while F > F_feed; the late test of the decision is reused, so its
  // copy of feed_frame puts the guard two cycles behind the port
  always_ff @(posedge clk or posedge rst)
    if (rst)
      behind <= 1'b0;
    else
      behind <= is_late;

  // remote phase-cal store, one entry per second parity
  logic [31:0] pcal_memory [512];
  logic pcal_entry;

  always_ff @(posedge clk)
    if (state == PCAL && take)
      pcal_memory[{pcal_entry, index[7:0]}] <= udp_data;

  always_ff @(posedge clk)
    rpcal_rd_data <= pcal_memory[rpcal_rd_addr];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      index <= '0;
      invalid <= 1'b0;
      second <= '0;
      frame_number <= '0;
      frame_length <= '0;
      thread <= '0;
      station <= '0;
      frame <= '0;
      step <= '0;
      rate_bits <= '0;
      band <= 1'b0;
      slot <= '0;
      even_word <= '0;
      set_present <= 1'b0;
      cut <= 1'b0;
      word_valid <= 1'b0;
      ft_write <= 1'b0;
      ft_band <= 1'b0;
      ft_slot <= '0;
      ft_frame <= '0;
      rw_addr <= '0;
      rw_data <= '0;
      pcal_entry <= 1'b0;
      rpcal_present <= '0;
      rpcal_valid <= '0;
      rpcal_second0 <= '0;
      rpcal_second1 <= '0;
      drop_other <= 1'b0;
      drop_late <= '0;
      drop_early <= '0;
      drop_duplicate <= '0;
      accept_data <= '0;
      accept_pcal <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      // the next frame's header can be parsed while the last rw_done of this one is awaited
      if (rx_flush)
        start_pending <= 1'b0;
      else if (udp_start)
        start_pending <= 1'b1;

      if (apply_present)
        set_present <= 1'b0;
      ft_write <= 1'b0;
      drop_other <= 1'b0;
      drop_late <= '0;
      drop_early <= '0;
      drop_duplicate <= '0;
      accept_data <= '0;
      accept_pcal <= 1'b0;

      if ((rw_valid && rw_ready) || dropping)
        word_valid <= 1'b0;
      if (rw_abort && (state == DECIDE || state == RING || state == ENTRY))
        cut <= 1'b1;

      if (rx_flush && state != FLUSH && state != ENTRY)
        state <= state_t'(word_valid || outstanding != 8'd0 || state == RING ? FLUSH : IDLE);
      else
      case (state)
        IDLE:
          if (udp_start || start_pending) begin
            start_pending <= 1'b0;
            index <= '0;
            cut <= 1'b0;
            if (udp_length == 16'd1064 && frame_bytes == 12'd1102 && ip_length == 16'd1084)
              state <= HEADER;
            else begin
              drop_other <= 1'b1;
              state <= DRAIN;
            end
          end

        HEADER:
          if (take) begin
            index <= index + 1'b1;
            case (index[2:0])
              3'd0: begin
                invalid <= udp_data[31];
                second <= udp_data[29:0];
              end
              3'd1: frame_number <= udp_data[23:0];
              3'd2: frame_length <= udp_data[23:0];
              3'd3: begin
                thread <= udp_data[25:16];
                station <= udp_data[15:0];
              end
              3'd7: begin
                frame <= '0;
                step <= 5'(RATE_BITS);
                rate_bits <= RATE;
                state <= MULTIPLY;
              end
              default: ;
            endcase
          end

        // running frame index by shift and add, modulo 2^32
        MULTIPLY:
          if (step != 5'd0) begin
            step <= step - 1'b1;
            rate_bits <= rate_bits << 1;
            frame <= (frame << 1) + (rate_bits[RATE_BITS-1] ? 32'(second) : 32'd0);
          end else begin
            frame <= frame + 32'(frame_number);
            band <= thread[0];
            state <= DECIDE;
          end

        DECIDE: begin
          slot <= SLOT_BITS'(frame);
              index <= '0;
          if (format_bad || station != peer_station) begin
            drop_other <= 1'b1;
            state <= DRAIN;
          end else if (thread == 10'd2) begin
            pcal_entry <= second[0];
            if (second[0])
              rpcal_present[1] <= 1'b0;
            else
              rpcal_present[0] <= 1'b0;
            state <= PCAL;
          end else if (settled && !set_present) begin
            if (is_late) begin
              drop_late[band] <= 1'b1;
              state <= DRAIN;
            end else if (is_early) begin
              drop_early[band] <= 1'b1;
              state <= DRAIN;
            end else if (is_duplicate) begin
              drop_duplicate[band] <= 1'b1;
              state <= DRAIN;
            end else begin
              accept_data[band] <= !rw_abort && !cut;
              state <= RING;
            end
          end
        end

        RING:
          if (take) begin
            index <= index + 1'b1;
            if (!index[0])
              even_word <= udp_data;
            else begin
              word_valid <= !dropping;
              rw_addr <= REMOTE_BASE + (band ? BAND_STRIDE : 21'd0) + 21'({slot, 7'd0}) + 21'(index[7:1]);
              rw_data <= {7'(frame >> SLOT_BITS), !invalid, udp_data, even_word};
              if (index[7:0] == 8'd255)
                state <= ENTRY;
            end
          end

        // a frame cut by a reset of either crossing gets no table entry
        FLUSH:
          if (!word_valid && outstanding == 8'd0)
            state <= IDLE;

        ENTRY:
          if (dropping) begin
            state <= IDLE;
          end else if (!word_valid && outstanding == 8'd0) begin
            ft_write <= 1'b1;
            ft_band <= band;
            ft_slot <= 8'(slot);
            ft_frame <= frame[30:0];
            set_present <= 1'b1;
            state <= IDLE;
          end

        PCAL:
          if (take) begin
            index <= index + 1'b1;
            if (index[7:0] == 8'd255) begin
              accept_pcal <= 1'b1;
              if (pcal_entry) begin
                rpcal_present[1] <= 1'b1;
                rpcal_valid[1] <= !invalid;
                rpcal_second1 <= second;
              end else begin
                rpcal_present[0] <= 1'b1;
                rpcal_valid[0] <= !invalid;
                rpcal_second0 <= second;
              end
              state <= state_t'(udp_last ? IDLE : DRAIN);
            end
          end

        default:
          if (take && udp_last)
            state <= IDLE;
      endcase
    end

endmodule
