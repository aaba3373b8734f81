module feeder
  import ddor_tables_pkg::*;
#(
  parameter int CYCLES_PER_SECOND = 80_000_000,
  parameter int LOCAL_RING_WORDS = 2_031_616,
  parameter int REMOTE_RING_SAMPLES = 65_536
) (
  input  logic                    proc_clk,
  input  logic                    proc_rst,

  input  logic                    running,
  input  logic [29:0]             start_second,
  input  logic [22:0]             latency,

  input  logic [1:0]              slot_arm,
  input  logic [1:0][29:0]        slot_start_second,
  input  logic [1:0][15:0]        slot_start_frame,
  input  logic [1:0][63:0]        slot_delay,
  input  logic [1:0][63:0]        slot_delay_rate,
  input  logic [1:0][63:0]        slot_delay_accel,
  output logic [3:0]              slot_channel,
  input  logic [1:0][47:0]        slot_phase,
  input  logic [1:0][47:0]        slot_phase_rate,
  input  logic [1:0][47:0]        slot_phase_accel,
  output logic [1:0]              slot_armed,
  output logic                    current_slot,
  output logic                    segment_late,
  output logic                    late_segment_frame,

  input  logic                    local_hole_valid,
  input  logic [20:0]             local_hole,

  input  logic                    ft_write,
  input  logic                    ft_band,
  input  logic [7:0]              ft_slot,
  input  logic [30:0]             ft_frame,
  output logic [31:0]             feed_frame,
  output logic [1:0]              frame_lost,
  output logic [1:0]              adc_lost,

  output logic                    lr_valid,
  input  logic                    lr_ready,
  output logic [20:0]             lr_addr,
  input  logic                    lr_rdata_valid,
  input  logic [71:0]             lr_rdata,

  output logic                    rr_valid,
  input  logic                    rr_ready,
  output logic [20:0]             rr_addr,
  input  logic                    rr_rdata_valid,
  input  logic [71:0]             rr_rdata,

  output logic                    pfb_in_valid,
  output logic [2:0]              pfb_in_channel,
  output logic                    pfb_in_frame_start,
  output logic [31:0]             pfb_in_tag,
  output logic [1:0]              pfb_local_good,
  output logic [1:0][2:0]         pfb_local_re,
  output logic [1:0][2:0]         pfb_local_im,
  output logic [1:0]              pfb_remote_good,
  output logic [1:0][10:0]        pfb_remote_re,
  output logic [1:0][10:0]        pfb_remote_im,

  output logic                    read_miss
);

  localparam int SAMPLES_PER_SECOND = CYCLES_PER_SECOND / 10;
  localparam int FRAMES_PER_SECOND = SAMPLES_PER_SECOND / 256;
  localparam int SLOTS = REMOTE_RING_SAMPLES / 256;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FPS_BITS = $clog2(FRAMES_PER_SECOND + 1);

  localparam int OUTPUT_DELAY = 96;
  localparam int LOCAL_AHEAD = 8;
  localparam int REMOTE_AHEAD = 9;
  // Once the output runs, a read nearer to its sample than these is given up
  // as lost. Issued so late it would miss and flush the queue behind it.
  localparam int LOCAL_NEAREST = 4;
  localparam int REMOTE_NEAREST = 3;
  localparam int QUIET_CYCLES = 64;

  localparam logic [22:0] LAST_SAMPLE = 23'(SAMPLES_PER_SECOND - 1);
  localparam logic [20:0] LAST_ADDRESS = 21'(LOCAL_RING_WORDS - 1);
  localparam logic [20:0] REMOTE_BASE = 21'(LOCAL_RING_WORDS);

  // pass of a local index: below zero, first pass of the ring, later passes
  localparam logic [1:0] PASS_NEGATIVE = 2'd0;
  localparam logic [1:0] PASS_FIRST = 2'd1;
  localparam logic [1:0] PASS_LATER = 2'd2;

  logic active;
  logic boundary;
  logic local_take;
  logic remote_take;

  // start values, recomputed while stopped
  logic [4:0]          multiply_step;
  logic [FPS_BITS-1:0] multiply_bits;
  logic [31:0]         multiply_sum;
  logic [31:0]         second_frames;
  logic [29:0]         first_second;
  logic [22:0]         first_sample;
  logic [31:0]         first_frame;
  logic [22:0]         first_offset;

  assign first_offset = 23'(SAMPLES_PER_SECOND) - latency;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      multiply_step <= '0;
      multiply_bits <= '0;
      multiply_sum  <= '0;
      second_frames <= '0;
      first_second  <= '0;
      first_sample  <= '0;
      first_frame   <= '0;
    end else if (!active) begin
      if (multiply_step == 5'd0) begin
        second_frames <= multiply_sum;
        multiply_sum  <= '0;
        multiply_bits <= FPS_BITS'(FRAMES_PER_SECOND);
        multiply_step <= 5'(FPS_BITS);
      end else begin
        multiply_sum  <= (multiply_sum << 1) + (multiply_bits[FPS_BITS-1] ? 32'(start_second) : 32'd0);
        multiply_bits <= multiply_bits << 1;
        multiply_step <= multiply_step - 1'b1;
      end

      if (latency == 23'd0) begin
        first_second <= start_second;
        first_sample <= '0;
        first_frame  <= second_frames;
      end else begin
        first_second <= start_second - 1'b1;
        first_sample <= first_offset;
        first_frame  <= second_frames - 32'(FRAMES_PER_SECOND) + 32'(first_offset[22:8]);
      end
    end

  // Time line. Registers hold the state of time-base cycle n one cycle after
  // it, so every action below happens in cycle n + 1.
  logic [3:0]  phase;
  logic [29:0] feed_second;
  logic [22:0] feed_sample;
  logic [22:0] next_sample;
  logic [31:0] frame_index;
  logic [20:0] write_index;
  logic [5:0]  write_tag;
  logic [1:0]  write_pass;
  logic [22:0] latency_run;

  assign next_sample = (feed_sample == LAST_SAMPLE) ? 23'd0 : feed_sample + 1'b1;
  assign boundary = active && phase == 4'd0 && feed_sample[6:0] == 7'd0;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      active      <= 1'b0;
      phase       <= '0;
      feed_second <= '0;
      feed_sample <= '0;
      frame_index <= '0;
      write_index <= '0;
      write_tag   <= '0;
      write_pass  <= '0;
      latency_run <= '0;
    end else if (!running) begin
      active <= 1'b0;
    end else if (!active) begin
      active      <= 1'b1;
      phase       <= '0;
      feed_second <= first_second;
      feed_sample <= first_sample;
      frame_index <= first_frame;
      write_index <= '0;
      write_tag   <= '0;
      write_pass  <= '0;
      latency_run <= latency;
    end else begin
      phase <= (phase == 4'd9) ? 4'd0 : phase + 1'b1;
      if (phase == 4'd9) begin
        feed_sample <= next_sample;
        if (next_sample == 23'd0)
          feed_second <= feed_second + 1'b1;
        if (next_sample[7:0] == 8'd0)
          frame_index <= frame_index + 1'b1;
        if (write_index == LAST_ADDRESS) begin
          write_index <= '0;
          write_tag   <= write_tag + 1'b1;
          if (write_pass != PASS_LATER)
            write_pass <= write_pass + 1'b1;
        end else
          write_index <= write_index + 1'b1;
      end
    end

  assign feed_frame = active ? frame_index : 32'd0;

  // segment slots
  logic [15:0] frame_in_second;
  logic [1:0]  arm_delayed;
  logic [1:0]  armed;
  logic [1:0]  fresh;
  logic [1:0]  start_before;
  logic [1:0]  start_reached;
  logic [1:0]  due;
  logic        slot0_later;
  logic        choose;
  logic        load_valid;
  logic        load_slot;
  logic        late_in_force;
  logic [4:0]  eval_step;

  assign frame_in_second = feed_sample[22:7];

  always_comb
    for (int s = 0; s < 2; s++) begin
      start_before[s]  = slot_start_second[s] < feed_second
                         || (slot_start_second[s] == feed_second && slot_start_frame[s] < frame_in_second);
      start_reached[s] = start_before[s]
                         || (slot_start_second[s] == feed_second && slot_start_frame[s] == frame_in_second);
      due[s] = armed[s] && start_reached[s];
    end

  // both due in one frame: the later start wins, slot 1 on a tie
  assign slot0_later = slot_start_second[0] > slot_start_second[1]
                       || (slot_start_second[0] == slot_start_second[1] && slot_start_frame[0] > slot_start_frame[1]);
  assign choose = due[1] && !(due[0] && slot0_later);

  // An arm pulse is delayed by one cycle, so a pulse in cycle n counts for the
  // frames that start after n. A segment that started late stays marked while
  // it is in force, and every frame that it runs reports it.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      arm_delayed        <= '0;
      armed              <= '0;
      fresh              <= '0;
      load_valid         <= 1'b0;
      load_slot          <= 1'b0;
      current_slot       <= 1'b0;
      segment_late       <= 1'b0;
      late_in_force      <= 1'b0;
      late_segment_frame <= 1'b0;
    end else begin
      arm_delayed        <= slot_arm;
      segment_late       <= 1'b0;
      late_segment_frame <= eval_step == 5'd1 && late_in_force;
      if (boundary) begin
        armed      <= (armed & ~due) | arm_delayed;
        fresh      <= arm_delayed;
        load_valid <= due != 2'b00;
        load_slot  <= choose;
        if (due != 2'b00) begin
          current_slot  <= choose;
          segment_late  <= fresh[choose] && start_before[choose];
          late_in_force <= fresh[choose] && start_before[choose];
        end
      end else begin
        armed <= armed | arm_delayed;
        fresh <= fresh | arm_delayed;
      end
      if (!active)
        late_in_force <= 1'b0;
    end

  assign slot_armed = armed;

  // evaluation steps after a frame boundary
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)
      eval_step <= '0;
    else if (boundary)
      eval_step <= 5'd1;
    else if (eval_step != 5'd0 && eval_step != 5'd31)
      eval_step <= eval_step + 1'b1;

  // delay, advanced in two 32-bit halves
  logic [63:0] run_delay;
  logic [63:0] run_delay_rate;
  logic [63:0] run_delay_accel;
  logic        delay_carry;
  logic        rate_carry;
  logic [15:0] frame_tau;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      run_delay       <= '0;
      run_delay_rate  <= '0;
      run_delay_accel <= '0;
      delay_carry     <= 1'b0;
      rate_carry      <= 1'b0;
      frame_tau       <= '0;
    end else if (!active) begin
      run_delay       <= '0;
      run_delay_rate  <= '0;
      run_delay_accel <= '0;
    end else
      case (eval_step)
        5'd1:
          if (load_valid) begin
            run_delay       <= slot_delay[load_slot];
            run_delay_rate  <= slot_delay_rate[load_slot];
            run_delay_accel <= slot_delay_accel[load_slot];
          end
        5'd2: begin
          frame_tau     <= run_delay[31:16];
          {delay_carry, run_delay[31:0]}     <= {1'b0, run_delay[31:0]} + {1'b0, run_delay_rate[31:0]};
          {rate_carry, run_delay_rate[31:0]} <= {1'b0, run_delay_rate[31:0]} + {1'b0, run_delay_accel[31:0]};
        end
        5'd3: begin
          run_delay[63:32]      <= run_delay[63:32] + run_delay_rate[63:32] + 32'(delay_carry);
          run_delay_rate[63:32] <= run_delay_rate[63:32] + run_delay_accel[63:32] + 32'(rate_carry);
        end
        default: ;
      endcase

  // fringe phases of the 16 channels, one channel a cycle
  logic        phase_busy;
  logic        b_valid;
  logic [3:0]  b_channel;
  logic        c_valid;
  logic [3:0]  c_channel;
  logic [47:0] c_phase;
  logic [47:0] c_rate;
  logic [47:0] c_accel;
  logic        d_valid;
  logic [3:0]  d_channel;
  logic [24:0] d_phase_low;
  logic [24:0] d_rate_low;
  logic [23:0] d_phase_high;
  logic [23:0] d_rate_high;
  logic [23:0] d_increment_high;
  logic [23:0] d_accel_high;
  logic [47:0] d_accel;
  logic        run_zero;
  logic        eval_parity;

  logic [143:0] run_state [16];
  logic [143:0] run_read;

  assign run_read = run_state[b_channel];

  always_ff @(posedge proc_clk)
    if (d_valid)
      run_state[d_channel] <= {d_accel,
                               d_rate_high + d_accel_high + 24'(d_rate_low[24]), d_rate_low[23:0],
                               d_phase_high + d_increment_high + 24'(d_phase_low[24]), d_phase_low[23:0]};

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      phase_busy       <= 1'b0;
      slot_channel     <= '0;
      b_valid          <= 1'b0;
      b_channel        <= '0;
      c_valid          <= 1'b0;
      c_channel        <= '0;
      c_phase          <= '0;
      c_rate           <= '0;
      c_accel          <= '0;
      d_valid          <= 1'b0;
      d_channel        <= '0;
      d_phase_low      <= '0;
      d_rate_low       <= '0;
      d_phase_high     <= '0;
      d_rate_high      <= '0;
      d_increment_high <= '0;
      d_accel_high     <= '0;
      d_accel          <= '0;
      run_zero         <= 1'b1;
      eval_parity      <= 1'b0;
    end else begin
      if (boundary) begin
        phase_busy   <= 1'b1;
        slot_channel <= '0;
        eval_parity  <= feed_sample[7];
      end else if (phase_busy) begin
        slot_channel <= slot_channel + 1'b1;
        if (slot_channel == 4'd15)
          phase_busy <= 1'b0;
      end

      b_valid   <= phase_busy;
      b_channel <= slot_channel;

      c_valid   <= b_valid;
      c_channel <= b_channel;
      if (load_valid) begin
        c_phase <= slot_phase[load_slot];
        c_rate  <= slot_phase_rate[load_slot];
        c_accel <= slot_phase_accel[load_slot];
      end else if (run_zero) begin
        c_phase <= '0;
        c_rate  <= '0;
        c_accel <= '0;
      end else
        {c_accel, c_rate, c_phase} <= run_read;

      d_valid          <= c_valid;
      d_channel        <= c_channel;
      d_phase_low      <= {1'b0, c_phase[23:0]} + {1'b0, c_rate[23:0]};
      d_rate_low       <= {1'b0, c_rate[23:0]} + {1'b0, c_accel[23:0]};
      d_phase_high     <= c_phase[47:24];
      d_increment_high <= c_rate[47:24];
      d_rate_high      <= c_rate[47:24];
      d_accel_high     <= c_accel[47:24];
      d_accel          <= c_accel;

      if (!active)
        run_zero <= 1'b1;
      else if (d_valid && d_channel == 4'd15)
        run_zero <= 1'b0;
    end

  // start phase and rate per band, channel and frame parity
  logic [56:0] start_bank0 [16];
  logic [56:0] start_bank1 [16];
  logic [56:0] start_entry;

  assign start_entry = {c_rate[47:23], c_phase[47:16]};

  always_ff @(posedge proc_clk)
    if (c_valid && !c_channel[3])
      start_bank0[{eval_parity, c_channel[2:0]}] <= start_entry;

  always_ff @(posedge proc_clk)
    if (c_valid && c_channel[3])
      start_bank1[{eval_parity, c_channel[2:0]}] <= start_entry;

  // frame table, one write port shared by entries, clears and the scrub
  logic [31:0]          table_memory [2 * SLOTS];
  logic                 table_write;
  logic [SLOT_BITS:0]   table_write_address;
  logic [31:0]          table_write_data;
  logic [SLOT_BITS:0]   table_read_address;
  logic [31:0]          table_read_data;

  always_ff @(posedge proc_clk)
    if (table_write)
      table_memory[table_write_address] <= table_write_data;

  // the block RAM output is registered once more, its clock-to-output is long
  logic [31:0]          table_entry;

  always_ff @(posedge proc_clk) begin
    table_read_data <= table_memory[table_read_address];
    table_entry     <= table_read_data;
  end

  // check of frame F in cycle n_F + 1, clear of the previous slot in n_F + 3 and n_F + 4
  logic [3:0]           table_step;
  logic [SLOT_BITS-1:0] check_slot;
  logic [30:0]          check_frame;
  logic                 clear_previous;
  logic                 clearing;
  logic                 checking;
  logic                 had_boundary;
  logic [1:0]           accepted;

  assign clearing = clear_previous && (table_step[1] || table_step[2]);
  assign checking = (boundary && !feed_sample[7]) || table_step != 4'd0;

  // The table is cleared after a proc reset. Entry writes that meet the scrub
  // or a check wait in a two-entry queue, so a write in cycle n_F is the last
  // one that the check of frame F sees.
  logic                 scrubbing;
  logic [SLOT_BITS:0]   scrub_address;
  logic [1:0]           hold_count;
  logic [1:0]           hold_place;
  logic [SLOT_BITS:0]   hold_address [2];
  logic [30:0]          hold_frame [2];
  logic [SLOT_BITS:0]   ft_address;
  logic                 hold_push;
  logic                 hold_pop;

  assign ft_address = {ft_band, ft_slot[SLOT_BITS-1:0]};
  assign hold_pop   = !scrubbing && !checking && hold_count != 2'd0;
  assign hold_push  = ft_write && (scrubbing || checking || hold_count != 2'd0);
  assign hold_place = hold_count - 2'(hold_pop);

  always_comb begin
    table_write         = 1'b0;
    table_write_address = ft_address;
    table_write_data    = {1'b1, ft_frame};
    if (scrubbing) begin
      table_write         = 1'b1;
      table_write_address = scrub_address;
      table_write_data    = '0;
    end else if (clearing) begin
      table_write         = 1'b1;
      table_write_address = {table_step[2], check_slot - 1'b1};
      table_write_data    = '0;
    end else if (hold_pop) begin
      table_write         = 1'b1;
      table_write_address = hold_address[0];
      table_write_data    = {1'b1, hold_frame[0]};
    end else if (ft_write && !checking)
      table_write = 1'b1;
  end

  assign table_read_address = table_step[0] ? {1'b1, check_slot} : {1'b0, frame_index[SLOT_BITS-1:0]};

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      scrubbing     <= 1'b1;
      scrub_address <= '0;
      hold_count    <= '0;
      for (int i = 0; i < 2; i++) begin
        hold_address[i] <= '0;
        hold_frame[i]   <= '0;
      end
    end else begin
      if (scrubbing) begin
        scrub_address <= scrub_address + 1'b1;
        if (scrub_address == (SLOT_BITS + 1)'(2 * SLOTS - 1))
          scrubbing <= 1'b0;
      end

      if (hold_pop) begin
        hold_address[0] <= hold_address[1];
        hold_frame[0]   <= hold_frame[1];
      end
      if (hold_push && hold_place < 2'd2) begin
        hold_address[hold_place[0]] <= ft_address;
        hold_frame[hold_place[0]]   <= ft_frame;
      end
      if (hold_push && !hold_pop && hold_count != 2'd2)
        hold_count <= hold_count + 1'b1;
      else if (hold_pop && !hold_push)
        hold_count <= hold_count - 1'b1;
    end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      table_step     <= '0;
      check_slot     <= '0;
      check_frame    <= '0;
      clear_previous <= 1'b0;
      had_boundary   <= 1'b0;
      accepted       <= '0;
      frame_lost     <= '0;
    end else begin
      table_step <= {table_step[2:0], boundary && !feed_sample[7] && !scrubbing};
      frame_lost <= '0;
      if (!active) begin
        had_boundary <= 1'b0;
        accepted     <= '0;
      end else if (boundary) begin
        had_boundary <= 1'b1;
        if (!feed_sample[7]) begin
          check_slot     <= frame_index[SLOT_BITS-1:0];
          check_frame    <= frame_index[30:0];
          clear_previous <= had_boundary;
          accepted       <= '0;
        end
      end
      if (table_step[1])
        accepted[0] <= table_entry == {1'b1, check_frame};
      if (table_step[2])
        accepted[1] <= table_entry == {1'b1, check_frame};
      if (table_step[3])
        frame_lost <= ~accepted;
    end

  // frame record, taken over by the output at its start
  logic [13:0] record_second;
  logic        record_first;
  logic        record_parity;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      record_second <= '0;
      record_first  <= 1'b0;
      record_parity <= 1'b0;
    end else if (boundary) begin
      record_second <= feed_second[13:0];
      record_first  <= feed_sample == 23'd0;
      record_parity <= feed_sample[7];
    end

  // local read base: u = k - (H - I_f), taken in one wrap
  logic [20:0] boundary_index;
  logic [5:0]  boundary_tag;
  logic [1:0]  boundary_pass;
  logic [32:0] lag;
  logic        lag_bad;
  logic [21:0] base_difference;
  logic        local_base_valid;
  logic [20:0] local_base_index;
  logic [5:0]  local_base_tag;
  logic [1:0]  local_base_pass;
  logic        local_base_skip;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      boundary_index   <= '0;
      boundary_tag     <= '0;
      boundary_pass    <= '0;
      lag              <= '0;
      lag_bad          <= 1'b0;
      base_difference  <= '0;
      local_base_valid <= 1'b0;
      local_base_index <= '0;
      local_base_tag   <= '0;
      local_base_pass  <= '0;
      local_base_skip  <= 1'b0;
    end else begin
      if (boundary) begin
        boundary_index <= write_index;
        boundary_tag   <= write_tag;
        boundary_pass  <= write_pass;
      end
      if (eval_step == 5'd2)
        lag <= {10'd0, latency_run} - {run_delay[63], run_delay[63:32]};
      if (eval_step == 5'd3) begin
        lag_bad         <= lag[32] || lag == 33'd0 || lag > 33'(LAST_ADDRESS);
        base_difference <= {1'b0, boundary_index} - {1'b0, lag[20:0]};
      end
      if (eval_step == 5'd4) begin
        local_base_valid <= 1'b1;
        local_base_skip  <= lag_bad;
        if (base_difference[21]) begin
          local_base_index <= base_difference[20:0] + 21'(LOCAL_RING_WORDS);
          local_base_tag   <= boundary_tag - 1'b1;
          local_base_pass  <= (boundary_pass == 2'd0) ? PASS_NEGATIVE : (boundary_pass == 2'd1) ? PASS_FIRST : PASS_LATER;
        end else begin
          local_base_index <= base_difference[20:0];
          local_base_tag   <= boundary_tag;
          local_base_pass  <= (boundary_pass == 2'd0) ? PASS_FIRST : PASS_LATER;
        end
      end else if (local_take)
        local_base_valid <= 1'b0;
      if (!active)
        local_base_valid <= 1'b0;
    end

  // remote read base
  logic                 remote_base_valid;
  logic [SLOT_BITS-1:0] remote_base_slot;
  logic                 remote_base_half;
  logic [6:0]           remote_base_tag;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      remote_base_valid <= 1'b0;
      remote_base_slot  <= '0;
      remote_base_half  <= 1'b0;
      remote_base_tag   <= '0;
    end else if (!active)
      remote_base_valid <= 1'b0;
    else if (boundary) begin
      remote_base_valid <= 1'b1;
      remote_base_slot  <= frame_index[SLOT_BITS-1:0];
      remote_base_half  <= feed_sample[7];
      remote_base_tag   <= frame_index[SLOT_BITS+6:SLOT_BITS];
    end else if (remote_take)
      remote_base_valid <= 1'b0;

  // output time line, OUTPUT_DELAY cycles behind the frame boundary
  logic       out_pending;
  logic [6:0] out_wait;
  logic       out_run;
  logic [3:0] out_phase;
  logic [6:0] out_sample;
  logic [31:0] out_tag;
  logic       out_parity;
  logic [1:0] out_accepted;
  logic       consume_local;
  logic       consume_remote;
  logic [7:0] local_next;
  logic [7:0] remote_next;

  assign consume_local  = out_run && out_phase == 4'd0;
  assign consume_remote = out_run && !out_sample[0] && (out_phase == 4'd0 || out_phase == 4'd1);

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      out_pending  <= 1'b0;
      out_wait     <= '0;
      out_run      <= 1'b0;
      out_phase    <= '0;
      out_sample   <= '0;
      out_tag      <= '0;
      out_parity   <= 1'b0;
      out_accepted <= '0;
      local_next   <= '0;
      remote_next  <= '0;
    end else if (!active) begin
      out_pending <= 1'b0;
      out_run     <= 1'b0;
      local_next  <= '0;
      remote_next <= '0;
    end else begin
      if (boundary) begin
        out_pending <= 1'b1;
        out_wait    <= 7'(OUTPUT_DELAY - 2);
      end else if (out_pending)
        out_wait <= out_wait - 1'b1;

      if (out_pending && out_wait == 7'd0) begin
        out_pending  <= 1'b0;
        out_run      <= 1'b1;
        out_phase    <= '0;
        out_sample   <= '0;
        out_tag      <= {1'b0, record_first, record_second, frame_tau};
        out_parity   <= record_parity;
        out_accepted <= accepted;
      end else if (out_run) begin
        out_phase <= (out_phase == 4'd9) ? 4'd0 : out_phase + 1'b1;
        if (out_phase == 4'd9) begin
          out_sample <= out_sample + 1'b1;
          if (out_sample == 7'd127)
            out_run <= 1'b0;
        end
      end

      if (consume_local)
        local_next <= local_next + 1'b1;
      if (consume_remote && out_phase == 4'd1)
        remote_next <= remote_next + 1'b1;
    end

  // read distance flags: below zero, nearer than the give-up limit, beyond the lookahead
  function automatic logic [2:0] distance_flags(input logic [7:0] distance, input logic [7:0] nearest,
                                                input logic [7:0] farthest);
    return {distance[7], distance < nearest, distance > farthest};
  endfunction

  // Both read queues hold more entries than can wait at once (LOCAL_AHEAD + 1 words local,
  // 2 (REMOTE_AHEAD + 1) remote), so neither has a full flag. Every term of lr_valid and
  // rr_valid is a register, and an issue reaches a register only through a final select.

  // local reads: one word per sample time, in order
  localparam int LQ_BITS = 4;

  logic                 local_busy;
  logic [7:0]           local_left;
  logic [7:0]           local_item;
  logic [20:0]          local_index;
  logic [5:0]           local_tag;
  logic [1:0]           local_pass;
  logic                 local_skip;
  logic                 local_behind;
  logic                 local_issue;
  logic                 local_advance;
  logic                 local_ok;
  logic [6:0]           local_quiet;
  logic                 local_quiet_done;

  logic [7:0]           local_gap;
  logic                 local_gap_negative;
  logic                 local_gap_near;
  logic                 local_gap_far;
  logic [7:0]           local_gap_next;
  logic [2:0]           local_flags_next;

  logic [LQ_BITS:0]     lq_alloc;
  logic [LQ_BITS:0]     lq_alloc_next;
  logic [LQ_BITS:0]     lq_resp;
  logic [LQ_BITS:0]     lq_head;
  logic [14:0]          lq_meta [2 ** LQ_BITS];
  logic [71:0]          lq_data [2 ** LQ_BITS];
  logic [14:0]          lq_head_meta;
  logic [71:0]          lq_head_data;
  logic                 lq_match;
  logic                 local_miss;
  logic                 local_hit;

  assign local_take   = !local_busy && local_base_valid;
  assign local_behind = local_gap_negative || (out_run && local_gap_near);
  assign lr_valid     = local_busy && !local_skip && !local_behind && !local_gap_far && local_quiet_done;
  assign lr_addr      = local_index;
  assign local_issue  = lr_valid && lr_ready;
  assign local_advance = local_issue || (local_busy && local_behind);
  assign local_ok     = local_pass == PASS_LATER
                        || (local_pass == PASS_FIRST && (!local_hole_valid || local_index > local_hole));

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      local_busy  <= 1'b0;
      local_left  <= '0;
      local_item  <= '0;
      local_index <= '0;
      local_tag   <= '0;
      local_pass  <= '0;
      local_skip  <= 1'b0;
    end else if (!active) begin
      local_busy <= 1'b0;
      local_item <= '0;
    end else if (local_take) begin
      local_busy  <= 1'b1;
      local_left  <= 8'd128;
      local_index <= local_base_index;
      local_tag   <= local_base_tag;
      local_pass  <= local_base_pass;
      local_skip  <= local_base_skip;
    end else if (local_advance) begin
      local_item <= local_item + 1'b1;
      local_left <= local_left - 1'b1;
      if (local_left == 8'd1)
        local_busy <= 1'b0;
      if (local_index == LAST_ADDRESS) begin
        local_index <= '0;
        local_tag   <= local_tag + 1'b1;
        if (local_pass != PASS_LATER)
          local_pass <= local_pass + 1'b1;
      end else
        local_index <= local_index + 1'b1;
    end

  // local distance, local_item - local_next
  always_comb begin
    local_gap_next   = local_gap;
    local_flags_next = distance_flags(local_gap, 8'(LOCAL_NEAREST), 8'(LOCAL_AHEAD));
    if (local_advance && !consume_local) begin
      local_gap_next   = local_gap + 8'd1;
      local_flags_next = distance_flags(local_gap + 8'd1, 8'(LOCAL_NEAREST), 8'(LOCAL_AHEAD));
    end else if (consume_local && !local_advance) begin
      local_gap_next   = local_gap - 8'd1;
      local_flags_next = distance_flags(local_gap - 8'd1, 8'(LOCAL_NEAREST), 8'(LOCAL_AHEAD));
    end
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      local_gap <= '0;
      {local_gap_negative, local_gap_near, local_gap_far} <= distance_flags(8'd0, 8'(LOCAL_NEAREST), 8'(LOCAL_AHEAD));
    end else if (!active) begin
      local_gap <= '0;
      {local_gap_negative, local_gap_near, local_gap_far} <= distance_flags(8'd0, 8'(LOCAL_NEAREST), 8'(LOCAL_AHEAD));
    end else begin
      local_gap <= local_gap_next;
      {local_gap_negative, local_gap_near, local_gap_far} <= local_flags_next;
    end

  assign lq_head_meta = lq_meta[lq_head[LQ_BITS-1:0]];
  assign lq_head_data = lq_data[lq_head[LQ_BITS-1:0]];
  assign lq_match     = lq_head != lq_alloc && lq_head_meta[14:7] == local_next;
  assign local_hit    = consume_local && lq_match && lq_head != lq_resp;
  assign local_miss   = consume_local && lq_match && lq_head == lq_resp;
  assign lq_alloc_next = local_issue ? lq_alloc + 1'b1 : lq_alloc;

  always_ff @(posedge proc_clk)
    if (local_issue)
      lq_meta[lq_alloc[LQ_BITS-1:0]] <= {local_item, local_tag, local_ok};

  always_ff @(posedge proc_clk)
    if (lr_rdata_valid && lq_resp != lq_alloc && !local_miss)
      lq_data[lq_resp[LQ_BITS-1:0]] <= lr_rdata;

  // A read that has not returned when its sample is due is taken as lost with
  // every read behind it, and no read is issued for QUIET_CYCLES, because the
  // SRAM crossing drops its queues when it is reset.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      lq_alloc         <= '0;
      lq_resp          <= '0;
      lq_head          <= '0;
      local_quiet      <= '0;
      local_quiet_done <= 1'b1;
    end else if (local_miss || !active) begin
      lq_alloc         <= lq_alloc_next;
      lq_resp          <= lq_alloc_next;
      lq_head          <= lq_alloc_next;
      local_quiet      <= active ? 7'(QUIET_CYCLES) : 7'd0;
      local_quiet_done <= !active;
    end else begin
      lq_alloc <= lq_alloc_next;
      if (lr_rdata_valid && lq_resp != lq_alloc)
        lq_resp <= lq_resp + 1'b1;
      if (local_hit)
        lq_head <= lq_head + 1'b1;
      if (local_quiet != 7'd0)
        local_quiet <= local_quiet - 1'b1;
      local_quiet_done <= local_quiet[6:1] == 6'd0;
    end

  // remote reads: one word per two sample times and band, bands alternating
  localparam int RQ_BITS = 5;

  logic                 remote_busy;
  logic [6:0]           remote_left;
  logic [7:0]           remote_item;
  logic                 remote_band;
  logic [5:0]           remote_pair;
  logic [SLOT_BITS-1:0] remote_slot;
  logic                 remote_half;
  logic [6:0]           remote_tag;
  logic                 remote_behind;
  logic                 remote_closed;
  logic                 remote_issue;
  logic                 remote_advance;
  logic [6:0]           remote_quiet;
  logic                 remote_quiet_done;

  logic [7:0]           remote_gap;
  logic                 remote_gap_negative;
  logic                 remote_gap_near;
  logic                 remote_gap_far;
  logic                 remote_gap_up;
  logic                 remote_gap_down;
  logic [7:0]           remote_gap_next;
  logic [2:0]           remote_flags_next;

  logic [SLOT_BITS-1:0] remote_slot_following;
  logic [SLOT_BITS-1:0] frame_slot_following;
  logic [7:0]           sample_following;

  logic [RQ_BITS:0]     rq_alloc;
  logic [RQ_BITS:0]     rq_alloc_next;
  logic [RQ_BITS:0]     rq_resp;
  logic [RQ_BITS:0]     rq_head;
  logic [15:0]          rq_meta [2 ** RQ_BITS];
  logic [71:0]          rq_data [2 ** RQ_BITS];
  logic [15:0]          rq_head_meta;
  logic [71:0]          rq_head_data;
  logic                 rq_match;
  logic                 remote_miss;
  logic                 remote_hit;

  assign remote_take   = !remote_busy && remote_base_valid;
  assign remote_behind = remote_gap_negative || (out_run && remote_gap_near) || remote_closed;
  assign rr_valid      = remote_busy && !remote_behind && !remote_gap_far && remote_quiet_done;
  assign rr_addr       = REMOTE_BASE + 21'({remote_band, remote_slot, remote_half, remote_pair});
  assign remote_issue  = rr_valid && rr_ready;
  assign remote_advance = remote_issue || (remote_busy && remote_behind);

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      remote_busy <= 1'b0;
      remote_left <= '0;
      remote_item <= '0;
      remote_band <= 1'b0;
      remote_pair <= '0;
      remote_slot <= '0;
      remote_half <= 1'b0;
      remote_tag  <= '0;
    end else if (!active) begin
      remote_busy <= 1'b0;
      remote_item <= '0;
      remote_band <= 1'b0;
    end else if (remote_take) begin
      remote_busy <= 1'b1;
      remote_left <= 7'd64;
      remote_band <= 1'b0;
      remote_pair <= '0;
      remote_slot <= remote_base_slot;
      remote_half <= remote_base_half;
      remote_tag  <= remote_base_tag;
    end else if (remote_advance) begin
      remote_band <= !remote_band;
      if (remote_band) begin
        remote_item <= remote_item + 1'b1;
        remote_pair <= remote_pair + 1'b1;
        remote_left <= remote_left - 1'b1;
        if (remote_left == 7'd1)
          remote_busy <= 1'b0;
      end
    end

  // Reads of frame F end with the last sample time before n_(F+1), when its slot may be
  // written again. The flag is set from the slot and time line of the next cycle.
  always_comb begin
    remote_slot_following = (active && remote_take) ? remote_base_slot : remote_slot;
    frame_slot_following  = frame_index[SLOT_BITS-1:0];
    sample_following      = feed_sample[7:0];
    if (running && !active) begin
      frame_slot_following = first_frame[SLOT_BITS-1:0];
      sample_following     = first_sample[7:0];
    end else if (running && phase == 4'd9) begin
      sample_following = next_sample[7:0];
      if (next_sample[7:0] == 8'd0)
        frame_slot_following = frame_index[SLOT_BITS-1:0] + 1'b1;
    end
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)
      remote_closed <= 1'b0;
    else
      remote_closed <= remote_slot_following != frame_slot_following || sample_following == 8'hFF;

  // remote distance in word pairs, remote_item - remote_next
  assign remote_gap_up   = remote_advance && remote_band;
  assign remote_gap_down = consume_remote && out_phase == 4'd1;

  always_comb begin
    remote_gap_next   = remote_gap;
    remote_flags_next = distance_flags(remote_gap, 8'(REMOTE_NEAREST), 8'(REMOTE_AHEAD));
    if (remote_gap_up && !remote_gap_down) begin
      remote_gap_next   = remote_gap + 8'd1;
      remote_flags_next = distance_flags(remote_gap + 8'd1, 8'(REMOTE_NEAREST), 8'(REMOTE_AHEAD));
    end else if (remote_gap_down && !remote_gap_up) begin
      remote_gap_next   = remote_gap - 8'd1;
      remote_flags_next = distance_flags(remote_gap - 8'd1, 8'(REMOTE_NEAREST), 8'(REMOTE_AHEAD));
    end
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      remote_gap <= '0;
      {remote_gap_negative, remote_gap_near, remote_gap_far} <= distance_flags(8'd0, 8'(REMOTE_NEAREST), 8'(REMOTE_AHEAD));
    end else if (!active) begin
      remote_gap <= '0;
      {remote_gap_negative, remote_gap_near, remote_gap_far} <= distance_flags(8'd0, 8'(REMOTE_NEAREST), 8'(REMOTE_AHEAD));
    end else begin
      remote_gap <= remote_gap_next;
      {remote_gap_negative, remote_gap_near, remote_gap_far} <= remote_flags_next;
    end

  assign rq_head_meta = rq_meta[rq_head[RQ_BITS-1:0]];
  assign rq_head_data = rq_data[rq_head[RQ_BITS-1:0]];
  assign rq_match     = rq_head != rq_alloc && rq_head_meta[15:8] == remote_next
                        && rq_head_meta[7] == out_phase[0];
  assign remote_hit   = consume_remote && rq_match && rq_head != rq_resp;
  assign remote_miss  = consume_remote && rq_match && rq_head == rq_resp;
  assign rq_alloc_next = remote_issue ? rq_alloc + 1'b1 : rq_alloc;

  always_ff @(posedge proc_clk)
    if (remote_issue)
      rq_meta[rq_alloc[RQ_BITS-1:0]] <= {remote_item, remote_band, remote_tag};

  always_ff @(posedge proc_clk)
    if (rr_rdata_valid && rq_resp != rq_alloc && !remote_miss)
      rq_data[rq_resp[RQ_BITS-1:0]] <= rr_rdata;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      rq_alloc          <= '0;
      rq_resp           <= '0;
      rq_head           <= '0;
      remote_quiet      <= '0;
      remote_quiet_done <= 1'b1;
    end else if (remote_miss || !active) begin
      rq_alloc          <= rq_alloc_next;
      rq_resp           <= rq_alloc_next;
      rq_head           <= rq_alloc_next;
      remote_quiet      <= active ? 7'(QUIET_CYCLES) : 7'd0;
      remote_quiet_done <= !active;
    end else begin
      rq_alloc <= rq_alloc_next;
      if (rr_rdata_valid && rq_resp != rq_alloc)
        rq_resp <= rq_resp + 1'b1;
      if (remote_hit)
        rq_head <= rq_head + 1'b1;
      if (remote_quiet != 7'd0)
        remote_quiet <= remote_quiet - 1'b1;
      remote_quiet_done <= remote_quiet[6:1] == 6'd0;
    end

`ifndef SYNTHESIS
  // each read register against the decode it replaces
  always @(posedge proc_clk or posedge proc_rst)
    if (!proc_rst && (local_gap != local_item - local_next
                      || {local_gap_negative, local_gap_near, local_gap_far}
                         != distance_flags(local_item - local_next, 8'(LOCAL_NEAREST), 8'(LOCAL_AHEAD))
                      || local_quiet_done != (local_quiet == 7'd0)))
      $fatal(1, "feeder: registered local read state differs from the counters it follows");

  always @(posedge proc_clk or posedge proc_rst)
    if (!proc_rst && (remote_gap != remote_item - remote_next
                      || {remote_gap_negative, remote_gap_near, remote_gap_far}
                         != distance_flags(remote_item - remote_next, 8'(REMOTE_NEAREST), 8'(REMOTE_AHEAD))
                      || remote_quiet_done != (remote_quiet == 7'd0)
                      || remote_closed != (remote_slot != frame_index[SLOT_BITS-1:0] || feed_sample[7:0] == 8'hFF)))
      $fatal(1, "feeder: registered remote read state differs from the counters it follows");

  always @(posedge proc_clk or posedge proc_rst)
    if (!proc_rst && ((local_issue && lq_alloc - lq_head == (LQ_BITS + 1)'(2 ** LQ_BITS))
                      || (remote_issue && rq_alloc - rq_head == (RQ_BITS + 1)'(2 ** RQ_BITS))))
      $fatal(1, "feeder: read issued into a full queue");

  // no remote read for a closed slot
  always @(posedge proc_clk or posedge proc_rst)
    if (!proc_rst && remote_issue
        && (remote_slot != frame_index[SLOT_BITS-1:0] || feed_sample[7:0] == 8'hFF))
      $fatal(1, "feeder: remote read issued for slot %0d after it closed", remote_slot);
`endif

  // words of the sample in output
  logic [63:0]      local_word;
  logic [1:0]       local_word_good;
  logic [1:0]       local_word_lost;
  logic [1:0][63:0] remote_word;
  logic [1:0]       remote_word_good;
  logic             local_word_found;

  // read in time, in a written pass, with its own tag
  assign local_word_found = local_hit && lq_head_meta[0] && lq_head_data[71:66] == lq_head_meta[6:1];

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      local_word       <= '0;
      local_word_good  <= '0;
      local_word_lost  <= '0;
      remote_word      <= '0;
      remote_word_good <= '0;
      read_miss        <= 1'b0;
    end else begin
      read_miss <= local_miss || remote_miss;
      for (int b = 0; b < 2; b++)
        local_word_lost[b] <= consume_local && local_word_found && !lq_head_data[64 + b];
      if (consume_local) begin
        local_word <= lq_head_data[63:0];
        for (int b = 0; b < 2; b++)
          local_word_good[b] <= local_word_found && lq_head_data[64 + b];
      end
      if (consume_remote) begin
        remote_word[out_phase[0]]      <= rq_head_data[63:0];
        remote_word_good[out_phase[0]] <= remote_hit && rq_head_data[71:65] == rq_head_meta[6:0]
                                          && rq_head_data[64];
      end
    end

  // Local words of a band with a matching tag and a clear valid bit, gathered over the two FFT
  // frames of frame F. The last local word of F is taken after n_(F+1), so the report comes in
  // the next frame, in cycle n_(F+1) + 89.
  logic       pair_first;
  logic       pair_last;
  logic [1:0] pair_lost;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
      pair_lost  <= '0;
      adc_lost   <= '0;
    end else begin
      pair_first <= consume_local && !out_parity && out_sample == 7'd0;
      pair_last  <= consume_local && out_parity && out_sample == 7'd127;
      if (!active)
        pair_lost <= '0;
      else if (pair_first)
        pair_lost <= local_word_lost;
      else
        pair_lost <= pair_lost | local_word_lost;
      adc_lost <= pair_last ? pair_lost | local_word_lost : 2'b00;
    end

  // channel samples: fringe phase, table index, rotation
  logic       emit;
  logic [2:0] emit_channel;
  logic [6:0] sample_reversed;
  logic       s1_valid;
  logic [2:0] s1_channel;
  logic       s1_start;
  logic [31:0] s1_tag;
  logic       s2_valid;
  logic [2:0] s2_channel;
  logic       s2_start;
  logic [31:0] s2_tag;

  assign emit         = out_run && out_phase >= 4'd2;
  assign emit_channel = 3'(out_phase - 4'd2);

  always_comb
    for (int i = 0; i < 7; i++)
      sample_reversed[i] = out_sample[6 - i];

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      s1_valid           <= 1'b0;
      s1_channel         <= '0;
      s1_start           <= 1'b0;
      s1_tag             <= '0;
      s2_valid           <= 1'b0;
      s2_channel         <= '0;
      s2_start           <= 1'b0;
      s2_tag             <= '0;
      pfb_in_valid       <= 1'b0;
      pfb_in_channel     <= '0;
      pfb_in_frame_start <= 1'b0;
      pfb_in_tag         <= '0;
    end else begin
      s1_valid           <= emit;
      s1_channel         <= emit_channel;
      s1_start           <= out_sample == 7'd0;
      s1_tag             <= out_tag;
      s2_valid           <= s1_valid;
      s2_channel         <= s1_channel;
      s2_start           <= s1_start;
      s2_tag             <= s1_tag;
      pfb_in_valid       <= s2_valid;
      pfb_in_channel     <= s2_channel;
      pfb_in_frame_start <= s2_valid && s2_start;
      pfb_in_tag         <= s2_tag;
    end

  // code times a table value: 00, 01, 10, 11 stand for -3, -1, +1, +3
  function automatic logic signed [10:0] scale(input logic [1:0] code, input logic signed [7:0] value);
    logic signed [10:0] wide;
    logic signed [10:0] magnitude;
    wide = {{3{value[7]}}, value};
    magnitude = (code == 2'b00 || code == 2'b11) ? (wide <<< 1) + wide : wide;
    return code[1] ? magnitude : -magnitude;
  endfunction

  for (genvar b = 0; b < 2; b++) begin : band
    logic [31:0] phase_now [8];
    logic [56:0] bank_entry;
    logic [31:0] theta;
    logic [8:0]  dither_sum;
    logic [5:0]  index;
    logic [3:0]  local_code;
    logic [3:0]  remote_code;

    logic        s1_local_good;
    logic [3:0]  s1_local_code;
    logic        s1_remote_good;
    logic [3:0]  s1_remote_code;
    logic [5:0]  s1_index;
    logic        s2_local_good;
    logic [3:0]  s2_local_code;
    logic        s2_remote_good;
    logic [3:0]  s2_remote_code;
    logic signed [7:0] s2_cos;
    logic signed [7:0] s2_sin;

    if (b == 0) begin : bank0
      assign bank_entry = start_bank0[{out_parity, emit_channel}];
    end else begin : bank1
      assign bank_entry = start_bank1[{out_parity, emit_channel}];
    end

    assign theta       = (out_sample == 7'd0) ? bank_entry[31:0] : phase_now[emit_channel];
    assign dither_sum  = {1'b0, theta[25:18]} + {1'b0, sample_reversed, 1'b1};
    assign index       = theta[31:26] + 6'(dither_sum > 9'd255);
    assign local_code  = local_word[32 * b + 4 * emit_channel +: 4];
    assign remote_code = remote_word[b][32 * out_sample[0] + 4 * emit_channel +: 4];

    always_ff @(posedge proc_clk)
      if (emit)
        phase_now[emit_channel] <= theta + {{7{bank_entry[56]}}, bank_entry[56:32]};

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        s1_local_good      <= 1'b0;
        s1_local_code      <= '0;
        s1_remote_good     <= 1'b0;
        s1_remote_code     <= '0;
        s1_index           <= '0;
        s2_local_good      <= 1'b0;
        s2_local_code      <= '0;
        s2_remote_good     <= 1'b0;
        s2_remote_code     <= '0;
        s2_cos             <= '0;
        s2_sin             <= '0;
        pfb_local_good[b]  <= 1'b0;
        pfb_local_re[b]    <= '0;
        pfb_local_im[b]    <= '0;
        pfb_remote_good[b] <= 1'b0;
        pfb_remote_re[b]   <= '0;
        pfb_remote_im[b]   <= '0;
      end else begin
        s1_local_good  <= local_word_good[b];
        s1_local_code  <= local_code;
        s1_remote_good <= remote_word_good[b] && out_accepted[b];
        s1_remote_code <= remote_code;
        s1_index       <= index;

        s2_local_good  <= s1_local_good;
        s2_local_code  <= s1_local_code;
        s2_remote_good <= s1_remote_good;
        s2_remote_code <= s1_remote_code;
        s2_cos         <= FR_COS(s1_index);
        s2_sin         <= FR_SIN(s1_index);

        pfb_local_good[b]  <= s2_local_good;
        pfb_local_re[b]    <= s2_local_good ? {s2_local_code[1:0], 1'b1} - 3'd4 : 3'd0;
        pfb_local_im[b]    <= s2_local_good ? {s2_local_code[3:2], 1'b1} - 3'd4 : 3'd0;
        pfb_remote_good[b] <= s2_remote_good;
        if (s2_remote_good) begin
          pfb_remote_re[b] <= scale(s2_remote_code[1:0], s2_cos) + scale(s2_remote_code[3:2], s2_sin);
          pfb_remote_im[b] <= scale(s2_remote_code[3:2], s2_cos) - scale(s2_remote_code[1:0], s2_sin);
        end else begin
          pfb_remote_re[b] <= '0;
          pfb_remote_im[b] <= '0;
        end
      end
  end

endmodule
