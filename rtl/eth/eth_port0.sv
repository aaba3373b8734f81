module eth_port0 #(
  parameter int FRAMES_PER_SECOND = 31250,
  parameter int LOCAL_RING_WORDS = 2031616,
  parameter int REMOTE_RING_SAMPLES = 65536,
  parameter int MDIO_HALF_PERIOD = 20,
  parameter int PHY_WAIT = 80_000
) (
  input  logic        proc_clk,
  input  logic        proc_rst,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  input  logic        eth_txc_clk,
  input  logic        rx_clk,
  input  logic        rx_rst,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,
  input  logic        phy_int_n,

  input  logic [47:0] own_mac,
  input  logic [47:0] peer_mac,
  input  logic [31:0] own_ip,
  input  logic [31:0] peer_ip,
  input  logic [15:0] vdif_port,
  input  logic [15:0] station_id,
  input  logic [15:0] peer_station,
  input  logic [5:0]  vdif_epoch,

  input  logic        chan0_valid,
  input  logic [31:0] chan0_word,
  input  logic        chan0_band_valid,
  input  logic [22:0] chan0_sample_in_second,
  input  logic [29:0] chan0_second,
  input  logic        chan1_valid,
  input  logic [31:0] chan1_word,
  input  logic        chan1_band_valid,
  input  logic [22:0] chan1_sample_in_second,
  input  logic [29:0] chan1_second,

  output logic [6:0]  pcal0_rd_addr,
  input  logic [31:0] pcal0_rd_data,
  input  logic [29:0] pcal0_second,
  input  logic        pcal0_ready,
  input  logic        pcal0_invalid,
  output logic [6:0]  pcal1_rd_addr,
  input  logic [31:0] pcal1_rd_data,
  input  logic [29:0] pcal1_second,
  input  logic        pcal1_ready,
  input  logic        pcal1_invalid,

  input  logic        tb_running,
  input  logic [31:0] feed_frame,
  input  logic        rw_abort,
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

  output logic        frame_bad_fcs,
  output logic        frame_other,
  output logic [1:0]  frame_late,
  output logic [1:0]  frame_early,
  output logic [1:0]  frame_duplicate,

  output logic        link_up,
  output logic [1:0]  link_speed,
  output logic        link_full_duplex,
  input  logic [3:0]  counter_index,
  output logic [31:0] counter_value,

  input  logic        mdio_start,
  input  logic        mdio_write,
  input  logic [4:0]  mdio_phy_address,
  input  logic [4:0]  mdio_register,
  input  logic [15:0] mdio_write_data,
  output logic [15:0] mdio_read_data,
  output logic        mdio_busy,
  input  logic        phy_reset,
  output logic        phy_interrupt,
  output logic        phy_setup_failed
);

  localparam int TX_ADDR_WIDTH = 9;

  logic rx_valid;
  logic [34:0] rx_data;
  logic rx_ready;
  logic tx_ready;
  logic [TX_ADDR_WIDTH:0] unused_tx_free;
  logic [TX_ADDR_WIDTH:0] unused_tx_position;
  logic [TX_ADDR_WIDTH:0] unused_tx_read_position;
  logic [TX_ADDR_WIDTH:0] tx_free_next;
  logic tx_wr_en;
  logic [TX_ADDR_WIDTH-1:0] tx_wr_offset;
  logic [34:0] tx_wr_data;
  logic tx_commit;
  logic [TX_ADDR_WIDTH:0] tx_commit_words;
  logic [15:0] events;
  logic rx_flush;
  logic drop_oversize;
  logic unused_sent_arp;

  eth_mac #(.RX_ADDR_WIDTH(9), .TX_ADDR_WIDTH(TX_ADDR_WIDTH), .MDIO_HALF_PERIOD(MDIO_HALF_PERIOD),
          .PHY_WAIT(PHY_WAIT)) mac (
    .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk, .rx_rst,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd, .mdc, .mdio, .phy_rst_n, .phy_int_n,
    .rx_flush, .rx_valid, .rx_data, .rx_ready,
    .tx_ready, .tx_free(unused_tx_free), .tx_free_next, .tx_wr_en, .tx_wr_offset, .tx_wr_data, .tx_commit, .tx_commit_words,
    .tx_position(unused_tx_position), .tx_read_position(unused_tx_read_position), .link_up, .link_speed, .link_full_duplex,
    .drop_fcs(events[0]), .drop_length(drop_oversize), .drop_overflow(events[11]), .drop_link(events[12]),
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register, .mdio_write_data, .mdio_read_data, .mdio_busy,
    .phy_reset, .phy_interrupt, .phy_setup_failed
  );

  // receive
  logic arp_request;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic udp_start;
  logic udp_empty;
  logic [15:0] udp_length;
  logic udp_valid;
  logic [31:0] udp_data;
  logic udp_last;
  logic udp_ready;
  logic [47:0] unused_source_mac;
  logic [31:0] unused_source_ip;
  logic [15:0] unused_source_port;
  logic [11:0] frame_bytes;
  logic [15:0] ip_length;
  logic drop_address;
  logic drop_format;
  logic drop_vdif;

  // The receive fifo sits beside the port's pins and the parser beside the ring writer, so a
  // skid register between them gives each end its own flip-flop for valid, data and ready.
  logic        parse_valid;
  logic [34:0] parse_data;
  logic        parse_ready;
  logic        skid_valid;
  logic [34:0] skid_data;

  assign rx_ready = !skid_valid;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      parse_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (rx_flush) begin
      parse_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (!parse_valid || parse_ready) begin
      parse_valid <= skid_valid || rx_valid;
      skid_valid  <= 1'b0;
    end else if (rx_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge proc_clk) begin
    if (!parse_valid || parse_ready) parse_data <= skid_valid ? skid_data : rx_data;
    if (!skid_valid) skid_data <= rx_data;
  end

  eth_rx_parse parse (
    .clk(proc_clk), .rst(proc_rst), .flush(rx_flush), .own_mac, .own_ip, .udp_port(vdif_port),
    .in_valid(parse_valid), .in_data(parse_data), .in_ready(parse_ready),
    .arp_request, .arp_mac, .arp_ip,
    .udp_start, .udp_empty, .source_mac(unused_source_mac), .source_ip(unused_source_ip), .source_port(unused_source_port),
    .udp_length, .frame_bytes, .ip_length, .udp_valid, .udp_data, .udp_last, .udp_ready,
    .drop_address, .drop_format
  );

  vdif_receive #(
    .FRAMES_PER_SECOND(FRAMES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS), .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES)
  ) receive (
    .clk(proc_clk), .rst(proc_rst), .peer_station, .tb_running, .feed_frame, .rx_flush, .rw_abort,
    .udp_start, .udp_length, .frame_bytes, .ip_length, .udp_valid, .udp_data, .udp_last, .udp_ready,
    .rw_valid, .rw_ready, .rw_addr, .rw_data, .rw_done,
    .ft_write, .ft_band, .ft_slot, .ft_frame,
    .rpcal_rd_addr, .rpcal_rd_data, .rpcal_present, .rpcal_valid, .rpcal_second0, .rpcal_second1,
    .drop_other(drop_vdif), .drop_late(events[3:2]), .drop_early(events[5:4]),
    .drop_duplicate(events[7:6]), .accept_data(events[9:8]), .accept_pcal(events[10])
  );

  assign events[1] = drop_oversize || events[11] || events[12] || drop_address || drop_format || udp_empty || drop_vdif;
  assign frame_bad_fcs = events[0];
  assign frame_other = events[1];
  assign frame_late = events[3:2];
  assign frame_early = events[5:4];
  assign frame_duplicate = events[7:6];

  // transmit
  vdif_framer #(.ADDR_WIDTH(TX_ADDR_WIDTH)) framer (
    .clk(proc_clk), .rst(proc_rst),
    .station_id, .vdif_epoch, .own_mac, .peer_mac, .own_ip, .peer_ip, .vdif_port,
    .chan0_valid, .chan0_word, .chan0_band_valid, .chan0_sample_in_second, .chan0_second,
    .chan1_valid, .chan1_word, .chan1_band_valid, .chan1_sample_in_second, .chan1_second,
    .pcal0_rd_addr, .pcal0_rd_data, .pcal0_second, .pcal0_ready, .pcal0_invalid,
    .pcal1_rd_addr, .pcal1_rd_data, .pcal1_second, .pcal1_ready, .pcal1_invalid,
    .arp_request, .arp_mac, .arp_ip,
    .fifo_ready(tx_ready), .fifo_free_next(tx_free_next), .fifo_wr_en(tx_wr_en), .fifo_wr_offset(tx_wr_offset),
    .fifo_wr_data(tx_wr_data), .fifo_commit(tx_commit), .fifo_commit_words(tx_commit_words),
    .sent_data(events[13]), .sent_pcal(events[14]), .sent_arp(unused_sent_arp), .skipped(events[15])
  );

  eth_counters #(.COUNT(16)) counters (
    .clk(proc_clk), .rst(proc_rst), .event_pulse(events), .read_index(counter_index), .read_value(counter_value)
  );

endmodule
