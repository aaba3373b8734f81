  // request streams of the sram controller
  longint local_writes = 0;
  longint remote_writes = 0;
  longint local_reads = 0;
  longint remote_reads = 0;
  longint local_returns = 0;
  longint remote_returns = 0;
  longint write_dones = 0;

  // bad events, counted from the start of the run
  longint read_misses = 0;
  longint write_drops = 0;
  longint lost_frames = 0;
  longint local_holes = 0;
  longint bad_fcs = 0;
  longint other_drops = 0;
  longint late_drops = 0;
  longint early_drops = 0;
  longint duplicate_drops = 0;

  // sample inputs and spectrum outputs of the engines L0, R0, L1, R1
  longint engine_in [4];
  longint engine_good [4];
  longint engine_out [4];

  initial
    for (int e = 0; e < 4; e++) begin
      engine_in[e] = 0;
      engine_good[e] = 0;
      engine_out[e] = 0;
    end

  // load over the last 1 ms, proc side
  bit [2:0] proc_load [MS_PROC_CYCLES];
  longint proc_load_sum = 0;
  longint proc_load_peak = 0;
  longint proc_load_peak_cycle = 0;

  initial for (int i = 0; i < MS_PROC_CYCLES; i++) proc_load[i] = 0;

  always @(posedge proc_clk)
    if (cycle >= 0) begin
      int words;
      int position;
      words = (lw_valid && lw_ready ? 1 : 0) + (rw_valid && rw_ready ? 1 : 0) + (lr_valid && lr_ready ? 1 : 0)
              + (rr_valid && rr_ready ? 1 : 0);
      position = int'(cycle % MS_PROC_CYCLES);
      proc_load_sum = proc_load_sum + words - proc_load[position];
      proc_load[position] = 3'(words);
      if (cycle >= warm_cycles && cycle < warm_cycles + window_cycles && proc_load_sum > proc_load_peak) begin
        proc_load_peak = proc_load_sum;
        proc_load_peak_cycle = cycle;
      end

      if (in_window()) begin
        local_writes += (lw_valid && lw_ready ? 1 : 0);
        remote_writes += (rw_valid && rw_ready ? 1 : 0);
        local_reads += (lr_valid && lr_ready ? 1 : 0);
        remote_reads += (rr_valid && rr_ready ? 1 : 0);
        local_returns += (lr_rdata_valid ? 1 : 0);
        remote_returns += (rr_rdata_valid ? 1 : 0);
        write_dones += (rw_done ? 1 : 0);
        lost_frames += (frame_lost[0] ? 1 : 0) + (frame_lost[1] ? 1 : 0);
        local_holes += (local_hole_valid ? 1 : 0);
        for (int e = 0; e < 4; e++) begin
          engine_in[e] += (pfb_in_valid ? 1 : 0);
          engine_good[e] += (pfb_in_valid && engine_in_good[e] ? 1 : 0);
          engine_out[e] += (engine_out_valid[e] ? 1 : 0);
        end
      end

      read_misses += (read_miss ? 1 : 0);
      write_drops += (write_drop ? 1 : 0);
      bad_fcs += (frame_bad_fcs ? 1 : 0);
      other_drops += (frame_other ? 1 : 0);
      late_drops += (frame_late[0] ? 1 : 0) + (frame_late[1] ? 1 : 0);
      early_drops += (frame_early[0] ? 1 : 0) + (frame_early[1] ? 1 : 0);
      duplicate_drops += (frame_duplicate[0] ? 1 : 0) + (frame_duplicate[1] ? 1 : 0);
    end

  // bus cycles at the SRAM pins, as the devices see them on the forwarded clock
  bit     pin_load [MS_SRAM_CYCLES];
  longint pin_cycle = 0;
  longint pin_load_sum = 0;
  longint pin_load_peak = 0;
  longint pin_reads = 0;
  longint pin_writes = 0;
  longint pin_cycles = 0;
  logic   pin_last_active = 1'b0;

  initial for (int i = 0; i < MS_SRAM_CYCLES; i++) pin_load[i] = 0;

  always @(posedge sram_clk[0]) begin
    bit active;
    int position;
    active = sram_adv_ld ? pin_last_active : !sram_ce1_n;
    pin_last_active = active;
    position = int'(pin_cycle % MS_SRAM_CYCLES);
    pin_load_sum += (active ? 1 : 0) - (pin_load[position] ? 1 : 0);
    pin_load[position] = active;
    pin_cycle++;
    if (in_window()) begin
      pin_cycles++;
      if (active && sram_we_n) pin_reads++;
      if (active && !sram_we_n) pin_writes++;
      if (pin_load_sum > pin_load_peak) pin_load_peak = pin_load_sum;
    end
  end

  // the port 0 counters of the RTL: 13 data frames sent, 8 and 9 data frames accepted per band
  longint rtl_sent_start = 0;
  longint rtl_accepted_start [2] = '{0, 0};
  longint rtl_sent = 0;
  longint rtl_accepted [2] = '{0, 0};

  always @(posedge proc_clk) begin
    if (cycle == warm_cycles) begin
      rtl_sent_start = port0.counters.value[13];
      rtl_accepted_start[0] = port0.counters.value[8];
      rtl_accepted_start[1] = port0.counters.value[9];
    end
    if (cycle == warm_cycles + window_cycles) begin
      rtl_sent = (port0.counters.value[13] - rtl_sent_start) & 64'hFFFF_FFFF;
      rtl_accepted[0] = (port0.counters.value[8] - rtl_accepted_start[0]) & 64'hFFFF_FFFF;
      rtl_accepted[1] = (port0.counters.value[9] - rtl_accepted_start[1]) & 64'hFFFF_FFFF;
    end
  end

  // progress, every 1% of the run
  longint progress_step;

  initial progress_step = (stop_cycles + 99) / 100;

  always @(posedge proc_clk)
    if (cycle > 0 && cycle % progress_step == 0) begin
      $display("cycle %0d of %0d: %0d frames sent, %0d received, %0d lost", cycle, stop_cycles,
               tx_frames[0] + tx_frames[1], rx_frames[0] + rx_frames[1], lost_frames);
      $fflush();
    end

  // verdicts
  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input longint stated, input longint measured,
                                input longint low, input longint high);
    bit good;
    good = measured >= low && measured <= high;
    $display("%-34s %12s %12s  %s", name, $sformatf("%0d", stated), $sformatf("%0d", measured), good ? "pass" : "FAIL");
    if (good) passed++;
    else failed++;
  endfunction

  task automatic report();
    longint frame_margin;
    longint word_margin;
    longint burst_expected;

    // a frame or an FFT frame may fall either side of a window edge
    frame_margin = 1;
    word_margin = 256;
    burst_expected = 3 * MS_PROC_CYCLES / 10 + 128 * longint'(MS_PROC_CYCLES) * 100 / (LINE_SLOTS * 64);

    $display("window: cycles %0d to %0d (%0d cycles), stopped at %0d", warm_cycles, warm_cycles + window_cycles,
             window_cycles, cycle);
    $display("%-34s %12s %12s", "item", "stated", "measured");
    check("port 0 sent, thread 0", STATED_FRAMES, tx_window_frames[0], STATED_FRAMES - frame_margin,
          STATED_FRAMES + frame_margin);
    check("port 0 sent, thread 1", STATED_FRAMES, tx_window_frames[1], STATED_FRAMES - frame_margin,
          STATED_FRAMES + frame_margin);
    check("port 0 sent, thread 2", 1, tx_window_frames[2], 1, 1);
    check("port 0 received, thread 0", STATED_FRAMES, rx_window_frames[0], STATED_FRAMES - frame_margin,
          STATED_FRAMES + frame_margin);
    check("port 0 received, thread 1", STATED_FRAMES, rx_window_frames[1], STATED_FRAMES - frame_margin,
          STATED_FRAMES + frame_margin);
    check("RTL counter, data frames sent", 2 * STATED_FRAMES, rtl_sent, 2 * STATED_FRAMES - frame_margin,
          2 * STATED_FRAMES + frame_margin);
    check("RTL counter, accepted band 0", STATED_FRAMES, rtl_accepted[0], STATED_FRAMES - frame_margin,
          STATED_FRAMES + frame_margin);
    check("RTL counter, accepted band 1", STATED_FRAMES, rtl_accepted[1], STATED_FRAMES - frame_margin,
          STATED_FRAMES + frame_margin);
    check("local ring writes", STATED_RING_WORDS, local_writes, STATED_RING_WORDS - word_margin,
          STATED_RING_WORDS + word_margin);
    check("remote ring writes", STATED_RING_WORDS, remote_writes, STATED_RING_WORDS - word_margin,
          STATED_RING_WORDS + word_margin);
    check("local ring reads", STATED_RING_WORDS, local_reads, STATED_RING_WORDS - word_margin,
          STATED_RING_WORDS + word_margin);
    check("remote ring reads", STATED_RING_WORDS, remote_reads, STATED_RING_WORDS - word_margin,
          STATED_RING_WORDS + word_margin);
    check("remote writes completed", STATED_RING_WORDS, write_dones, STATED_RING_WORDS - word_margin,
          STATED_RING_WORDS + word_margin);
    check("local read words returned", STATED_RING_WORDS, local_returns, STATED_RING_WORDS - word_margin,
          STATED_RING_WORDS + word_margin);
    check("remote read words returned", STATED_RING_WORDS, remote_returns, STATED_RING_WORDS - word_margin,
          STATED_RING_WORDS + word_margin);
    check("SRAM words, all four streams", STATED_SRAM_WORDS,
          local_writes + remote_writes + local_reads + remote_reads,
          STATED_SRAM_WORDS - 4 * word_margin, STATED_SRAM_WORDS + 4 * word_margin);
    check("SRAM bus cycles with a word", STATED_SRAM_WORDS, pin_reads + pin_writes,
          STATED_SRAM_WORDS - 4 * word_margin, STATED_SRAM_WORDS + 4 * word_margin);
    check("largest load in 1 ms, requests", BURST_LIMIT, proc_load_peak, 0, BURST_LIMIT);
    check("largest load in 1 ms, bus", BURST_LIMIT, pin_load_peak, 0, BURST_LIMIT);
    check("line-rate run of frames", MS_PROC_CYCLES * 125 / (LINE_SLOTS * 80), longest_line_run,
          MS_PROC_CYCLES * 125 / (LINE_SLOTS * 80), 1 << 30);
    for (int e = 0; e < 4; e++) begin
      string name;
      name = $sformatf("engine %s%0d samples in", e % 2 ? "R" : "L", e / 2);
      check(name, STATED_ENGINE, engine_in[e], STATED_ENGINE - 8, STATED_ENGINE + 8);
      name = $sformatf("engine %s%0d good samples in", e % 2 ? "R" : "L", e / 2);
      check(name, STATED_ENGINE, engine_good[e], STATED_ENGINE - 8, STATED_ENGINE + 8);
      name = $sformatf("engine %s%0d bins out", e % 2 ? "R" : "L", e / 2);
      check(name, STATED_ENGINE, engine_out[e], STATED_ENGINE - 1024, STATED_ENGINE + 1024);
    end
    check("frames lost at the feeder", 0, lost_frames, 0, 0);
    check("read misses", 0, read_misses, 0, 0);
    check("local ring write drops", 0, write_drops, 0, 0);
    check("local ring holes", 0, local_holes, 0, 0);
    check("frames late, early or duplicate", 0, late_drops + early_drops + duplicate_drops, 0, 0);
    check("frames with a bad FCS or dropped", 0, bad_fcs + other_drops, 0, 0);
    check("frames dropped by the network", 0, network_drops, 0, 0);
    check("SRAM setup and hold errors", 0, sram_timing[0] + sram_timing[1], 0, 0);
    $display("line-rate arithmetic of the burst: %0d words in 1 ms; request peak at cycle %0d", burst_expected,
             proc_load_peak_cycle);
    $display("SRAM bus: %0d reads, %0d writes, %0d cycles in the window", pin_reads, pin_writes, pin_cycles);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  initial begin
    wait (cycle == stop_cycles);
    report();
    if (failed != 0) $fatal(1, "rates not met");
    $finish;
  end
