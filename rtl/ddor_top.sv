module ddor_top #(
  parameter int CYCLES_PER_SECOND   = 80_000_000,
  parameter int LOCAL_RING_WORDS    = 2_031_616,
  parameter int REMOTE_RING_SAMPLES = 65_536,
  parameter int THRESHOLD_BLOCK     = 65_536,
  parameter int PHY_WAIT            = 80_000
) (
  input  logic        ref_clk_10m,
  input  logic        pps_in,

  input  logic        adc0_dco,
  input  logic [5:0]  adc0_d,
  output logic        adc0_spi_sclk,
  output logic        adc0_spi_csn,
  inout  wire         adc0_spi_sdio,
  output logic        adc0_pdwn,

  input  logic        adc1_dco,
  input  logic [5:0]  adc1_d,
  output logic        adc1_spi_sclk,
  output logic        adc1_spi_csn,
  inout  wire         adc1_spi_sdio,
  output logic        adc1_pdwn,

  output logic        eth0_txc,
  output logic        eth0_tx_ctl,
  output logic [3:0]  eth0_txd,
  input  logic        eth0_rxc,
  input  logic        eth0_rx_ctl,
  input  logic [3:0]  eth0_rxd,
  output logic        eth0_mdc,
  inout  wire         eth0_mdio,
  output logic        eth0_rst_n,
  input  logic        eth0_int_n,

  output logic        eth1_txc,
  output logic        eth1_tx_ctl,
  output logic [3:0]  eth1_txd,
  input  logic        eth1_rxc,
  input  logic        eth1_rx_ctl,
  input  logic [3:0]  eth1_rxd,
  output logic        eth1_mdc,
  inout  wire         eth1_mdio,
  output logic        eth1_rst_n,
  input  logic        eth1_int_n,

  output logic [3:0]  led,

  inout  wire  [71:0] sram_dq,
  output logic [20:0] sram_a,
  output logic        sram_ce1_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic [1:0]  sram_clk
);

  localparam int SAMPLES_PER_SECOND = CYCLES_PER_SECOND / 10;
  localparam int FRAMES_PER_SECOND  = SAMPLES_PER_SECOND / 256;

  // clocks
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

  // ADC sample clocks and the power-on counter's copy of the reference get global networks of their
  // own (see clock_buffer); the PLLs take the reference straight from its pin
  logic adc0_clk;
  logic adc1_clk;
  logic ref_por_clk;

  clock_buffer adc0_buffer (.clk_in(adc0_dco),    .clk_out(adc0_clk));
  clock_buffer adc1_buffer (.clk_in(adc1_dco),    .clk_out(adc1_clk));
  clock_buffer ref_buffer  (.clk_in(ref_clk_10m), .clk_out(ref_por_clk));

  // power-on reset, counted on the reference
  logic [7:0] por_count;
  logic       por;

  initial por_count = '0;

  always_ff @(posedge ref_por_clk)
    if (por_count != 8'hff) por_count <= por_count + 8'd1;

  assign por = (por_count != 8'hff);

  // clock heartbeats, cleared by power-on only
  logic [3:0] beat;
  logic [3:0] clock_lost;
  logic [3:0] clock_restart;
  logic       proc_rst_root;
  logic       proc_async_rst;

  localparam int PROC_RESET_COPIES = 20;
  logic [PROC_RESET_COPIES-1:0] proc_rst_copy;

  clock_heartbeat beat_adc0  (.mon_clk(adc0_clk), .por, .beat(beat[0]));
  clock_heartbeat beat_adc1  (.mon_clk(adc1_clk), .por, .beat(beat[1]));
  clock_heartbeat beat_eth0  (.mon_clk(eth0_rxc), .por, .beat(beat[2]));
  clock_heartbeat beat_eth1  (.mon_clk(eth1_rxc), .por, .beat(beat[3]));

  for (genvar m = 0; m < 4; m++) begin : monitor
    clock_monitor watch (
      .proc_clk, .proc_rst(proc_rst_copy[0]), .beat(beat[m]), .lost(clock_lost[m]), .restarts_pulse(clock_restart[m])
    );
  end

  // domain resets: bit 0 adc0, 1 adc1, 2 sram, 3 eth0_rx, 4 eth1_rx, 5 eth_tx, 6 proc
  logic [6:0] host_reset;
  logic       adc0_rst;
  logic       adc1_rst;
  logic       sram_rst;
  logic       eth0_rx_rst;
  logic       eth1_rx_rst;
  logic       eth_tx_rst;

  assign proc_async_rst = por || !pll_a_locked || host_reset[6];

  reset_sync proc_reset    (.clk(proc_clk),    .async_rst(proc_async_rst),                          .rst(proc_rst_root));
  reset_sync sram_reset    (.clk(sram_clock),  .async_rst(por || !pll_a_locked || host_reset[2]),   .rst(sram_rst));
  reset_sync eth_tx_reset  (.clk(eth_tx_clk),  .async_rst(por || !pll_b_locked || host_reset[5]),   .rst(eth_tx_rst));
  reset_sync adc0_reset    (.clk(adc0_clk),    .async_rst(por || clock_lost[0] || host_reset[0]),   .rst(adc0_rst));
  reset_sync adc1_reset    (.clk(adc1_clk),    .async_rst(por || clock_lost[1] || host_reset[1]),   .rst(adc1_rst));
  reset_sync eth0_rx_reset (.clk(eth0_rxc),    .async_rst(por || clock_lost[2] || host_reset[3]),   .rst(eth0_rx_rst));
  reset_sync eth1_rx_reset (.clk(eth1_rxc),    .async_rst(por || clock_lost[3] || host_reset[4]),   .rst(eth1_rx_rst));

  // proc reset copies, one per unit
  for (genvar r = 0; r < PROC_RESET_COPIES; r++) begin : proc_reset_copy
    reset_fanout copy (.clk(proc_clk), .async_rst(proc_async_rst), .rst_in(proc_rst_root), .rst_out(proc_rst_copy[r]));
  end

  // pps input register in its I/O cell, on the falling edge of proc_clk
  logic pps_level;

  pps_io pps_input (.proc_clk, .pps_in, .pps_level);

  // time base
  logic        tb_start;
  logic [29:0] tb_start_second;
  logic        tb_running;
  logic [29:0] tb_second;
  logic        tb_second_start;
  logic        tb_strobe;
  logic [22:0] tb_sample_in_second;
  logic        tb_pps_accept;
  logic        tb_pps_off;
  logic        tb_pps_missing;

  timebase #(.CYCLES_PER_SECOND(CYCLES_PER_SECOND)) time_base (
    .proc_clk, .proc_rst(proc_rst_copy[1]), .pps_level, .start(tb_start), .start_second(tb_start_second),
    .running(tb_running), .second(tb_second),
    /* verilator lint_off PINCONNECTEMPTY */
    .cycle_in_second(), .cycle(),
    /* verilator lint_on PINCONNECTEMPTY */
    .second_start(tb_second_start), .strobe(tb_strobe), .sample_in_second(tb_sample_in_second),
    .pps_accept(tb_pps_accept), .pps_off(tb_pps_off), .pps_missing(tb_pps_missing)
  );

  // adc capture and front end, per band
  logic [1:0]             align_start;
  logic [1:0]             align_busy;
  logic [1:0][41:0]       align_tap;
  logic [1:0][5:0]        align_fail;
  logic [1:0]             adc_valid;
  logic [1:0][11:0]       adc_sample;
  logic [1:0]             adc_band_valid;
  logic [1:0]             adc_restart;
  logic [1:0]             fifo_slip;

  logic [1:0][7:0][31:0]  freq_word;
  logic [1:0][7:0][31:0]  phase_word;
  logic [1:0][7:0][31:0]  pcal_word;
  logic [1:0][7:0][15:0]  thresh_init;
  logic [1:0][7:0][15:0]  threshold;

  logic [1:0]             chan_valid;
  logic [1:0][31:0]       chan_word;
  logic [1:0]             chan_band_valid;
  logic [1:0][22:0]       chan_sample_in_second;
  logic [1:0][29:0]       chan_second;

  logic [1:0][6:0]        pcal_rd_addr;
  logic [1:0][31:0]       pcal_rd_data;
  logic [1:0][29:0]       pcal_second;
  logic [1:0]             pcal_ready;
  logic [1:0]             pcal_invalid;

  adc_capture capture0 (
    .adc_clk(adc0_clk), .adc_rst(adc0_rst), .adc_lane(adc0_d),
    .proc_clk, .proc_rst(proc_rst_copy[2]), .tb_running, .tb_second_start, .tb_pps_accept, .dco_lost(clock_lost[0]),
    .align_start(align_start[0]), .align_busy(align_busy[0]), .align_tap(align_tap[0]), .align_fail(align_fail[0]),
    .adc_valid(adc_valid[0]), .adc_sample(adc_sample[0]), .adc_band_valid(adc_band_valid[0]),
    .adc_restart(adc_restart[0]), .fifo_slip(fifo_slip[0])
  );

  adc_capture capture1 (
    .adc_clk(adc1_clk), .adc_rst(adc1_rst), .adc_lane(adc1_d),
    .proc_clk, .proc_rst(proc_rst_copy[3]), .tb_running, .tb_second_start, .tb_pps_accept, .dco_lost(clock_lost[1]),
    .align_start(align_start[1]), .align_busy(align_busy[1]), .align_tap(align_tap[1]), .align_fail(align_fail[1]),
    .adc_valid(adc_valid[1]), .adc_sample(adc_sample[1]), .adc_band_valid(adc_band_valid[1]),
    .adc_restart(adc_restart[1]), .fifo_slip(fifo_slip[1])
  );

  for (genvar b = 0; b < 2; b++) begin : band
    frontend_band #(
      .SAMPLES_PER_SECOND(SAMPLES_PER_SECOND), .THRESHOLD_BLOCK(THRESHOLD_BLOCK)
    ) frontend (
      .proc_clk, .proc_rst(proc_rst_copy[4 + b]), .tb_running, .tb_strobe, .tb_sample_in_second, .tb_second,
      .freq_word(freq_word[b]), .phase_word(phase_word[b]), .pcal_word(pcal_word[b]), .thresh_init(thresh_init[b]),
      .adc_valid(adc_valid[b]), .adc_sample(adc_sample[b]), .adc_band_valid(adc_band_valid[b]),
      .chan_valid(chan_valid[b]), .chan_word(chan_word[b]), .chan_band_valid(chan_band_valid[b]),
      .chan_sample_in_second(chan_sample_in_second[b]), .chan_second(chan_second[b]), .threshold(threshold[b]),
      .pcal_rd_addr(pcal_rd_addr[b]), .pcal_rd_data(pcal_rd_data[b]), .pcal_second(pcal_second[b]),
      .pcal_ready(pcal_ready[b]), .pcal_invalid(pcal_invalid[b])
    );
  end

  // control registers
  logic [47:0] own_mac;
  logic [47:0] peer_mac;
  logic [31:0] own_ip;
  logic [31:0] peer_ip;
  logic [15:0] vdif_port;
  logic [15:0] station_id;
  logic [15:0] peer_station;
  logic [5:0]  vdif_epoch;
  logic [47:0] ctrl_mac;
  logic [31:0] ctrl_ip;
  logic [15:0] ctrl_port;

  // sram requests
  logic        lw_valid;
  logic        lw_ready;
  logic [20:0] lw_addr;
  logic [71:0] lw_data;
  logic        rw_valid;
  logic        rw_ready;
  logic [20:0] rw_addr;
  logic [71:0] rw_data;
  logic        rw_done;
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
  logic        sram_up;
  logic        rw_abort;

  // port 0: vdif out and in
  logic        ft_write;
  logic        ft_band;
  logic [7:0]  ft_slot;
  logic [30:0] ft_frame;
  logic [31:0] feed_frame;
  logic [8:0]  rpcal_rd_addr;
  logic [31:0] rpcal_rd_data;
  logic [1:0]  rpcal_present;
  logic [1:0]  rpcal_valid;
  logic [29:0] rpcal_second0;
  logic [29:0] rpcal_second1;

  logic [1:0]       link_up;
  logic [1:0][1:0]  link_speed;
  logic [1:0]       link_full_duplex;
  logic [1:0][3:0]  counter_index;
  logic [1:0][31:0] counter_value;
  logic [1:0]       mdio_start;
  logic [1:0]       mdio_write;
  logic [1:0][4:0]  mdio_phy_address;
  logic [1:0][4:0]  mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0][15:0] mdio_read_data;
  logic [1:0]       mdio_busy;
  logic [1:0]       phy_reset;
  logic [1:0]       phy_interrupt;
  logic [1:0]       phy_setup_failed;
  logic             frame_bad_fcs;
  logic [1:0]       frame_late;
  logic [1:0]       frame_early;
  logic [1:0]       frame_duplicate;

  eth_port0 #(
    .FRAMES_PER_SECOND(FRAMES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES), .PHY_WAIT(PHY_WAIT)
  ) port0 (
    .proc_clk, .proc_rst(proc_rst_copy[6]), .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk(eth0_rxc), .rx_rst(eth0_rx_rst),
    .rgmii_txc(eth0_txc), .rgmii_tx_ctl(eth0_tx_ctl), .rgmii_txd(eth0_txd),
    .rgmii_rx_ctl(eth0_rx_ctl), .rgmii_rxd(eth0_rxd),
    .mdc(eth0_mdc), .mdio(eth0_mdio), .phy_rst_n(eth0_rst_n), .phy_int_n(eth0_int_n),
    .own_mac, .peer_mac, .own_ip, .peer_ip, .vdif_port, .station_id, .peer_station, .vdif_epoch,
    .chan0_valid(chan_valid[0]), .chan0_word(chan_word[0]), .chan0_band_valid(chan_band_valid[0]),
    .chan0_sample_in_second(chan_sample_in_second[0]), .chan0_second(chan_second[0]),
    .chan1_valid(chan_valid[1]), .chan1_word(chan_word[1]), .chan1_band_valid(chan_band_valid[1]),
    .chan1_sample_in_second(chan_sample_in_second[1]), .chan1_second(chan_second[1]),
    .pcal0_rd_addr(pcal_rd_addr[0]), .pcal0_rd_data(pcal_rd_data[0]), .pcal0_second(pcal_second[0]),
    .pcal0_ready(pcal_ready[0]), .pcal0_invalid(pcal_invalid[0]),
    .pcal1_rd_addr(pcal_rd_addr[1]), .pcal1_rd_data(pcal_rd_data[1]), .pcal1_second(pcal_second[1]),
    .pcal1_ready(pcal_ready[1]), .pcal1_invalid(pcal_invalid[1]),
    .feed_frame, .rw_valid, .rw_ready, .rw_addr, .rw_data, .rw_done,
    .ft_write, .ft_band, .ft_slot, .ft_frame,
    .rpcal_rd_addr, .rpcal_rd_data, .rpcal_present, .rpcal_valid, .rpcal_second0, .rpcal_second1,
    .link_up(link_up[0]), .link_speed(link_speed[0]), .link_full_duplex(link_full_duplex[0]),
    .counter_index(counter_index[0]), .counter_value(counter_value[0]),
    .mdio_start(mdio_start[0]), .mdio_write(mdio_write[0]), .mdio_phy_address(mdio_phy_address[0]),
    .mdio_register(mdio_register[0]), .mdio_write_data(mdio_write_data[0]), .mdio_read_data(mdio_read_data[0]),
    .mdio_busy(mdio_busy[0]), .phy_reset(phy_reset[0]), .phy_interrupt(phy_interrupt[0]),
    .tb_running, .rw_abort, .frame_bad_fcs,
    /* verilator lint_off PINCONNECTEMPTY */
    .frame_other(),
    /* verilator lint_on PINCONNECTEMPTY */
    .phy_setup_failed(phy_setup_failed[0]),
    .frame_late, .frame_early, .frame_duplicate
  );

  // port 1: control datagrams and dumps
  logic        ctrl_rx_valid;
  logic [7:0]  ctrl_rx_data;
  logic        ctrl_rx_start;
  logic        ctrl_rx_end;
  logic [47:0] ctrl_rx_source_mac;
  logic [31:0] ctrl_rx_source_ip;
  logic [15:0] ctrl_rx_source_port;
  logic        ctrl_tx_valid;
  logic [7:0]  ctrl_tx_data;
  logic        ctrl_tx_last;
  logic        ctrl_tx_ready;
  logic        ctrl_tx_abort;
  logic [47:0] ctrl_tx_destination_mac;
  logic [31:0] ctrl_tx_destination_ip;
  logic [15:0] ctrl_tx_destination_port;
  logic        ctrl_tx_watch;
  logic        ctrl_tx_watch_busy;

  eth_port1 #(.PHY_WAIT(PHY_WAIT)) port1 (
    .proc_clk, .proc_rst(proc_rst_copy[7]), .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk(eth1_rxc), .rx_rst(eth1_rx_rst),
    .rgmii_txc(eth1_txc), .rgmii_tx_ctl(eth1_tx_ctl), .rgmii_txd(eth1_txd),
    .rgmii_rx_ctl(eth1_rx_ctl), .rgmii_rxd(eth1_rxd),
    .mdc(eth1_mdc), .mdio(eth1_mdio), .phy_rst_n(eth1_rst_n), .phy_int_n(eth1_int_n),
    .own_mac(ctrl_mac), .own_ip(ctrl_ip), .ctrl_port,
    .rx_valid(ctrl_rx_valid), .rx_data(ctrl_rx_data), .rx_start(ctrl_rx_start), .rx_end(ctrl_rx_end),
    .rx_source_mac(ctrl_rx_source_mac), .rx_source_ip(ctrl_rx_source_ip), .rx_source_port(ctrl_rx_source_port),
    .tx_valid(ctrl_tx_valid), .tx_data(ctrl_tx_data), .tx_last(ctrl_tx_last), .tx_ready(ctrl_tx_ready),
    .tx_abort(ctrl_tx_abort), .tx_destination_mac(ctrl_tx_destination_mac),
    .tx_destination_ip(ctrl_tx_destination_ip), .tx_destination_port(ctrl_tx_destination_port),
    .tx_watch(ctrl_tx_watch), .tx_watch_busy(ctrl_tx_watch_busy),
    .link_up(link_up[1]), .link_speed(link_speed[1]), .link_full_duplex(link_full_duplex[1]),
    .counter_index(counter_index[1]), .counter_value(counter_value[1]),
    .mdio_start(mdio_start[1]), .mdio_write(mdio_write[1]), .mdio_phy_address(mdio_phy_address[1]),
    .mdio_register(mdio_register[1]), .mdio_write_data(mdio_write_data[1]), .mdio_read_data(mdio_read_data[1]),
    .mdio_busy(mdio_busy[1]), .phy_reset(phy_reset[1]), .phy_interrupt(phy_interrupt[1]),
    .phy_setup_failed(phy_setup_failed[1])
  );

  // sram delay buffer
  sram_controller sram (
    .proc_clk, .proc_rst(proc_rst_copy[8]), .sram_clock, .sram_fwd_clock(sram_fwd_clk), .sram_rst, .sram_ready(sram_up),
    .lw_valid, .lw_ready, .lw_addr, .lw_data,
    .rw_valid, .rw_ready, .rw_addr, .rw_data, .rw_done,
    .lr_valid, .lr_ready, .lr_addr, .lr_rdata_valid, .lr_rdata,
    .rr_valid, .rr_ready, .rr_addr, .rr_rdata_valid, .rr_rdata,
    .sram_dq, .sram_a, .sram_ce1_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk
  );

  // a write crossing in reset loses its queued words, so the receive path drops the frame's table entry
  assign rw_abort = !sram_up;

  // local ring writer and feeder
  logic        local_hole_valid;
  logic [20:0] local_hole;
  logic        write_drop;

  local_writer #(.LOCAL_RING_WORDS(LOCAL_RING_WORDS)) writer (
    .proc_clk, .proc_rst(proc_rst_copy[9]), .running(tb_running), .start_second(tb_start_second),
    .chan_valid, .chan_word, .chan_band_valid,
    .chan_sample_in_second(chan_sample_in_second[0]), .chan_second(chan_second[0]),
    .lw_valid, .lw_ready, .lw_addr, .lw_data,
    .local_hole_valid, .local_hole, .write_drop
  );

  logic [22:0]       latency;
  logic [1:0]        slot_arm;
  logic [1:0][29:0]  slot_start_second;
  logic [1:0][15:0]  slot_start_frame;
  logic [1:0][63:0]  slot_delay;
  logic [1:0][63:0]  slot_delay_rate;
  logic [1:0][63:0]  slot_delay_accel;
  logic [3:0]        slot_channel;
  logic [1:0][47:0]  slot_phase;
  logic [1:0][47:0]  slot_phase_rate;
  logic [1:0][47:0]  slot_phase_accel;
  logic [1:0]        slot_armed;
  logic              current_slot;
  logic              segment_late;
  logic              late_segment_frame;
  logic [1:0]        frame_lost;
  logic [1:0]        adc_lost;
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

  feeder #(
    .CYCLES_PER_SECOND(CYCLES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES)
  ) feed (
    .proc_clk, .proc_rst(proc_rst_copy[10]), .running(tb_running), .start_second(tb_start_second), .latency,
    .slot_arm, .slot_start_second, .slot_start_frame, .slot_delay, .slot_delay_rate, .slot_delay_accel,
    .slot_channel, .slot_phase, .slot_phase_rate, .slot_phase_accel, .slot_armed, .current_slot, .segment_late,
    .late_segment_frame, .local_hole_valid, .local_hole,
    .ft_write, .ft_band, .ft_slot, .ft_frame, .feed_frame, .frame_lost, .adc_lost,
    .lr_valid, .lr_ready, .lr_addr, .lr_rdata_valid, .lr_rdata,
    .rr_valid, .rr_ready, .rr_addr, .rr_rdata_valid, .rr_rdata,
    .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_tag,
    .pfb_local_good, .pfb_local_re, .pfb_local_im, .pfb_remote_good, .pfb_remote_re, .pfb_remote_im,
    .read_miss
  );

  // filter banks and correlators, per band
  logic [4:0]        period;
  logic [1:0][3:0]   local_shift;
  logic [1:0][3:0]   remote_shift;
  logic [11:0]       dump_rd_addr;
  logic [1:0][39:0]  dump_rd_data;
  logic [1:0]        dump_ready;
  logic [1:0][19:0]  dump_spectra;
  logic [1:0][19:0]  dump_valid_spectra;

  // interference mask: one write bus to every copy, and the deciding cycle from the correlators
  logic              mask_write;
  logic [1:0]        mask_write_slot;
  logic [3:0]        mask_write_channel;
  logic [1:0]        mask_write_word;
  logic [31:0]       mask_write_data;
  logic [1:0]        mask_active_slot;
  logic [1:0]        band_open;
  logic              mask_open;

  assign mask_open = |band_open;

