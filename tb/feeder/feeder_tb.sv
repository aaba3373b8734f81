`timescale 1ns / 1ps

module feeder_tb;

  parameter int SEED = 1;

  localparam int CYCLES_PER_SECOND = 25_600;
  localparam int LOCAL_RING_WORDS = 3_072;
  localparam int REMOTE_RING_SAMPLES = 1_024;
  localparam int MEMORY_WORDS = LOCAL_RING_WORDS + REMOTE_RING_SAMPLES;
  localparam int PARTIAL_FRAME = 1_024;
  // a remote read of frame F is issued in cycle n_(F+1) - 10 at the latest; frame_cycle is the cycle
  // in which feed_frame first shows F
  localparam int LAST_REMOTE_READ = 10 * 256 - 10;
  // late_segment_frame comes in g_f + 3 and adc_lost in n_(F+1) + 89, counted here from n_F + 1
  localparam int LATE_FRAME_CYCLE = 2;
  localparam int ADC_LOST_CYCLE = 88;

  logic proc_clk = 1'b0;
  logic proc_rst = 1'b1;

  always #5 proc_clk = ~proc_clk;

  // time base and configuration
  logic        running = 1'b0;
  logic [29:0] start_second = '0;
  logic [22:0] latency = '0;

  // channel words
  logic [1:0]       chan_valid = '0;
  logic [1:0][31:0] chan_word = '0;
  logic [1:0]       chan_band_valid = '0;
  logic [22:0]      chan_sample_in_second = '0;
  logic [29:0]      chan_second = '0;

  // segment slots, read one channel a cycle like a register file
  logic [1:0]        slot_arm = '0;
  logic [1:0][29:0]  slot_start_second = '0;
  logic [1:0][15:0]  slot_start_frame = '0;
  logic [1:0][63:0]  slot_delay = '0;
  logic [1:0][63:0]  slot_delay_rate = '0;
  logic [1:0][63:0]  slot_delay_accel = '0;
  logic [3:0]        slot_channel;
  logic [1:0][47:0]  slot_phase = '0;
  logic [1:0][47:0]  slot_phase_rate = '0;
  logic [1:0][47:0]  slot_phase_accel = '0;
  logic [1:0]        slot_armed;
  logic              current_slot;
  logic              segment_late;
  logic              late_segment_frame;
  logic [47:0]       phase_register [2][16];
  logic [47:0]       phase_rate_register [2][16];
  logic [47:0]       phase_accel_register [2][16];

  always @(posedge proc_clk)
    for (int s = 0; s < 2; s++) begin
      slot_phase[s]       <= phase_register[s][slot_channel];
      slot_phase_rate[s]  <= phase_rate_register[s][slot_channel];
      slot_phase_accel[s] <= phase_accel_register[s][slot_channel];
    end

  // frame table writes
  logic        ft_write = 1'b0;
  logic        ft_band = 1'b0;
  logic [7:0]  ft_slot = '0;
  logic [30:0] ft_frame = '0;
  logic [31:0] feed_frame;
  logic [1:0]  frame_lost;
  logic [1:0]  adc_lost;

  // ring ports
  logic        lw_valid, lw_ready = 1'b0;
  logic [20:0] lw_addr;
  logic [71:0] lw_data;
  logic        lr_valid, lr_ready = 1'b0;
  logic [20:0] lr_addr;
  logic        lr_rdata_valid = 1'b0;
  logic [71:0] lr_rdata = '0;
  logic        rr_valid, rr_ready = 1'b0;
  logic [20:0] rr_addr;
  logic        rr_rdata_valid = 1'b0;
  logic [71:0] rr_rdata = '0;
  logic        local_hole_valid;
  logic [20:0] local_hole;
  logic        write_drop;
  logic        read_miss;

  // filter bank inputs
  logic             pfb_in_valid;
  logic [2:0]       pfb_in_channel;
  logic             pfb_in_frame_start;
  logic [31:0]      pfb_in_tag;
  logic [1:0]       pfb_local_good;
  logic [1:0][2:0]  pfb_local_re;
  logic [1:0][2:0]  pfb_local_im;
  logic [1:0]       pfb_remote_good;
  logic [1:0][10:0] pfb_remote_re;
  logic [1:0][10:0] pfb_remote_im;

  local_writer #(.LOCAL_RING_WORDS(LOCAL_RING_WORDS)) writer (
    .proc_clk, .proc_rst, .running, .start_second,
    .chan_valid, .chan_word, .chan_band_valid, .chan_sample_in_second, .chan_second,
    .lw_valid, .lw_ready, .lw_addr, .lw_data,
    .local_hole_valid, .local_hole, .write_drop);

  feeder #(
    .CYCLES_PER_SECOND(CYCLES_PER_SECOND),
    .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES)
  ) dut (.*);

  // deterministic random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678 ^ SEED;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // SRAM model: a request queue per port, one access a cycle, in-order reads
  // with 3 to 15 cycles of latency, random refusals and outages
  logic [71:0] memory [MEMORY_WORDS];
  logic [92:0] write_queue [$];
  logic [20:0] local_queue [$];
  logic [20:0] remote_queue [$];
  logic [71:0] local_return [$];
  int          local_due [$];
  logic [71:0] remote_return [$];
  int          remote_due [$];
  int          last_local_due;
  int          last_remote_due;
  int          outage_left;
  int          frame_cycle;
  int          latest_read;
  int          stall_left;
  bit          stalled;
  int          turn;
  int          cycle;

  task automatic drop_requests();
    write_queue.delete();
    local_queue.delete();
    remote_queue.delete();
    local_return.delete();
    local_due.delete();
    remote_return.delete();
    remote_due.delete();
  endtask

  task automatic memory_cycle(input bit stray);
    int unsigned pick;
    int latency_cycles;
    logic [92:0] request;

    lw_ready = outage_left == 0 && !proc_rst && write_queue.size() < 4 && next_random() % 8 != 0;
    lr_ready = outage_left == 0 && stall_left == 0 && !proc_rst && local_queue.size() < 4 && next_random() % 8 != 0;
    rr_ready = outage_left == 0 && stall_left == 0 && !proc_rst && remote_queue.size() < 4 && next_random() % 8 != 0;
    if (lw_valid && lw_ready) write_queue.push_back({lw_addr, lw_data});
    if (lr_valid && lr_ready) local_queue.push_back(lr_addr);
    if (rr_valid && rr_ready) begin
      remote_queue.push_back(rr_addr);
      // a remote read belongs to the frame the feeder is in
      if ((rr_addr - LOCAL_RING_WORDS) / 128 % (REMOTE_RING_SAMPLES / 256) != feed_frame % (REMOTE_RING_SAMPLES / 256))
        report($sformatf("remote read of address %0d in feeder frame %0d", rr_addr, feed_frame));
      if (cycle - frame_cycle > latest_read) latest_read = cycle - frame_cycle;
      if (cycle - frame_cycle > LAST_REMOTE_READ)
        report($sformatf("remote read of frame %0d %0d cycles into it", feed_frame, cycle - frame_cycle));
    end

    if (outage_left == 0 && next_random() % 5 != 0) begin
      pick = 0;
      for (int i = 0; i < 3 && pick == 0; i++) begin
        turn = (turn + 1) % 3;
        if (turn == 0 && write_queue.size() != 0) begin
          request = write_queue.pop_front();
          memory[request[92:72]] = request[71:0];
          pick = 1;
        end else if (turn == 1 && local_queue.size() != 0) begin
          latency_cycles = 3 + next_random() % 13;
          last_local_due = (cycle + latency_cycles > last_local_due) ? cycle + latency_cycles : last_local_due + 1;
          local_return.push_back(memory[local_queue.pop_front()]);
          local_due.push_back(last_local_due);
          pick = 1;
        end else if (turn == 2 && remote_queue.size() != 0) begin
          latency_cycles = 3 + next_random() % 13;
          last_remote_due = (cycle + latency_cycles > last_remote_due) ? cycle + latency_cycles : last_remote_due + 1;
          remote_return.push_back(memory[remote_queue.pop_front()]);
          remote_due.push_back(last_remote_due);
          pick = 1;
        end
      end
    end

    lr_rdata_valid = 1'b0;
    rr_rdata_valid = 1'b0;
    if (stray) begin
      lr_rdata_valid = 1'b1;
      lr_rdata = {next_random(), next_random(), 8'h5A};
      rr_rdata_valid = 1'b1;
      rr_rdata = {next_random(), next_random(), 8'hA5};
    end else begin
      if (local_due.size() != 0 && local_due[0] <= cycle) begin
        lr_rdata_valid = 1'b1;
        lr_rdata = local_return.pop_front();
        void'(local_due.pop_front());
      end
      if (remote_due.size() != 0 && remote_due[0] <= cycle) begin
        rr_rdata_valid = 1'b1;
        rr_rdata = remote_return.pop_front();
        void'(remote_due.pop_front());
      end
    end
    if (outage_left != 0)
      outage_left--;
    if (stall_left != 0)
      stall_left--;
  endtask

  // expected samples and events
  int expected_file;
  int events_file;
  int errors;
  int compared;
  int dont_care;
  int events_seen;
  int shown;
  int misses;
  int drops;
  logic [31:0] last_feed;

  task automatic report(input string text);
    errors++;
    if (shown++ < 20) $display("  cycle %0d: %s", cycle, text);
  endtask

  task automatic check_sample();
    string line;
    int channel, start, good [4], re [4], im [4], local_dont_care, remote_dont_care;
    logic [31:0] tag;
    if ($fgets(line, expected_file) == 0 || line.substr(0, 4) == "epoch") begin
      report($sformatf("output channel %0d beyond the expected samples", pfb_in_channel));
      return;
    end
    void'($sscanf(line, "%d %d %h %d %d %d %d %d %d %d %d %d %d %d %d %d %d", channel, start, tag,
                  good[0], re[0], im[0], good[1], re[1], im[1], good[2], re[2], im[2], good[3], re[3], im[3],
                  local_dont_care, remote_dont_care));
    compared++;
    if (pfb_in_channel != 3'(channel) || pfb_in_frame_start != start[0] || pfb_in_tag != tag) begin
      report($sformatf("sample %0d: channel %0d start %0d tag %08h, expected %0d %0d %08h", compared,
                       pfb_in_channel, pfb_in_frame_start, pfb_in_tag, channel, start, tag));
      return;
    end
    if (local_dont_care != 0 || remote_dont_care != 0)
      dont_care++;
    for (int b = 0; b < 2; b++) begin
      if (local_dont_care == 0 && (pfb_local_good[b] != good[b][0] || pfb_local_re[b] != 3'(re[b])
                                   || pfb_local_im[b] != 3'(im[b])))
        report($sformatf("sample %0d band %0d local: good %0d (%0d, %0d), expected %0d (%0d, %0d)", compared, b,
                         pfb_local_good[b], $signed(pfb_local_re[b]), $signed(pfb_local_im[b]), good[b], re[b], im[b]));
      if (remote_dont_care == 0 && (pfb_remote_good[b] != good[2 + b][0] || pfb_remote_re[b] != 11'(re[2 + b])
                                    || pfb_remote_im[b] != 11'(im[2 + b])))
        report($sformatf("sample %0d band %0d remote: good %0d (%0d, %0d), expected %0d (%0d, %0d)", compared, b,
                         pfb_remote_good[b], $signed(pfb_remote_re[b]), $signed(pfb_remote_im[b]),
                         good[2 + b], re[2 + b], im[2 + b]));
    end
  endtask

  task automatic check_event(input string seen);
    string line;
    string wanted;
    if ($fgets(line, events_file) == 0)
      wanted = "(end)";
    else
      wanted = line.substr(0, line.len() - 2);
    events_seen++;
    if (wanted != seen)
      report($sformatf("event '%s', expected '%s'", seen, wanted));
  endtask

  // at a reset and at the end, the rest of the epoch is dropped: at most one frame of samples, no events
  task automatic close_epoch();
    string line;
    int skipped;
    skipped = 0;
    while ($fgets(line, expected_file) != 0 && line.substr(0, 4) != "epoch")
      skipped++;
    if (skipped > PARTIAL_FRAME)
      report($sformatf("%0d expected samples never came", skipped));
    skipped = 0;
    while ($fgets(line, events_file) != 0 && line.substr(0, 4) != "epoch") begin
      skipped++;
      if (skipped <= 3) report($sformatf("expected event '%s' never came", line.substr(0, line.len() - 2)));
    end
  endtask

  task automatic observe();
    if (proc_rst)
      return;
    if (pfb_in_valid)
      check_sample();
    if (feed_frame != last_feed && feed_frame != 32'd0) begin
      check_event($sformatf("feed %0d", feed_frame));
      frame_cycle = cycle;
    end
    last_feed = feed_frame;
    if (segment_late)
      check_event("late");
    if (late_segment_frame) begin
      check_event("late frame");
      if ((cycle - frame_cycle) % 1280 != LATE_FRAME_CYCLE)
        report($sformatf("late_segment_frame %0d cycles after feed_frame changed", cycle - frame_cycle));
    end
    for (int b = 0; b < 2; b++)
      if (frame_lost[b])
        check_event($sformatf("lost %0d %0d", feed_frame, b));
    // reported in the frame after the one whose local words it covers
    for (int b = 0; b < 2; b++)
      if (adc_lost[b])
        check_event($sformatf("adc_lost %0d %0d", feed_frame - 1, b));
    if (adc_lost != 2'b00 && cycle - frame_cycle != ADC_LOST_CYCLE)
      report($sformatf("adc_lost %0d cycles after feed_frame changed", cycle - frame_cycle));
    if (read_miss)
      misses++;
    if (write_drop)
      drops++;
  endtask

  // stimulus
  int    stimulus_file;
  string pending_line;
  int    pending_cycle;
  int    reset_left;

  task automatic apply(input string line, output bit finished, inout bit stray);
    int at, slot, channel, value [8];
    string kind;
    logic [63:0] wide [3];
    logic [71:0] word;
    finished = 1'b0;
    void'($sscanf(line, "%d %s", at, kind));
    if (kind == "reset") begin
      void'($sscanf(line, "%d %s %d", at, kind, reset_left));
      proc_rst = 1'b1;
      running = 1'b0;
      drop_requests();
      close_epoch();
    end else if (kind == "config") begin
      void'($sscanf(line, "%d %s %d %d", at, kind, value[0], value[1]));
      start_second = 30'(value[0]);
      latency = 23'(value[1]);
    end else if (kind == "run") begin
      void'($sscanf(line, "%d %s %d", at, kind, value[0]));
      running = value[0][0];
    end else if (kind == "slot") begin
      void'($sscanf(line, "%d %s %d %d %d %h %h %h", at, kind, slot, value[0], value[1], wide[0], wide[1], wide[2]));
      slot_start_second[slot] = 30'(value[0]);
      slot_start_frame[slot] = 16'(value[1]);
      slot_delay[slot] = wide[0];
      slot_delay_rate[slot] = wide[1];
      slot_delay_accel[slot] = wide[2];
    end else if (kind == "phase") begin
      void'($sscanf(line, "%d %s %d %d %h %h %h", at, kind, slot, channel, wide[0], wide[1], wide[2]));
      phase_register[slot][channel] = wide[0][47:0];
      phase_rate_register[slot][channel] = wide[1][47:0];
      phase_accel_register[slot][channel] = wide[2][47:0];
    end else if (kind == "arm") begin
      void'($sscanf(line, "%d %s %d", at, kind, slot));
      slot_arm[slot] = 1'b1;
    end else if (kind == "chan") begin
      void'($sscanf(line, "%d %s %h %h %d %d %d %d", at, kind, wide[0], wide[1], value[0], value[1], value[2],
                    value[3]));
      chan_valid = 2'b11;
      chan_word[0] = wide[0][31:0];
      chan_word[1] = wide[1][31:0];
      chan_band_valid = {value[1][0], value[0][0]};
      chan_sample_in_second = 23'(value[2]);
      chan_second = 30'(value[3]);
    end else if (kind == "word") begin
      void'($sscanf(line, "%d %s %d %h", at, kind, value[0], word));
      memory[value[0]] = word;
    end else if (kind == "ft") begin
      void'($sscanf(line, "%d %s %d %d %d", at, kind, value[0], value[1], value[2]));
      ft_write = 1'b1;
      ft_band = value[0][0];
      ft_slot = 8'(value[1]);
      ft_frame = 31'(value[2]);
    end else if (kind == "outage") begin
      void'($sscanf(line, "%d %s %d", at, kind, outage_left));
      drop_requests();
    end else if (kind == "stall") begin
      // read queues refuse requests, and the requests they hold are still served
      void'($sscanf(line, "%d %s %d", at, kind, stall_left));
      stalled = 1'b1;
    end else if (kind == "stray")
      stray = 1'b1;
    else if (kind == "end")
      finished = 1'b1;
    else
      report({"unknown stimulus: ", line});
  endtask

  initial begin
    bit finished;
    bit stray;
    string line;
    string directory;

    if (!$value$plusargs("DIRECTORY=%s", directory))
      directory = "build/feeder/vectors/tracking";
    $readmemh({directory, "/memory.hex"}, memory);
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    events_file = $fopen({directory, "/events.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0 || events_file == 0) begin
      $display("missing vectors in %s", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 16; c++) begin
        phase_register[s][c] = '0;
        phase_rate_register[s][c] = '0;
        phase_accel_register[s][c] = '0;
      end

    errors = 0;
    compared = 0;
    dont_care = 0;
    events_seen = 0;
    shown = 0;
    misses = 0;
    drops = 0;
    last_feed = '0;
    outage_left = 0;
    frame_cycle = 0;
    latest_read = 0;
    stall_left = 0;
    stalled = 1'b0;
    turn = 0;
    last_local_due = 0;
    last_remote_due = 0;
    reset_left = 4;
    cycle = 0;
    finished = 1'b0;
    pending_line = "";
    if ($fgets(pending_line, stimulus_file) != 0)
      void'($sscanf(pending_line, "%d", pending_cycle));

    while (!finished) begin
      @(negedge proc_clk);
      observe();

      chan_valid = '0;
      slot_arm = '0;
      ft_write = 1'b0;
      stray = 1'b0;
      if (reset_left != 0) begin
        reset_left--;
        proc_rst = reset_left != 0;
      end
      while (!finished && pending_line != "" && pending_cycle <= cycle) begin
        apply(pending_line, finished, stray);
        pending_line = "";
        if ($fgets(line, stimulus_file) != 0) begin
          pending_line = line;
          void'($sscanf(pending_line, "%d", pending_cycle));
        end
      end
      memory_cycle(stray);
      cycle++;
    end

    close_epoch();
    if (compared == 0 || events_seen == 0)
      report("nothing compared");
    // refused requests lose samples but drop no read, so no read may miss
    if (stalled && (misses != 0 || drops != 0))
      report($sformatf("%0d read misses and %0d dropped writes with the read queues held off", misses, drops));
    $display("%s: %0d samples compared (%0d partly excluded near outage edges), %0d events, %0d read misses, %0d dropped writes, %0d errors",
             directory, compared, dont_care, events_seen, misses, drops, errors);
    $display("latest remote read %0d cycles into its frame", latest_read);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
