module tb_rates #(
  parameter int CYCLES_PER_SECOND   = 80_000_000,
  parameter int LOCAL_RING_WORDS    = 2_031_616,
  parameter int REMOTE_RING_SAMPLES = 65_536
);

  localparam int SAMPLES_PER_SECOND = CYCLES_PER_SECOND / 10;
  localparam int FRAMES_PER_SECOND  = SAMPLES_PER_SECOND / 256;
  localparam int START_SECOND       = 1000;
  localparam int SETTLE_CYCLES      = 4_000;

  // stated rates, per second of the measurement window
  localparam longint STATED_FRAMES     = FRAMES_PER_SECOND;
  localparam longint STATED_RING_WORDS = SAMPLES_PER_SECOND;
  localparam longint STATED_SRAM_WORDS = 4 * longint'(SAMPLES_PER_SECOND);
  localparam longint STATED_ENGINE     = 8 * longint'(SAMPLES_PER_SECOND);

  // 1 ms of real time, whatever the simulated second
  localparam int MS_PROC_CYCLES = 80_000;
  localparam int MS_SRAM_CYCLES = 100_000;
  localparam int BURST_LIMIT    = 40_000;

  longint warm_cycles;
  longint window_cycles;
  longint stop_cycles;
  int     latency_samples;
  longint network_delay;
  longint hold_start;
  longint hold_cycles;
  int     throttle_bytes;

  initial begin
    if (!$value$plusargs("warm_cycles=%d", warm_cycles)) warm_cycles = 800_000;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = CYCLES_PER_SECOND;
    if (!$value$plusargs("stop_cycles=%d", stop_cycles)) stop_cycles = warm_cycles + window_cycles + 100;
    if (!$value$plusargs("latency=%d", latency_samples)) latency_samples = 40_000;
    if (!$value$plusargs("network_delay=%d", network_delay)) network_delay = 8_000;
    if (!$value$plusargs("hold_start=%d", hold_start)) hold_start = warm_cycles + window_cycles / 2;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = MS_PROC_CYCLES;
    if (!$value$plusargs("throttle_bytes=%d", throttle_bytes)) throttle_bytes = 0;
    $display("window of %0d cycles after %0d, latency %0d samples, network delay %0d cycles, hold of %0d cycles at %0d",
             window_cycles, warm_cycles, latency_samples, network_delay, hold_cycles, hold_start);
    if (throttle_bytes != 0) $display("receive link throttled by %0d idle bytes a frame", throttle_bytes);
  end

  // clocks from the simulation models of both PLLs
  logic ref_clk_10m = 1'b0;

  always #50ns ref_clk_10m = ~ref_clk_10m;

  logic proc_clk;
  logic sram_clock;
  logic sram_fwd_clk;
  logic eth_tx_clk;
  logic eth_txc_clk;
  logic pll_a_locked;
  logic pll_b_locked;

  pll_a clock_a (
    .ref_clk(ref_clk_10m), .proc_clk, .sram_clk(sram_clock), .sram_fwd_clk, .locked(pll_a_locked)
  );

  pll_b clock_b (
    .ref_clk(ref_clk_10m), .eth_tx_clk, .eth_txc_clk, .locked(pll_b_locked)
  );

  // receive clock of port 0, rising at 6 ns + 8k like the transmit clocks
  logic rx_clk = 1'b0;

  initial begin
    #6ns;
    forever begin
      rx_clk = 1'b1;
      #4ns;
      rx_clk = 1'b0;
      #4ns;
    end
  end

  // resets
  logic por = 1'b1;
  logic proc_rst;
  logic sram_rst;
  logic eth_tx_rst;
  logic rx_rst;

  initial #2us por = 1'b0;

  reset_sync proc_reset   (.clk(proc_clk),   .async_rst(por || !pll_a_locked), .rst(proc_rst));
  reset_sync sram_reset   (.clk(sram_clock), .async_rst(por || !pll_a_locked), .rst(sram_rst));
  reset_sync eth_tx_reset (.clk(eth_tx_clk), .async_rst(por || !pll_b_locked), .rst(eth_tx_rst));
  reset_sync rx_reset     (.clk(rx_clk),     .async_rst(por),                  .rst(rx_rst));

  // station time: cycle 0 is the first running cycle, sample 0 of START_SECOND
  longint      cycle = -1;
  logic        tb_running = 1'b0;
  logic [29:0] second = START_SECOND;
  logic [22:0] sample_in_second = '0;
  logic [3:0]  phase = '0;

  bit counting = 1'b0;

  always @(posedge proc_clk)
    if (!proc_rst) begin
      if (!counting) begin
        counting = 1'b1;
        cycle <= -longint'(SETTLE_CYCLES);
      end else begin
        cycle <= cycle + 1;
        if (cycle + 1 >= 0) tb_running <= 1'b1;
      end
    end

  // channel words of both bands in one cycle, three cycles behind the strobe
  logic             chan_valid;
  logic [1:0][31:0] chan_word;
  logic [22:0]      chan_sample_in_second;
  logic [29:0]      chan_second;
  logic [63:0]      random_state = 64'h9E37_79B9_7F4A_7C15;

  initial begin
    chan_valid = 1'b0;
    chan_word = '0;
    chan_sample_in_second = '0;
    chan_second = 30'(START_SECOND);
  end

  always @(posedge proc_clk) begin
    chan_valid <= 1'b0;
    if (cycle >= 0 && cycle % 10 == 3) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      chan_valid <= 1'b1;
      chan_word <= random_state;
      chan_sample_in_second <= 23'((cycle / 10) % SAMPLES_PER_SECOND);
      chan_second <= 30'(START_SECOND + (cycle / 10) / SAMPLES_PER_SECOND);
    end
  end

  // phase-cal records, ready for both bands at the start of each second
  logic        pcal_ready;
  logic [29:0] pcal_second;
  logic [6:0]  pcal_rd_addr [2];

  initial begin
    pcal_ready = 1'b0;
    pcal_second = '0;
  end

  always @(posedge proc_clk) begin
    pcal_ready <= 1'b0;
    if (cycle > 0 && cycle % CYCLES_PER_SECOND == 200) begin
      pcal_ready <= 1'b1;
      pcal_second <= 30'(START_SECOND + cycle / CYCLES_PER_SECOND - 1);
    end
  end

  // port 0, addressed to itself so that its own frames come back as the remote stream
  localparam logic [47:0] OWN_MAC   = 48'h02_00_00_00_00_01;
  localparam logic [31:0] OWN_IP    = 32'h0A_00_00_01;
  localparam logic [15:0] VDIF_PORT = 16'd50000;
  localparam logic [15:0] STATION   = 16'h4D31;

  logic        txc;
  logic        tx_ctl;
  logic [3:0]  txd;
  logic        rx_ctl = 1'b0;
  logic [3:0]  rxd = '0;
  wire         mdio;
  logic        mdc;
  logic        phy_rst_n;
  logic [31:0] feed_frame;
  logic        sram_up;
  logic        rw_valid;
  logic        rw_ready;
  logic [20:0] rw_addr;
  logic [71:0] rw_data;
  logic        rw_done;
  logic        ft_write;
  logic        ft_band;
  logic [7:0]  ft_slot;
  logic [30:0] ft_frame;
  logic        frame_bad_fcs;
  logic        frame_other;
  logic [1:0]  frame_late;
  logic [1:0]  frame_early;
  logic [1:0]  frame_duplicate;
  logic        link_up;

  pullup (mdio);

  /* verilator lint_off PINCONNECTEMPTY */
  eth_port0 #(
    .FRAMES_PER_SECOND(FRAMES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES)
  ) port0 (
    .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk, .rx_rst,
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .mdc, .mdio, .phy_rst_n, .phy_int_n(1'b1),
    .own_mac(OWN_MAC), .peer_mac(OWN_MAC), .own_ip(OWN_IP), .peer_ip(OWN_IP), .vdif_port(VDIF_PORT),
    .station_id(STATION), .peer_station(STATION), .vdif_epoch(6'd52),
    .chan0_valid(chan_valid), .chan0_word(chan_word[0]), .chan0_band_valid(1'b1),
    .chan0_sample_in_second(chan_sample_in_second), .chan0_second(chan_second),
    .chan1_valid(chan_valid), .chan1_word(chan_word[1]), .chan1_band_valid(1'b1),
    .chan1_sample_in_second(chan_sample_in_second), .chan1_second(chan_second),
    .pcal0_rd_addr(pcal_rd_addr[0]), .pcal0_rd_data({25'd0, pcal_rd_addr[0]}), .pcal0_second(pcal_second),
    .pcal0_ready(pcal_ready), .pcal0_invalid(1'b0),
    .pcal1_rd_addr(pcal_rd_addr[1]), .pcal1_rd_data({25'd1, pcal_rd_addr[1]}), .pcal1_second(pcal_second),
    .pcal1_ready(pcal_ready), .pcal1_invalid(1'b0),
    .tb_running, .feed_frame, .rw_abort(!sram_up),
    .rw_valid, .rw_ready, .rw_addr, .rw_data, .rw_done,
    .ft_write, .ft_band, .ft_slot, .ft_frame,
    .rpcal_rd_addr(9'd0), .rpcal_rd_data(), .rpcal_present(), .rpcal_valid(), .rpcal_second0(), .rpcal_second1(),
    .frame_bad_fcs, .frame_other, .frame_late, .frame_early, .frame_duplicate,
    .link_up, .link_speed(), .link_full_duplex(), .counter_index(4'd0), .counter_value(),
    .mdio_start(1'b0), .mdio_write(1'b0), .mdio_phy_address(5'd0), .mdio_register(5'd0), .mdio_write_data(16'd0),
    .mdio_read_data(), .mdio_busy(), .phy_reset(1'b0), .phy_interrupt()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // sram controller and the two ZBT devices
  logic        lw_valid;
  logic        lw_ready;
  logic [20:0] lw_addr;
  logic [71:0] lw_data;
  logic        lr_valid;
  logic        lr_ready;
  logic [20:0] lr_addr;
  logic        lr_rdata_valid;
  logic [71:0] lr_rdata;
  logic        rr_valid;
  logic        rr_ready;
  logic [20:0] rr_addr;
  logic        rr_rdata_valid;
  logic [71:0] rr_rdata;
  wire  [71:0] sram_dq;
  logic [20:0] sram_a;
  logic        sram_ce1_n;
  logic        sram_we_n;
  logic        sram_adv_ld;
  logic        sram_oe_n;
  logic [1:0]  sram_clk;
  int          sram_timing [2];

  sram_controller sram (
    .proc_clk, .proc_rst, .sram_clock, .sram_fwd_clock(sram_fwd_clk), .sram_rst, .sram_ready(sram_up),
    .lw_valid, .lw_ready, .lw_addr, .lw_data,
    .rw_valid, .rw_ready, .rw_addr, .rw_data, .rw_done,
    .lr_valid, .lr_ready, .lr_addr, .lr_rdata_valid, .lr_rdata,
    .rr_valid, .rr_ready, .rr_addr, .rr_rdata_valid, .rr_rdata,
    .sram_dq, .sram_a, .sram_ce1_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk
  );

  for (genvar device = 0; device < 2; device++) begin : zbt
    zbt_sram memory (
      .clk(sram_clk[device]), .address(sram_a), .ce1_n(sram_ce1_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld),
      .oe_n(sram_oe_n), .dq(sram_dq[36 * device +: 36]), .timing_errors(sram_timing[device])
    );
  end

  // local writer and feeder; no segment is loaded, so the delay and fringe phase stay zero
  logic              local_hole_valid;
  logic [20:0]       local_hole;
  logic              write_drop;
  logic [1:0]        frame_lost;
  logic              read_miss;
  logic              pfb_in_valid;
  logic [2:0]        pfb_in_channel;
  logic              pfb_in_frame_start;
  logic [31:0]       pfb_in_tag;
  logic [1:0]        pfb_local_good;
  logic [1:0][2:0]   pfb_local_re;
  logic [1:0][2:0]   pfb_local_im;
  logic [1:0]        pfb_remote_good;
  logic [1:0][10:0]  pfb_remote_re;
  logic [1:0][10:0]  pfb_remote_im;

  local_writer #(.LOCAL_RING_WORDS(LOCAL_RING_WORDS)) writer (
    .proc_clk, .proc_rst, .running(tb_running), .start_second(30'(START_SECOND)),
    .chan_valid({2{chan_valid}}), .chan_word, .chan_band_valid(2'b11),
    .chan_sample_in_second, .chan_second,
    .lw_valid, .lw_ready, .lw_addr, .lw_data,
    .local_hole_valid, .local_hole, .write_drop
  );

  /* verilator lint_off PINCONNECTEMPTY */
  feeder #(
    .CYCLES_PER_SECOND(CYCLES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES)
  ) feed (
    .proc_clk, .proc_rst, .running(tb_running), .start_second(30'(START_SECOND)), .latency(23'(latency_samples)),
    .slot_arm(2'b00), .slot_start_second('0), .slot_start_frame('0), .slot_delay('0), .slot_delay_rate('0),
    .slot_delay_accel('0), .slot_channel(), .slot_phase('0), .slot_phase_rate('0), .slot_phase_accel('0),
    .slot_armed(), .current_slot(), .segment_late(), .late_segment_frame(),
    .local_hole_valid, .local_hole,
    .ft_write, .ft_band, .ft_slot, .ft_frame, .feed_frame, .frame_lost, .adc_lost(),
    .lr_valid, .lr_ready, .lr_addr, .lr_rdata_valid, .lr_rdata,
    .rr_valid, .rr_ready, .rr_addr, .rr_rdata_valid, .rr_rdata,
    .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_tag,
    .pfb_local_good, .pfb_local_re, .pfb_local_im, .pfb_remote_good, .pfb_remote_re, .pfb_remote_im,
    .read_miss
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the four filter-bank engines: L0, R0, L1, R1
  logic [3:0] engine_in_good;
  logic [3:0] engine_out_valid;

  for (genvar b = 0; b < 2; b++) begin : band
    /* verilator lint_off PINCONNECTEMPTY */
    pfb_engine #(.REMOTE(1'b0)) engine_local (
      .proc_clk, .proc_rst,
      .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_good(pfb_local_good[b]),
      .pfb_in_re(pfb_local_re[b]), .pfb_in_im(pfb_local_im[b]), .pfb_in_tag,
      .pfb_out_valid(engine_out_valid[2 * b]), .pfb_out_channel(), .pfb_out_bin(), .pfb_out_re(), .pfb_out_im(),
      .pfb_out_spectrum_good(), .pfb_out_tag()
    );

    pfb_engine #(.REMOTE(1'b1)) engine_remote (
      .proc_clk, .proc_rst,
      .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_good(pfb_remote_good[b]),
      .pfb_in_re(pfb_remote_re[b]), .pfb_in_im(pfb_remote_im[b]), .pfb_in_tag,
      .pfb_out_valid(engine_out_valid[2 * b + 1]), .pfb_out_channel(), .pfb_out_bin(), .pfb_out_re(),
      .pfb_out_im(), .pfb_out_spectrum_good(), .pfb_out_tag()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign engine_in_good[2 * b] = pfb_local_good[b];
    assign engine_in_good[2 * b + 1] = pfb_remote_good[b];
  end

  function automatic bit in_window();
    return cycle >= warm_cycles && cycle < warm_cycles + window_cycles;
  endfunction

`include "network.svh"
`include "monitors.svh"

endmodule