`ifndef SYNTHESIS
  always_ff @(posedge proc_clk)
    if (band_open[0] != band_open[1]) $error("correlators opened their banks in different cycles");
`endif

  for (genvar b = 0; b < 2; b++) begin : back
    logic               local_valid;
    logic [2:0]         local_channel;
    logic [6:0]         local_bin;
    logic signed [17:0] local_re;
    logic signed [17:0] local_im;
    logic               local_good;
    logic [31:0]        local_tag;
    logic               remote_valid;
    logic [2:0]         remote_channel;
    logic [6:0]         remote_bin;
    logic signed [17:0] remote_re;
    logic signed [17:0] remote_im;
    logic               remote_good;
    logic [31:0]        remote_tag;
    logic               period_start;

    pfb_engine #(.REMOTE(1'b0)) engine_local (
      .proc_clk, .proc_rst(proc_rst_copy[11 + b]),
      .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_good(pfb_local_good[b]),
      .pfb_in_re(pfb_local_re[b]), .pfb_in_im(pfb_local_im[b]), .pfb_in_tag,
      .pfb_out_valid(local_valid), .pfb_out_channel(local_channel), .pfb_out_bin(local_bin),
      .pfb_out_re(local_re), .pfb_out_im(local_im), .pfb_out_spectrum_good(local_good), .pfb_out_tag(local_tag)
    );

    pfb_engine #(.REMOTE(1'b1)) engine_remote (
      .proc_clk, .proc_rst(proc_rst_copy[13 + b]),
      .pfb_in_valid, .pfb_in_channel, .pfb_in_frame_start, .pfb_in_good(pfb_remote_good[b]),
      .pfb_in_re(pfb_remote_re[b]), .pfb_in_im(pfb_remote_im[b]), .pfb_in_tag,
      .pfb_out_valid(remote_valid), .pfb_out_channel(remote_channel), .pfb_out_bin(remote_bin),
      .pfb_out_re(remote_re), .pfb_out_im(remote_im), .pfb_out_spectrum_good(remote_good), .pfb_out_tag(remote_tag)
    );

    period_marker marker (
      .proc_clk, .proc_rst(proc_rst_copy[15]), .running(tb_running), .start_second(tb_start_second), .period,
.tag_valid(local_valid), .tag_first(local_tag[30]), .tag_second(local_tag[29:16]), .period_start
    );

