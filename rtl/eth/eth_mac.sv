module eth_mac #(
  parameter int RX_ADDR_WIDTH = 9,
  parameter int TX_ADDR_WIDTH = 9,
  parameter int MDIO_HALF_PERIOD = 20,
  parameter logic [4:0] PHY_ADDRESS = 5'd1,
  parameter logic [4:0] RX_CLOCK_SKEW = 5'd25,
  parameter int PHY_WAIT = 80_000,
  parameter int SETUP_ATTEMPTS = 8
) (
  input  logic                     proc_clk,
  input  logic                     proc_rst,
  input  logic                     eth_tx_clk,
  input  logic                     eth_tx_rst,
  input  logic                     eth_txc_clk,
  input  logic                     rx_clk,
  input  logic                     rx_rst,

  output logic                     rgmii_txc,
  output logic                     rgmii_tx_ctl,
  output logic [3:0]               rgmii_txd,
  input  logic                     rgmii_rx_ctl,
  input  logic [3:0]               rgmii_rxd,
  output logic                     mdc,
  inout  wire                      mdio,
  output logic                     phy_rst_n,
  input  logic                     phy_int_n,

  output logic                     rx_flush,
  output logic                     rx_valid,
  output logic [34:0]              rx_data,
  input  logic                     rx_ready,

  output logic                     tx_ready,
  output logic [TX_ADDR_WIDTH:0]   tx_free,
  output logic [TX_ADDR_WIDTH:0]   tx_free_next,
  input  logic                     tx_wr_en,
  input  logic [TX_ADDR_WIDTH-1:0] tx_wr_offset,
  input  logic [34:0]              tx_wr_data,
  input  logic                     tx_commit,
  input  logic [TX_ADDR_WIDTH:0]   tx_commit_words,
  output logic [TX_ADDR_WIDTH:0]   tx_position,
  output logic [TX_ADDR_WIDTH:0]   tx_read_position,

  output logic                     link_up,
  output logic [1:0]               link_speed,
  output logic                     link_full_duplex,
  output logic                     drop_fcs,
  output logic                     drop_length,
  output logic                     drop_overflow,
  output logic                     drop_link,

  input  logic                     mdio_start,
  input  logic                     mdio_write,
  input  logic [4:0]               mdio_phy_address,
  input  logic [4:0]               mdio_register,
  input  logic [15:0]              mdio_write_data,
  output logic [15:0]              mdio_read_data,
  output logic                     mdio_busy,
  input  logic                     phy_reset,
  output logic                     phy_interrupt,
  output logic                     phy_setup_failed
);

  // pins
  logic [7:0] rx_byte;
  logic rx_dv;
  logic rx_err;
  logic [7:0] tx_byte;
  logic tx_en;
  logic tx_err;

  rgmii_io pins (
    .rx_clk, .rgmii_rxd, .rgmii_rx_ctl, .rx_data(rx_byte), .rx_dv, .rx_err,
    .tx_clk(eth_tx_clk), .tx_clk90(eth_txc_clk), .tx_data(tx_byte), .tx_en, .tx_err,
    .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc
  );

  // receive
  logic rx_fifo_ready;
  logic [RX_ADDR_WIDTH:0] rx_fifo_free;
  logic [RX_ADDR_WIDTH:0] unused_rx_fifo_free_next;
  logic [RX_ADDR_WIDTH:0] unused_rx_position;
  logic [RX_ADDR_WIDTH:0] unused_rx_read_position;
  logic rx_wr_en;
  logic [RX_ADDR_WIDTH-1:0] rx_wr_offset;
  logic [34:0] rx_wr_data;
  logic rx_commit;
  logic [RX_ADDR_WIDTH:0] rx_commit_words;
  logic rx_link_up;
  logic [1:0] rx_link_speed;
  logic rx_link_full_duplex;
  logic rx_port_up;
  logic [3:0] drop_toggle;
  logic rx_side_rst;

  eth_mac_rx #(.ADDR_WIDTH(RX_ADDR_WIDTH)) receive (
    .clk(rx_clk), .rst(rx_rst),
    .rx_data(rx_byte), .rx_dv, .rx_err,
    .fifo_ready(rx_fifo_ready), .fifo_free(rx_fifo_free), .fifo_wr_en(rx_wr_en), .fifo_wr_offset(rx_wr_offset),
    .fifo_wr_data(rx_wr_data), .fifo_commit(rx_commit), .fifo_commit_words(rx_commit_words),
    .link_up(rx_link_up), .link_speed(rx_link_speed), .link_full_duplex(rx_link_full_duplex), .port_up(rx_port_up),
    .fcs_drop_toggle(drop_toggle[0]), .length_drop_toggle(drop_toggle[1]),
    .overflow_drop_toggle(drop_toggle[2]), .link_drop_toggle(drop_toggle[3])
  );

  eth_frame_fifo #(.WIDTH(35), .ADDR_WIDTH(RX_ADDR_WIDTH)) receive_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .rd_clk(proc_clk), .rd_rst(proc_rst),
    .wr_ready(rx_fifo_ready), .wr_free(rx_fifo_free), .wr_free_next(unused_rx_fifo_free_next), .wr_en(rx_wr_en), .wr_offset(rx_wr_offset),
    .wr_data(rx_wr_data), .wr_commit(rx_commit), .wr_commit_words(rx_commit_words),
    .wr_position(unused_rx_position), .wr_read_position(unused_rx_read_position), .rd_side_rst(rx_side_rst), .rd_flush(rx_flush), .rd_valid(rx_valid), .rd_data(rx_data), .rd_ready(rx_ready)
  );

  // drop events and link state into proc, cleared with the fifo so a receive reset adds no count
  eth_toggle_pulse #(.WIDTH(4)) drop_events (
    .clk(proc_clk), .rst(rx_side_rst), .toggle(drop_toggle),
    .pulse({drop_link, drop_overflow, drop_length, drop_fcs})
  );

  eth_sync #(.WIDTH(4)) link_to_proc (
    .clk(proc_clk), .rst(proc_rst),
    .in({rx_link_full_duplex, rx_link_speed, rx_link_up}),
    .out({link_full_duplex, link_speed, link_up})
  );

  // transmit
  logic tx_fifo_valid;
  logic [34:0] tx_fifo_data;
  logic tx_fifo_ready;
  logic tx_port_up;
  logic unused_tx_side_rst;
  logic tx_flush;

  eth_frame_fifo #(.WIDTH(35), .ADDR_WIDTH(TX_ADDR_WIDTH)) transmit_fifo (
    .wr_clk(proc_clk), .wr_rst(proc_rst), .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst),
    .wr_ready(tx_ready), .wr_free(tx_free), .wr_free_next(tx_free_next), .wr_en(tx_wr_en), .wr_offset(tx_wr_offset),
    .wr_data(tx_wr_data), .wr_commit(tx_commit), .wr_commit_words(tx_commit_words),
    .wr_position(tx_position), .wr_read_position(tx_read_position), .rd_side_rst(unused_tx_side_rst), .rd_flush(tx_flush), .rd_valid(tx_fifo_valid), .rd_data(tx_fifo_data), .rd_ready(tx_fifo_ready)
  );

  eth_sync port_up_to_tx (.clk(eth_tx_clk), .rst(eth_tx_rst), .in(rx_port_up), .out(tx_port_up));

  eth_mac_tx transmit (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .port_up(tx_port_up), .fifo_flush(tx_flush),
    .fifo_valid(tx_fifo_valid), .fifo_data(tx_fifo_data), .fifo_ready(tx_fifo_ready),
    .tx_data(tx_byte), .tx_en, .tx_err
  );

  // phy management
  logic mdio_out;
  logic mdio_enable;
  logic master_start, master_write, master_busy;
  logic [4:0] master_phy, master_register;
  logic [15:0] master_data;

  eth_mdio #(.HALF_PERIOD(MDIO_HALF_PERIOD)) management (
    .clk(proc_clk), .rst(proc_rst),
    .start(master_start), .write(master_write), .phy_address(master_phy), .register_address(master_register),
    .write_data(master_data), .read_data(mdio_read_data), .busy(master_busy),
    .mdc, .mdio_out, .mdio_enable, .mdio_in(mdio)
  );

  assign mdio = mdio_enable ? mdio_out : 1'bz;

  // The receive window closes only with the PHY's RX_CLK delay lengthened, and port 1 carries the
  // host's own commands, so the image writes the RGMII clock pad skew (MMD 2, register 8) itself
  // through the MMD access registers 13 and 14. It waits PHY_WAIT after a proc reset as well as
  // after a host PHY reset, because the board may release the PHY's reset at configuration, and a
  // PHY ignores MDIO for a while after its reset. The value is read back and the sequence repeated
  // until it matches, at most SETUP_ATTEMPTS times. The host sees the master busy meanwhile, and
  // phy_setup_failed from a setup that gave up until the next one starts.
  localparam int WAIT_WIDTH = $clog2(PHY_WAIT + 1);
  localparam logic [15:0] PAD_SKEW = {6'd0, 5'd15, RX_CLOCK_SKEW};

  logic [2:0]            setup_step;
  logic [WAIT_WIDTH-1:0] setup_wait;
  logic                  setup_running;
  logic                  setup_issued;
  logic [3:0]            setup_attempt;
  logic [4:0]            setup_register;
  logic [15:0]           setup_data;

  always_comb
    unique case (setup_step)
      3'd0:    {setup_register, setup_data} = {5'd13, 16'h0002};
      3'd1:    {setup_register, setup_data} = {5'd14, 16'h0008};
      3'd2:    {setup_register, setup_data} = {5'd13, 16'h4002};
      default: {setup_register, setup_data} = {5'd14, PAD_SKEW};
    endcase

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      setup_step <= '0;
      setup_wait <= WAIT_WIDTH'(PHY_WAIT);
      setup_running <= 1'b1;
      setup_issued <= 1'b0;
      setup_attempt <= '0;
      phy_setup_failed <= 1'b0;
    end else if (phy_reset) begin
      setup_step <= '0;
      setup_wait <= WAIT_WIDTH'(PHY_WAIT);
      setup_running <= 1'b1;
      setup_issued <= 1'b0;
      setup_attempt <= '0;
      phy_setup_failed <= 1'b0;
    end else if (setup_wait != '0) begin
      setup_wait <= setup_wait - 1'b1;
    end else if (setup_running && !master_busy) begin
      setup_issued <= !setup_issued;
      if (setup_issued) begin
        setup_step <= setup_step + 1'b1;

        // read-back of register 14
        if (setup_step == 3'd4) begin
          setup_step <= '0;
          setup_attempt <= setup_attempt + 1'b1;
          if (mdio_read_data == PAD_SKEW || setup_attempt == 4'(SETUP_ATTEMPTS - 1))
            setup_running <= 1'b0;
          if (mdio_read_data != PAD_SKEW && setup_attempt == 4'(SETUP_ATTEMPTS - 1))
            phy_setup_failed <= 1'b1;
        end
      end
    end

  always_comb begin
    master_start = mdio_start && !setup_running;
    master_write = mdio_write;
    master_phy = mdio_phy_address;
    master_register = mdio_register;
    master_data = mdio_write_data;
    if (setup_running) begin
      master_start = !phy_reset && setup_wait == '0 && !master_busy && !setup_issued;
      master_write = setup_step != 3'd4;
      master_phy = PHY_ADDRESS;
      master_register = setup_register;
      master_data = setup_data;
    end
  end

  assign mdio_busy = master_busy || setup_running;

  logic interrupt_synced;

  eth_sync interrupt_sync (.clk(proc_clk), .rst(proc_rst), .in(!phy_int_n), .out(interrupt_synced));

  assign phy_interrupt = interrupt_synced;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)
      phy_rst_n <= 1'b1;
    else
      phy_rst_n <= !phy_reset;

endmodule
