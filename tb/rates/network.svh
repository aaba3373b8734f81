  // network model
  localparam int STORE_BYTES = 1 << 22;
  localparam int LINE_SLOTS  = 1_122;

  logic [7:0] net_store [STORE_BYTES];
  longint     net_written = 0;
  longint     net_read = 0;
  longint     queue_release [$];
  int         queue_length [$];
  int         queue_thread [$];
  longint     network_drops = 0;

  function automatic int thread_of(input longint first, input int length);
    // VDIF word 3 carries the thread in bits 25:16, after preamble, Ethernet, IPv4 and UDP headers
    if (length < 8 + 42 + 16) return 7;
    return {net_store[(first + 65) % STORE_BYTES][1:0], net_store[(first + 64) % STORE_BYTES]};
  endfunction

  // transmit side, sampled on TXC, which the unit sends shifted by 2 ns
  logic [3:0] low_nibble;
  logic       enable_rise = 1'b0;
  bit         collecting = 1'b0;
  longint     frame_first = 0;
  longint     tx_frames [8];
  longint     tx_window_frames [8];

  initial
    for (int i = 0; i < 8; i++) begin
      tx_frames[i] = 0;
      tx_window_frames[i] = 0;
    end

  task automatic frame_sent();
    int     length;
    int     thread;
    longint due;
    length = int'(net_written - frame_first);
    thread = thread_of(frame_first, length);
    tx_frames[thread]++;
    if (in_window()) tx_window_frames[thread]++;
    // frames due inside the hold wait for its end and then leave back to back at line rate
    due = cycle + network_delay;
    if (due >= hold_start && due < hold_start + hold_cycles) due = hold_start + hold_cycles;
    if (net_written - net_read > STORE_BYTES / 2) begin
      network_drops++;
      net_written = frame_first;
      return;
    end
    queue_release.push_back(due);
    queue_length.push_back(length);
    queue_thread.push_back(thread);
  endtask

  always @(posedge txc) begin
    low_nibble = txd;
    enable_rise = tx_ctl;
    if (!tx_ctl && collecting) begin
      collecting = 1'b0;
      frame_sent();
    end
  end

  always @(negedge txc)
    if (enable_rise) begin
      if (!collecting) frame_first = net_written;
      net_store[net_written % STORE_BYTES] = {txd, low_nibble};
      net_written++;
      collecting = 1'b1;
    end

  // receive side: RXD centred on RXC, in-band link status between frames
  localparam logic [3:0] LINK_STATUS = 4'b1101;

  bit     rx_active = 1'b0;
  int     rx_position;
  int     rx_length;
  int     rx_thread;
  longint rx_first;
  longint slot = 0;
  longint free_slot = 0;
  longint last_start = -1;
  longint rx_frames [8];
  longint rx_window_frames [8];
  longint line_run = 0;
  longint longest_line_run = 0;
  longint line_rate_frames = 0;

  initial
    for (int i = 0; i < 8; i++) begin
      rx_frames[i] = 0;
      rx_window_frames[i] = 0;
    end

  initial begin
    logic [7:0] data;
    logic       valid;

    #4ns;
    forever begin
      if (!rx_active && queue_release.size() > 0 && queue_release[0] <= cycle && slot >= free_slot) begin
        rx_active = 1'b1;
        rx_position = 0;
        rx_length = queue_length.pop_front();
        rx_thread = queue_thread.pop_front();
        void'(queue_release.pop_front());
        rx_first = net_read;
        net_read += rx_length;

        // back-to-back starts are the line-rate burst
        if (last_start >= 0 && slot - last_start == LINE_SLOTS) begin
          line_run++;
          line_rate_frames++;
        end else begin
          line_run = 1;
        end
        if (line_run > longest_line_run) longest_line_run = line_run;
        last_start = slot;
      end

      if (rx_active) begin
        data = net_store[(rx_first + rx_position) % STORE_BYTES];
        valid = 1'b1;
        rx_position++;
        if (rx_position == rx_length) begin
          rx_active = 1'b0;
          free_slot = slot + 13 + throttle_bytes;
          rx_frames[rx_thread]++;
          if (in_window()) rx_window_frames[rx_thread]++;
        end
      end else begin
        data = {2{phy_rst_n ? LINK_STATUS : 4'd0}};
        valid = 1'b0;
      end

      rxd = data[3:0];
      rx_ctl = valid;
      #2ns;
      #2ns;
      rxd = data[7:4];
      rx_ctl = valid;
      #2ns;
      #2ns;
      slot++;
    end
  end