`ifndef SYNTHESIS
    // both engines have one latency, so their bins must meet here
    always_ff @(posedge proc_clk)
      if (local_valid != remote_valid || (local_valid && (local_channel != remote_channel
          || local_bin != remote_bin || local_tag != remote_tag)))
        $error("band %0d: local and remote filter bank outputs out of step", b);
`endif

    correlator #(.BAND(b)) correlate (
      .proc_clk, .proc_rst(proc_rst_copy[16 + b]), .local_shift(local_shift[b]), .remote_shift(remote_shift[b]),
      .pfb_valid(local_valid), .pfb_channel(local_channel), .pfb_bin(local_bin),
      .pfb_tau(local_tag[15:0]), .pfb_period_start(period_start),
      .local_re, .local_im, .local_good, .remote_re, .remote_im, .remote_good,
      .mask_write, .mask_write_slot, .mask_write_channel, .mask_write_word, .mask_write_data, .mask_active_slot,
      .mask_open(band_open[b]),
      .dump_rd_addr, .dump_rd_data(dump_rd_data[b]), .dump_ready(dump_ready[b]),
      .dump_spectra(dump_spectra[b]), .dump_valid_spectra(dump_valid_spectra[b])
    );
  end

  // group-delay fit
  logic [15:0]         fit_enable;
  logic                fit_setting_write;
  logic [7:0]          fit_setting_address;
  logic [31:0]         fit_setting_value;
  logic [31:0]         fit_grid_step;
  logic [9:0]          fit_grid_half;
  logic [1:0][4:0]     fit_shift_sum;
  logic                fit_tap_valid;
  logic                fit_tap_band;
  logic [2:0]          fit_tap_channel;
  logic [6:0]          fit_tap_bin;
  logic [1:0]          fit_tap_word;
  logic [39:0]         fit_tap_data;
  // the fit unit has no port for the excluded bit of a tap word yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic                fit_tap_excluded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                fit_start;
  logic [29:0]         fit_period_last_second;
  logic                fit_done;
  logic [9:0]          fit_rd_addr;
  logic [31:0]         fit_rd_data;

  fit_unit fit (
    .proc_clk, .proc_rst(proc_rst_copy[18]),
    .fit_tap_valid, .fit_tap_band, .fit_tap_channel, .fit_tap_bin, .fit_tap_word, .fit_tap_data,
    .fit_tap_excluded,
    .fit_start, .fit_period_last_second, .fit_done, .fit_rd_addr, .fit_rd_data,
    .fit_enable, .fit_setting_write, .fit_setting_address, .fit_setting_value,
    .fit_grid_step, .fit_grid_half, .fit_shift_sum,
    .pcal_rd_addr, .pcal_rd_data, .pcal_ready, .pcal_second, .pcal_invalid,
    .rpcal_rd_addr, .rpcal_rd_data, .rpcal_present, .rpcal_valid, .rpcal_second0, .rpcal_second1
  );

  // adc serial control, tristate at the pad
  logic [1:0] adc_spi_sclk;
  logic [1:0] adc_spi_csn;
  logic [1:0] adc_spi_sdio_out;
  logic [1:0] adc_spi_sdio_enable;
  logic [1:0] adc_spi_sdio_in;
  logic [1:0] adc_pdwn;

  assign adc0_spi_sclk      = adc_spi_sclk[0];
  assign adc0_spi_csn       = adc_spi_csn[0];
  assign adc0_spi_sdio      = adc_spi_sdio_enable[0] ? adc_spi_sdio_out[0] : 1'bz;
  assign adc_spi_sdio_in[0] = adc0_spi_sdio;
  assign adc0_pdwn          = adc_pdwn[0];
  assign adc1_spi_sclk      = adc_spi_sclk[1];
  assign adc1_spi_csn       = adc_spi_csn[1];
  assign adc1_spi_sdio      = adc_spi_sdio_enable[1] ? adc_spi_sdio_out[1] : 1'bz;
  assign adc_spi_sdio_in[1] = adc1_spi_sdio;
  assign adc1_pdwn          = adc_pdwn[1];

  control_unit #(.CYCLES_PER_SECOND(CYCLES_PER_SECOND)) control (
    .proc_clk, .proc_rst(proc_rst_copy[19]),
    .rx_valid(ctrl_rx_valid), .rx_data(ctrl_rx_data), .rx_start(ctrl_rx_start), .rx_end(ctrl_rx_end),
    .rx_source_mac(ctrl_rx_source_mac), .rx_source_ip(ctrl_rx_source_ip), .rx_source_port(ctrl_rx_source_port),
    .tx_valid(ctrl_tx_valid), .tx_data(ctrl_tx_data), .tx_last(ctrl_tx_last), .tx_ready(ctrl_tx_ready),
    .tx_abort(ctrl_tx_abort), .tx_destination_mac(ctrl_tx_destination_mac),
    .tx_destination_ip(ctrl_tx_destination_ip), .tx_destination_port(ctrl_tx_destination_port),
    .tx_watch(ctrl_tx_watch), .tx_watch_busy(ctrl_tx_watch_busy),
    .ctrl_mac, .ctrl_ip, .ctrl_port,
    .own_mac, .peer_mac, .own_ip, .peer_ip, .vdif_port, .station_id, .peer_station, .vdif_epoch,
    .frame_bad_fcs, .frame_late, .frame_early, .frame_duplicate,
    .link_up, .link_speed, .link_full_duplex, .counter_index, .counter_value,
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register, .mdio_write_data, .mdio_read_data,
    .mdio_busy, .phy_reset, .phy_interrupt, .phy_setup_failed,
    .start(tb_start), .start_second(tb_start_second), .running(tb_running), .second(tb_second),
    .pps_accept(tb_pps_accept), .pps_off(tb_pps_off), .pps_missing(tb_pps_missing),
    .freq_word, .phase_word, .pcal_word, .thresh_init, .threshold,
    .align_start, .align_busy, .align_tap, .align_fail, .adc_band_valid, .adc_restart, .fifo_slip,
    .adc_spi_sclk, .adc_spi_csn, .adc_spi_sdio_out, .adc_spi_sdio_enable, .adc_spi_sdio_in, .adc_pdwn,
    .clock_lost, .clock_restart, .host_reset,
    .latency, .slot_arm, .slot_start_second, .slot_start_frame, .slot_delay, .slot_delay_rate, .slot_delay_accel,
    .slot_channel, .slot_phase, .slot_phase_rate, .slot_phase_accel, .slot_armed, .current_slot, .segment_late,
    .late_segment_frame, .feed_frame, .frame_lost, .adc_lost, .read_miss, .local_hole_valid, .local_hole,
    .write_drop, .sram_up,
    .period, .local_shift, .remote_shift, .dump_rd_addr, .dump_rd_data, .dump_ready, .dump_spectra,
    .dump_valid_spectra,
    .mask_write, .mask_write_slot, .mask_write_channel, .mask_write_word, .mask_write_data, .mask_active_slot,
    .mask_open,
    .fit_enable, .fit_setting_write, .fit_setting_address, .fit_setting_value, .fit_grid_step,
    .fit_grid_half, .fit_shift_sum, .fit_tap_valid, .fit_tap_band, .fit_tap_channel, .fit_tap_bin,
    .fit_tap_word, .fit_tap_data, .fit_tap_excluded, .fit_start, .fit_period_last_second, .fit_done,
    .fit_rd_addr, .fit_rd_data,
    .led
  );

endmodule
