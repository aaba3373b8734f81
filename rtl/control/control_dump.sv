module control_dump #(
  parameter int CYCLES_PER_SECOND = 80_000_000
) (
  input  logic                  proc_clk,
  input  logic                  proc_rst,

  input  logic                  start_request,
  output logic                  start,
  input  logic                  running,
  input  logic [29:0]           start_second,
  input  logic [22:0]           latency,
  input  logic [4:0]            period,
  input  logic                  dump_enable,
  input  logic [15:0]           station_id,

  input  logic                  feed_frame_low,
  input  logic [1:0]            frame_lost,
  input  logic [1:0]            adc_lost,
  input  logic                  late_segment_frame,
  input  logic [1:0]            frame_late,
  input  logic [1:0]            frame_early,
  input  logic [1:0]            frame_duplicate,
  input  logic                  frame_bad_fcs,
  input  logic [1:0]            adc_restart,
  input  logic                  pps_off,
  input  logic                  pps_missing,
  input  logic [1:0]            phy_setup_failed,

  input  logic                  mask_open,
  input  logic [15:0]           mask_generation,
  output logic [5:0]            mask_rd_word,
  input  logic [31:0]           mask_rd_data,

  output logic [11:0]           dump_rd_addr,
  input  logic [1:0][39:0]      dump_rd_data,
  input  logic [1:0]            dump_ready,
  input  logic [1:0][19:0]      dump_spectra,
  input  logic [1:0][19:0]      dump_valid_spectra,

  output logic                  fit_tap_valid,
  output logic                  fit_tap_band,
  output logic [2:0]            fit_tap_channel,
  output logic [6:0]            fit_tap_bin,
  output logic [1:0]            fit_tap_word,
  output logic [39:0]           fit_tap_data,
  output logic                  fit_tap_excluded,
  output logic                  fit_start,
  output logic [29:0]           fit_period_last_second,
  input  logic                  fit_done,
  output logic [9:0]            fit_rd_addr,
  input  logic [31:0]           fit_rd_data,

  output logic                  segment_request,
  output logic                  segment_valid,
  output logic [31:0]           segment_word,
  output logic                  segment_last,
  input  logic                  segment_ready,
  output logic                  segment_cut,
  input  logic                  segment_taken,

  output logic                  dump_busy,
  output logic                  fit_busy,
  output logic                  correlating,
  output logic [31:0]           sequence_number,
  output logic                  sent_pulse,
  output logic                  overrun_pulse
);

  localparam int SAMPLES_PER_SECOND = CYCLES_PER_SECOND / 10;
  localparam int FRAMES_PER_SECOND = SAMPLES_PER_SECOND / 256;
  localparam logic [31:0] IDENTIFIER = 32'h524F4444;

  // dump words: 20 header words, 8,192 accumulators of two words, 600 fit words, the mask generation
  // and 64 mask words
  localparam int ACC_FIRST = 20;
  localparam int FIT_FIRST = ACC_FIRST + 16384;
  localparam int MASK_FIRST = FIT_FIRST + 600;
  localparam int DUMP_WORDS = MASK_FIRST + 65;
  localparam int SEGMENTS = 48;
  localparam int SEGMENT_WORDS = 358;
  localparam int LAST_SEGMENT_WORDS = DUMP_WORDS - (SEGMENTS - 1) * SEGMENT_WORDS;

  // first feeder second and its place in the period, computed before the time base starts
  logic        starting;
  logic [4:0]  divide_step;
  logic [29:0] first_second;
  logic [29:0] dividend;
  logic [4:0]  remainder;
  logic [5:0]  trial;

  assign trial = {remainder, dividend[29]};

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      starting     <= 1'b0;
      divide_step  <= '0;
      first_second <= '0;
      dividend     <= '0;
      remainder    <= '0;
      start        <= 1'b0;
    end else begin
      start <= 1'b0;
      if (start_request && !starting) begin
        starting     <= 1'b1;
        divide_step  <= 5'd30;
        first_second <= latency == 23'd0 ? start_second : start_second - 1'b1;
        dividend     <= latency == 23'd0 ? start_second : start_second - 1'b1;
        remainder    <= '0;
      end else if (starting && divide_step != 5'd0) begin
        divide_step <= divide_step - 1'b1;
        dividend    <= {dividend[28:0], 1'b0};
        remainder   <= trial >= {1'b0, period} ? 5'(trial - {1'b0, period}) : trial[4:0];
        if (divide_step == 5'd1) start <= 1'b1;
      end
    end

  // feeder frame tracking, started one cycle after the time base so that feed_frame holds its first frame
  logic        running_seen;
  logic        tracking;
  logic        previous_frame;
  logic        frame_step;
  logic [14:0] frame_in_second;
  logic [29:0] feed_second;
  logic [4:0]  second_in_period;
  logic [29:0] period_first_second;
  logic        swap;
  logic        second_end;

  // While the unit runs, feed_frame only steps by one, so its lowest bit (feed_frame_low) marks every step. A full
  // compare put the feeder's output and a 32-bit tree in front of the swap on the worst routed path.
  // The last frame of a period is decoded a step ahead into period_end, so the swap is one gate behind
  // the feeder's bit, and the period comes from a local register, because the host can write it only
  // while the unit is idle.
  logic [4:0]  period_last;
  logic        period_end;
  logic        load_end;
  logic        step_end;
  logic [4:0]  second_next;
  logic [14:0] first_frame;

  assign frame_step  = tracking && feed_frame_low != previous_frame;
  assign second_end  = frame_in_second == 15'(FRAMES_PER_SECOND - 1);
  assign swap        = frame_step && period_end;
  assign second_next = (second_in_period == period_last) ? 5'd0 : second_in_period + 1'b1;
  assign first_frame = latency == 23'd0 ? 15'd0 : 15'((23'(SAMPLES_PER_SECOND) - latency) >> 8);
  assign load_end    = first_frame == 15'(FRAMES_PER_SECOND - 1) && remainder == period_last;
  assign step_end    = second_end ? FRAMES_PER_SECOND == 1 && second_next == period_last
                                  : frame_in_second == 15'(FRAMES_PER_SECOND - 2) && second_in_period == period_last;

  always_ff @(posedge proc_clk)
    period_last <= period - 1'b1;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      running_seen        <= 1'b0;
      tracking            <= 1'b0;
      previous_frame      <= '0;
      frame_in_second     <= '0;
      feed_second         <= '0;
      second_in_period    <= '0;
      period_first_second <= '0;
      period_end          <= 1'b0;
    end else begin
      running_seen   <= running;
      previous_frame <= feed_frame_low;
      if (running_seen && !tracking) begin
        tracking            <= 1'b1;
        frame_in_second     <= first_frame;
        feed_second         <= first_second;
        second_in_period    <= remainder;
        period_first_second <= first_second - 30'(remainder);
        period_end          <= load_end;
      end else if (frame_step) begin
        period_end <= step_end;
        if (second_end) begin
          frame_in_second  <= '0;
          feed_second      <= feed_second + 1'b1;
          second_in_period <= second_next;
          if (swap) period_first_second <= feed_second + 1'b1;
        end else begin
          frame_in_second <= frame_in_second + 1'b1;
        end
      end
    end

  // period_end and period_last stand for the decodes they replace
`ifndef SYNTHESIS
  always @(posedge proc_clk or posedge proc_rst)
    if (!proc_rst && tracking && (period_last != period - 1'b1
        || period_end != (second_end && second_in_period == period - 1'b1)))
      $fatal(1, "control_dump: period end register differs from the frame and period decode");
`endif

  // Period counters in LUT RAM, one bank per period parity, with one incrementer serving all.
  // An event in the swap cycle already belongs to the new period, because the feeder reports
  // the first frame of a period after it shows that frame. The lowest pending event is picked
  // in one cycle, with the bank it counts in, and counted in the next.
  logic [8:0]       count_event;
  logic [8:0]       pending_new;
  logic [8:0]       pending_old;
  logic [8:0]       lowest_new;
  logic [8:0]       lowest_old;
  logic [8:0]       picked;
  logic             pick_old;
  logic [3:0]       picked_index;
  logic [31:0]      count_live;
  logic             bank;
  logic [3:0]       count_index;
  logic             count_bank;
  logic             count_any;
  logic [31:0]      count_ram [32];
  logic [31:0]      count_value;
  logic [3:0]       header_index;
  logic [31:0]      header_count;
  logic [7:0]       flag_live;
  logic [7:0]       flag_event;
  logic [7:0]       flag_done;
  logic             late_seen;
  logic [1:0]       adc_lost_seen;
  logic             period_opening;
  logic [1:0]       adc_lost_live;
  logic [1:0]       adc_lost_done;
  logic [1:0][5:0]  lost_run;
  logic [1:0]       lost_seen;
  logic [1:0]       run_hit;
  logic [29:0]      done_first_second;

  // Events are taken only while the time base runs. An idle unit still decides on the frames
  // that the peer sends, and those counts must not reach the first dump after a restart.
  assign count_event = running ? {frame_bad_fcs, frame_duplicate[1], frame_early[1], frame_late[1], frame_lost[1],
                                  frame_duplicate[0], frame_early[0], frame_late[0], frame_lost[0]} : 9'd0;
  assign flag_event  = running ? {phy_setup_failed, late_seen, pps_missing, pps_off, 1'b0, adc_restart} : 8'd0;

  // The feeder marks each FFT frame run by a late segment in g_f + 3, within the frame. It reports
  // the ADC losses of frame F in the next frame, so a report in the first frame of a period still
  // belongs to the period before.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      late_seen      <= 1'b0;
      adc_lost_seen  <= '0;
      period_opening <= 1'b0;
      adc_lost_live  <= '0;
      adc_lost_done  <= '0;
    end else begin
      late_seen      <= running && late_segment_frame;
      adc_lost_seen  <= running ? adc_lost : 2'b00;
      period_opening <= swap || (period_opening && !frame_step);
      if (swap) begin
        adc_lost_done <= adc_lost_live | adc_lost_seen;
        adc_lost_live <= '0;
      end else if (period_opening && !frame_step)
        adc_lost_done <= adc_lost_done | adc_lost_seen;
      else
        adc_lost_live <= adc_lost_live | adc_lost_seen;
    end

  initial for (int i = 0; i < 32; i++) count_ram[i] = '0;

  assign lowest_new = pending_new & (~pending_new + 1'b1);
  assign lowest_old = pending_old & (~pending_old + 1'b1);
  assign pick_old   = pending_old != '0;
  assign picked     = pick_old ? lowest_old : lowest_new;

  always_comb begin
    picked_index = '0;
    for (int i = 0; i < 9; i++)
      if (picked[i]) picked_index = picked_index | 4'(i);
  end

  // the live bit picks the sum or a fresh count after the adder, so that it is not in series with it
  assign count_value = count_ram[{count_bank, count_index}];

  always_ff @(posedge proc_clk)
    if (count_any) count_ram[{count_bank, count_index}] <= count_live[{count_bank, count_index}] ? count_value + 1'b1 : 32'd1;

  // the bank that a swap opens starts from zero
  logic [31:0] live_next;

  always_comb begin
    live_next = count_live;
    if (count_any) live_next[{count_bank, count_index}] = 1'b1;
    if (swap)      live_next = live_next & (bank ? 32'hFFFF0000 : 32'h0000FFFF);
  end

  // the finished bank, copied for the dump header while the fit is fed
  assign header_count = count_live[{!bank, header_index}] ? count_ram[{!bank, header_index}] : 32'd0;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      pending_new       <= '0;
      pending_old       <= '0;
      count_any         <= 1'b0;
      count_index       <= '0;
      count_bank        <= 1'b0;
      count_live        <= '0;
      bank              <= 1'b0;
      flag_live         <= '0;
      flag_done         <= '0;
      lost_run          <= '0;
      lost_seen         <= '0;
      run_hit           <= '0;
      done_first_second <= '0;
    end else begin
      count_live  <= live_next;
      count_any   <= pick_old || pending_new != '0;
      count_index <= picked_index;
      count_bank  <= pick_old ? !bank : bank;
      if (pick_old) pending_old <= pending_old & ~lowest_old;

      if (swap) begin
        bank              <= !bank;
        pending_old       <= pending_new & ~(pick_old ? 9'd0 : lowest_new);
        pending_new       <= count_event;
        flag_done         <= flag_live | {5'd0, &run_hit, 2'd0};
        flag_live         <= flag_event;
        done_first_second <= period_first_second;
      end else begin
        pending_new <= (pending_new & ~(pick_old ? 9'd0 : lowest_new)) | count_event;
        flag_live   <= flag_live | flag_event;
      end

      for (int b = 0; b < 2; b++) begin
        if (frame_step) begin
          lost_seen[b] <= 1'b0;
          if (!lost_seen[b] || swap) lost_run[b] <= '0;
          if (swap) run_hit[b] <= 1'b0;
        end
        if (frame_lost[b]) begin
          lost_seen[b] <= 1'b1;
          lost_run[b]  <= (lost_run[b] == 6'd32) ? 6'd32 : lost_run[b] + 1'b1;
          if (lost_run[b] >= 6'd31) run_hit[b] <= 1'b1;
        end
      end
    end

  // segment words
  logic [5:0]  segment_index;
  logic [8:0]  position;
  logic [14:0] dump_word;
  logic [8:0]  last_position;
  logic        issue;
  logic [3:0]  fetch_pipe;
  logic [1:0]  fetch_kind [4];
  logic        fetch_half [4];
  logic        fetch_band [4];
  logic        fetch_last [4];
  logic [31:0] fetch_fixed [4];
  logic [31:0] fit_data_held;
  logic [31:0] mask_data_held;
  logic [13:0] accumulator;
  logic [31:0] header_word;
  logic [39:0] accumulator_data;

  // dump engine
  typedef enum logic [2:0] {IDLE, TAP, FIT_WAIT, FIT_FLAGS, SEND} state_t;

  state_t      state;
  logic [1:0]  ready_seen;
  logic [31:0] dump_number;
  logic [1:0][19:0] total;
  logic [1:0][19:0] valid;
  logic [4:0]  fit_flags;
  logic [29:0] cal_second;
  logic [13:0] tap_address;
  logic        tap_issue;
  logic [2:0]  tap_pipe;
  logic [12:0] tap_tag [3];
  logic [2:0]  flag_step;
  logic [9:0]  dump_flags;
  logic [29:0] dump_first_second;
  logic [3:0]  copy_step;
  logic [31:0] header_counts [16];
  logic        dump_finish;
  logic        last_segment;
  logic        stale;
  logic        excluded;

  // The header is taken at the start, because the counters of the period are reused at the next
  // swap, which comes before the opening that cuts the dump off.
  assign header_index = copy_step;

  always_ff @(posedge proc_clk)
    if (state == TAP && copy_step != 4'd9) header_counts[copy_step] <= header_count;

  // A segment is handed over once the transmitter has taken its last byte. The opening that reuses
  // the bank and mask slot of the period cuts off a dump that is still sending. The taken flag
  // comes late from port 1, so the rest of the finish condition is held in last_segment.
  assign dump_finish = last_segment && segment_taken;
  assign segment_cut = mask_open && (state == FIT_FLAGS || state == SEND) && !dump_finish;

  // The fit unit takes no second tap while it runs, so a dump whose fit is still running at that
  // opening waits for fit_done and is then dropped. The fit time bound makes this a fault case.

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      state           <= IDLE;
      ready_seen      <= '0;
      dump_number     <= '0;
      sequence_number <= '0;
      total           <= '0;
      valid           <= '0;
      correlating     <= 1'b0;
      overrun_pulse   <= 1'b0;
      tap_address     <= '0;
      tap_issue       <= 1'b0;
      fit_start       <= 1'b0;
      fit_flags       <= '0;
      cal_second      <= '0;
      flag_step       <= '0;
      dump_flags      <= '0;
      dump_first_second <= '0;
      copy_step       <= '0;
      stale           <= 1'b0;
    end else begin
      overrun_pulse <= 1'b0;
      fit_start     <= 1'b0;
      ready_seen    <= ready_seen | dump_ready;

      if (start_request) sequence_number <= '0;

      case (state)
        TAP: begin
          if (copy_step != 4'd9) copy_step <= copy_step + 1'b1;
          if (tap_issue) begin
            tap_address <= tap_address + 1'b1;
            if (tap_address == 14'd8191) tap_issue <= 1'b0;
          end
          if (tap_pipe == 3'b000 && !tap_issue) begin
            fit_start <= 1'b1;
            state     <= FIT_WAIT;
          end
        end
        FIT_WAIT:
          if (fit_done) begin
            state     <= FIT_FLAGS;
            flag_step <= '0;
            if (stale) state <= IDLE;
          end
        FIT_FLAGS: begin
          flag_step <= flag_step + 1'b1;
          if (flag_step == 3'd2) fit_flags  <= fit_rd_data[10:6];
          if (flag_step == 3'd3) cal_second <= fit_rd_data[29:0];
          if (flag_step == 3'd3) state      <= SEND;
        end
        SEND:
          if (dump_finish) state <= IDLE;
        default: ;
      endcase

      if (segment_cut) begin
        state         <= IDLE;
        overrun_pulse <= 1'b1;
      end
      if (mask_open && (state == TAP || state == FIT_WAIT) && !stale) begin
        stale         <= 1'b1;
        overrun_pulse <= 1'b1;
      end

      // a period that ends while an older dump still runs is not sent, unless that dump is cut off now
      if (&(ready_seen | dump_ready)) begin
        ready_seen      <= '0;
        sequence_number <= sequence_number + 1'b1;
        correlating     <= dump_valid_spectra[0] != '0 && dump_valid_spectra[1] != '0;
        if (state != IDLE && !segment_cut) begin
          overrun_pulse <= 1'b1;
        end else if (dump_enable) begin
          state             <= TAP;
          dump_number       <= sequence_number;
          total             <= dump_spectra;
          valid             <= dump_valid_spectra;
          dump_flags        <= {adc_lost_done, flag_done};
          dump_first_second <= done_first_second;
          copy_step         <= '0;
          stale             <= 1'b0;
          tap_address       <= '0;
          tap_issue         <= 1'b1;
        end
      end
    end

  assign dump_busy = state != IDLE;
  assign fit_busy  = state == TAP || state == FIT_WAIT;

  // registered because the fit takes it only at fit_start, many cycles after the dump opens
  always_ff @(posedge proc_clk)
    fit_period_last_second <= dump_first_second + 30'(period_last);

`ifndef SYNTHESIS
  always @(posedge proc_clk or posedge proc_rst)
    if (!proc_rst && fit_start && fit_period_last_second != dump_first_second + 30'(period) - 1'b1)
      $fatal(1, "control_dump: fit_period_last_second differs from the period it follows");

  // an ADC loss reported for a finished period must come before its dump takes the flags
  logic flags_taken;

  always @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)
      flags_taken <= 1'b0;
    else begin
      if (adc_lost_seen != '0 && (swap || (period_opening && !frame_step))
          && (flags_taken || (ready_seen | dump_ready) != '0))
        $fatal(1, "control_dump: ADC loss of a finished period reported after its dump took the flags");
      if (swap)
        flags_taken <= 1'b0;
      else if (&(ready_seen | dump_ready))
        flags_taken <= 1'b1;
    end
`endif

  // correlator address in cycle k, data in cycle k + 2
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      tap_pipe <= '0;
      for (int i = 0; i < 3; i++) tap_tag[i] <= '0;
    end else begin
      tap_pipe   <= {tap_pipe[1:0], state == TAP && tap_issue};
      tap_tag[0] <= tap_address[12:0];
      tap_tag[1] <= tap_tag[0];
      tap_tag[2] <= tap_tag[1];
    end

  assign fit_tap_valid   = tap_pipe[2];
  assign fit_tap_band    = tap_tag[2][12];
  assign fit_tap_channel = tap_tag[2][11:9];
  assign fit_tap_bin     = tap_tag[2][8:2];
  assign fit_tap_word    = tap_tag[2][1:0];
  assign fit_tap_data    = dump_rd_data[tap_tag[2][12]];
  assign fit_tap_excluded = excluded;

  // The mask word of tap address k is read in cycle k and registered off the block RAM before its
  // bin's bit is selected, so the bit meets the tap word in cycle k + 3.
  logic [31:0] tap_mask_word;
  logic [5:0]  send_mask_word;

  assign mask_rd_word = state == TAP ? tap_address[12:7] : send_mask_word;

  always_ff @(posedge proc_clk) begin
    tap_mask_word <= mask_rd_data;
    excluded      <= tap_mask_word[tap_tag[1][6:2]];
  end

  localparam logic [1:0] KIND_FIXED = 2'd0;
  localparam logic [1:0] KIND_ACCUMULATOR = 2'd1;
  localparam logic [1:0] KIND_FIT = 2'd2;
  localparam logic [1:0] KIND_MASK = 2'd3;

  assign last_position = (segment_index == 6'(SEGMENTS - 1)) ? 9'(LAST_SEGMENT_WORDS + 1) : 9'(SEGMENT_WORDS + 1);
  assign accumulator = 14'(dump_word - 15'(ACC_FIRST));
  assign segment_request = state == SEND;
  assign issue = !segment_valid && fetch_pipe == 4'd0 && segment_index != 6'(SEGMENTS);

`ifdef VERILATOR
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) ;
    else if (last_segment != (state == SEND && segment_index == 6'(SEGMENTS)))
      $fatal(1, "control_dump: last segment flag differs from its decode");
`endif

  // the sending state with every segment issued
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)
      last_segment <= 1'b0;
    else
      last_segment <= !dump_finish && !segment_cut
                      && (last_segment || (state == SEND && issue && position == last_position
                                           && segment_index == 6'(SEGMENTS - 1)));

  always_comb
    case (dump_word[4:0])
      5'd0:  header_word = IDENTIFIER;
      5'd1:  header_word = {station_id, 16'd2};
      5'd2:  header_word = dump_number;
      5'd3:  header_word = {2'd0, dump_first_second};
      5'd4:  header_word = {27'd0, period};
      5'd5:  header_word = {17'd0, dump_flags[9:6], fit_flags, dump_flags[5:0]};
      5'd6:  header_word = {2'd0, cal_second};
      5'd7:  header_word = {12'd0, total[0]};
      5'd8:  header_word = {12'd0, valid[0]};
      5'd9:  header_word = {12'd0, total[1]};
      5'd10: header_word = {12'd0, valid[1]};
      default: header_word = header_counts[4'(dump_word[4:0] - 5'd11)];
    endcase

  assign accumulator_data = dump_rd_data[fetch_band[3]];

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      segment_index <= '0;
      position      <= '0;
      dump_word     <= '0;
      fetch_pipe    <= '0;
      segment_valid <= 1'b0;
      segment_word  <= '0;
      segment_last  <= 1'b0;
      dump_rd_addr  <= '0;
      fit_rd_addr   <= '0;
      fit_data_held <= '0;
      send_mask_word <= '0;
      mask_data_held <= '0;
      sent_pulse    <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        fetch_kind[i]  <= KIND_FIXED;
        fetch_half[i]  <= 1'b0;
        fetch_band[i]  <= 1'b0;
        fetch_last[i]  <= 1'b0;
        fetch_fixed[i] <= '0;
      end
    end else begin
      fetch_pipe <= {fetch_pipe[2:0], 1'b0};
      for (int i = 1; i < 4; i++) begin
        fetch_kind[i]  <= fetch_kind[i-1];
        fetch_half[i]  <= fetch_half[i-1];
        fetch_band[i]  <= fetch_band[i-1];
        fetch_last[i]  <= fetch_last[i-1];
        fetch_fixed[i] <= fetch_fixed[i-1];
      end
      fit_data_held  <= fit_rd_data;
      mask_data_held <= mask_rd_data;

      if (state == TAP) begin
        dump_rd_addr <= tap_address[11:0];
      end else if (state == FIT_FLAGS) begin
        fit_rd_addr <= flag_step == 3'd0 ? 10'd600 : 10'd601;
      end

      if (state != SEND) begin
        segment_index <= '0;
        position      <= '0;
        dump_word     <= '0;
      end else if (issue) begin
        // issue one word; every kind is ready three cycles later
        fetch_pipe[0] <= 1'b1;
        fetch_last[0] <= position == last_position;
        fetch_kind[0] <= KIND_FIXED;
        fetch_half[0] <= 1'b0;
        if (position == 9'd0) begin
          fetch_fixed[0] <= dump_number;
        end else if (position == 9'd1) begin
          fetch_fixed[0] <= {16'(SEGMENTS), 10'd0, segment_index};
        end else if (dump_word < 15'(ACC_FIRST)) begin
          fetch_fixed[0] <= header_word;
        end else if (dump_word < 15'(FIT_FIRST)) begin
          fetch_kind[0] <= KIND_ACCUMULATOR;
          fetch_half[0] <= accumulator[0];
          fetch_band[0] <= accumulator[13];
          dump_rd_addr  <= accumulator[12:1];
        end else if (dump_word < 15'(MASK_FIRST)) begin
          fetch_kind[0] <= KIND_FIT;
          fit_rd_addr   <= 10'(dump_word - 15'(FIT_FIRST));
        end else if (dump_word == 15'(MASK_FIRST)) begin
          fetch_fixed[0] <= {16'd0, mask_generation};
        end else begin
          fetch_kind[0] <= KIND_MASK;
          send_mask_word <= 6'(dump_word - 15'(MASK_FIRST + 1));
        end
        if (position >= 9'd2) dump_word <= dump_word + 1'b1;
        if (position == last_position) begin
          position      <= '0;
          segment_index <= segment_index + 1'b1;
        end else begin
          position <= position + 1'b1;
        end
      end

      if (fetch_pipe[3]) begin
        segment_valid <= 1'b1;
        segment_last  <= fetch_last[3];
        case (fetch_kind[3])
          KIND_ACCUMULATOR: segment_word <= fetch_half[3] ? {{24{accumulator_data[39]}}, accumulator_data[39:32]}
                                                          : accumulator_data[31:0];
          KIND_FIT:         segment_word <= fit_data_held;
          KIND_MASK:        segment_word <= mask_data_held;
          default:          segment_word <= fetch_fixed[3];
        endcase
      end else if (segment_valid && segment_ready) begin
        segment_valid <= 1'b0;
      end
      sent_pulse <= dump_finish;

      // words of a cut dump still in the fetch are dropped
      if (segment_cut) begin
        fetch_pipe    <= '0;
        segment_valid <= 1'b0;
      end
    end

endmodule
