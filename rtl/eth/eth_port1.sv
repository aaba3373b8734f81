module eth_port1 #(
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
  input  logic [31:0] own_ip,
  input  logic [15:0] ctrl_port,

  output logic        rx_valid,
  output logic [7:0]  rx_data,
  output logic        rx_start,
  output logic        rx_end,
  output logic [47:0] rx_source_mac,
  output logic [31:0] rx_source_ip,
  output logic [15:0] rx_source_port,

  input  logic        tx_valid,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,
  output logic        tx_ready,
  input  logic        tx_abort,
  input  logic [47:0] tx_destination_mac,
  input  logic [31:0] tx_destination_ip,
  input  logic [15:0] tx_destination_port,
  input  logic        tx_watch,
  output logic        tx_watch_busy,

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

  logic fifo_valid;
  logic [34:0] fifo_data;
  logic fifo_ready;
  logic fifo_wr_ready;
  logic [TX_ADDR_WIDTH:0] unused_fifo_free;
  logic [TX_ADDR_WIDTH:0] fifo_free_next;
  logic fifo_wr_en;
  logic [TX_ADDR_WIDTH-1:0] fifo_wr_offset;
  logic [34:0] fifo_wr_data;
  logic fifo_commit;
  logic [TX_ADDR_WIDTH:0] fifo_commit_words;
  logic [TX_ADDR_WIDTH:0] fifo_position;
  logic [TX_ADDR_WIDTH:0] fifo_read_position;
  logic [9:0] events;
  logic rx_flush;

  eth_mac #(.RX_ADDR_WIDTH(9), .TX_ADDR_WIDTH(TX_ADDR_WIDTH), .MDIO_HALF_PERIOD(MDIO_HALF_PERIOD),
          .PHY_WAIT(PHY_WAIT)) mac (
    .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst, .eth_txc_clk, .rx_clk, .rx_rst,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd, .mdc, .mdio, .phy_rst_n, .phy_int_n,
    .rx_flush, .rx_valid(fifo_valid), .rx_data(fifo_data), .rx_ready(fifo_ready),
    .tx_ready(fifo_wr_ready), .tx_free(unused_fifo_free), .tx_free_next(fifo_free_next), .tx_wr_en(fifo_wr_en), .tx_wr_offset(fifo_wr_offset),
    .tx_wr_data(fifo_wr_data), .tx_commit(fifo_commit), .tx_commit_words(fifo_commit_words),
    .tx_position(fifo_position), .tx_read_position(fifo_read_position),
    .link_up, .link_speed, .link_full_duplex,
    .drop_fcs(events[0]), .drop_length(events[1]), .drop_overflow(events[2]), .drop_link(events[3]),
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register, .mdio_write_data, .mdio_read_data, .mdio_busy,
    .phy_reset, .phy_interrupt, .phy_setup_failed
  );

  // receive
  logic arp_request;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic udp_start;
  logic unused_udp_empty;
  logic [15:0] udp_length;
  logic udp_valid;
  logic [31:0] udp_data;
  logic unused_udp_last;
  logic [11:0] unused_frame_bytes;
  logic [15:0] unused_ip_length;
  logic udp_ready;

  eth_rx_parse parse (
    .clk(proc_clk), .rst(proc_rst), .flush(rx_flush), .own_mac, .own_ip, .udp_port(ctrl_port),
    .in_valid(fifo_valid), .in_data(fifo_data), .in_ready(fifo_ready),
    .arp_request, .arp_mac, .arp_ip,
    .udp_start, .udp_empty(unused_udp_empty), .source_mac(rx_source_mac), .source_ip(rx_source_ip), .source_port(rx_source_port),
    .udp_length, .frame_bytes(unused_frame_bytes), .ip_length(unused_ip_length),
    .udp_valid, .udp_data, .udp_last(unused_udp_last), .udp_ready,
    .drop_address(events[4]), .drop_format(events[5])
  );

  eth_udp_rx deliver (
    .clk(proc_clk), .rst(proc_rst), .flush(rx_flush),
    .udp_start, .udp_length, .udp_valid, .udp_data, .udp_ready,
    .rx_valid, .rx_data, .rx_start, .rx_end, .delivered(events[6])
  );

  // transmit
  eth_udp_tx #(.ADDR_WIDTH(TX_ADDR_WIDTH)) send (
    .clk(proc_clk), .rst(proc_rst), .own_mac, .own_ip, .source_port(ctrl_port),
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_abort, .tx_destination_mac, .tx_destination_ip, .tx_destination_port,
    .arp_request, .arp_mac, .arp_ip,
    .fifo_ready(fifo_wr_ready), .fifo_free_next, .fifo_wr_en, .fifo_wr_offset, .fifo_wr_data,
    .fifo_commit, .fifo_commit_words,
    .sent_udp(events[7]), .sent_arp(events[8]), .truncated(events[9])
  );

  // The datagram committed first after tx_watch is followed until the transmit side has fetched its
  // last word, or until the FIFO is reset and the datagram with it. A port without link discards its
  // queue, so the fetch pointer passes the datagram then too.
  logic                   watch_commit;
  logic                   watch_queued;
  logic                   watch_settle;
  logic [TX_ADDR_WIDTH:0] watch_end;
  logic [TX_ADDR_WIDTH:0] watch_distance;
  logic                   watch_behind;

  assign watch_distance = fifo_read_position - watch_end;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      watch_commit  <= 1'b0;
      watch_queued  <= 1'b0;
      watch_settle  <= 1'b0;
      watch_end     <= '0;
      watch_behind  <= 1'b0;
      tx_watch_busy <= 1'b0;
    end else begin
      // compare registered for timing, one cycle late
      watch_behind <= watch_distance[TX_ADDR_WIDTH];
      watch_settle <= 1'b0;

      if (tx_watch) begin
        watch_commit  <= 1'b1;
        watch_queued  <= 1'b0;
        tx_watch_busy <= 1'b1;
      end else if (watch_commit && events[7]) begin
        watch_commit <= 1'b0;
        watch_queued <= 1'b1;
        watch_settle <= 1'b1;
        watch_end    <= fifo_position + fifo_commit_words;
      end else if (watch_queued && !watch_settle && !watch_behind) begin
        watch_queued  <= 1'b0;
        tx_watch_busy <= 1'b0;
      end

      if (!fifo_wr_ready) begin
        watch_commit  <= 1'b0;
        watch_queued  <= 1'b0;
        tx_watch_busy <= 1'b0;
      end
    end

  eth_counters #(.COUNT(10)) counters (
    .clk(proc_clk), .rst(proc_rst), .event_pulse(events), .read_index(counter_index), .read_value(counter_value)
  );

endmodule
