  // frames for port 0 from the network schedule, and command datagrams for port 1
  logic [7:0] rx_store [MAX_BYTES];
  longint     delivery_commit [$];
  int         delivery_length [$];
  int         delivery_offset [$];
  int         deliveries_sent = 0;
  int         deliveries_lost = 0;
  longint     delivery_slip = 0;

  initial begin
    int     file;
    longint commit;
    int     length;
    int     kind;
    int     offset;
    offset = 0;
    file = open_index($sformatf("%s/u%0d_rx.idx", run, UNIT));
    while ($fscanf(file, "%d %d %d", commit, length, kind) == 3) begin
      delivery_commit.push_back(commit);
      delivery_length.push_back(length);
      delivery_offset.push_back(offset);
      offset += length;
    end
    $fclose(file);
    if (offset > MAX_BYTES) $fatal(1, "port 0 schedule of %0d bytes", offset);
    if (offset > 0) $readmemh($sformatf("%s/u%0d_rx.hex", vectors, UNIT), rx_store, 0, offset - 1);
  end

  logic [7:0] command_store [1 << 20];
  bit         command_request = 1'b0;
  int         command_offset;
  int         command_length;

  // RGMII receive: RXD centred on RXC (PHY delay on), in-band status between frames
  localparam logic [3:0] LINK_STATUS = 4'b1101;

  // RXC offset schedule of both ports, in ppm against 125 MHz
  int     rxc_port [$];
  longint rxc_first [$];
  real    rxc_ppm [$];
  bit     rxc_loaded = 1'b0;

  initial begin
    int     file;
    int     port;
    longint first;
    real    ppm;
    file = open_index($sformatf("%s/u%0d_rxc.txt", vectors, UNIT));
    while ($fscanf(file, "%d %d %f", port, first, ppm) == 3) begin
      rxc_port.push_back(port);
      rxc_first.push_back(first);
      rxc_ppm.push_back(ppm);
    end
    $fclose(file);
    rxc_loaded = 1'b1;
  end

  // a receive clock at 125 MHz, to show the offset check failing
  bit plant_rxc;

  initial plant_rxc = $test$plusargs("plant_rxc_nominal") && UNIT == 0;

  for (genvar port = 0; port < 2; port++) begin : phy
    bit     active = 1'b0;
    int     position;
    int     length;
    int     offset;
    bit     from_commands;
    longint slot = 0;
    longint free_slot = 0;
    int     schedule_entry = -1;
    real    period = 8.0;
    real    rise = 6.0;

    // offset of the latest schedule entry that has come due
    function automatic void follow_schedule();
      for (int i = 0; i < rxc_port.size(); i++)
        if (rxc_port[i] == port && i > schedule_entry && (rxc_first[i] < 0 || (started() && count >= cycle_of(rxc_first[i]))))
          schedule_entry = i;
      period = 8.0;
      if (schedule_entry >= 0 && !plant_rxc) period = 8.0 / (1.0 + rxc_ppm[schedule_entry] * 1.0e-6);
    endfunction

    // The last byte of a frame must reach its rising RXC edge inside proc cycle c of the shared axis, so
    // the frame starts once the edge that its length puts at the end lies at or after this time (ns).
    function automatic real commit_time(input longint commit);
      return 6.75 + 12.5 * real'(cycle_of(commit));
    endfunction

    function automatic logic [7:0] frame_byte();
      if (position < 7) return 8'h55;
      if (position == 7) return 8'hD5;
      return from_commands ? command_store[offset + position - 8] : rx_store[offset + position - 8];
    endfunction

    initial begin
      logic [7:0] data;
      logic       valid;
      real        end_edge;

      // initial blocks may run in any order
      wait (rxc_loaded);
      follow_schedule();
      #(rise - period / 4.0);
      forever begin
        // start the next frame that is due
        if (!active && port == 0 && started() && deliveries_sent < delivery_commit.size()) begin
          end_edge = rise + period * real'(delivery_length[deliveries_sent] + 7);
          if (end_edge >= commit_time(delivery_commit[deliveries_sent]) && slot >= free_slot) begin
            if (rxc_stopped[port]) begin
              deliveries_lost++;
            end else begin
              if ((end_edge - commit_time(delivery_commit[deliveries_sent])) / period > real'(delivery_slip))
                delivery_slip = longint'((end_edge - commit_time(delivery_commit[deliveries_sent])) / period);
              active = 1'b1;
              position = 0;
              length = delivery_length[deliveries_sent];
              offset = delivery_offset[deliveries_sent];
              from_commands = 1'b0;
            end
            deliveries_sent++;
          end
        end
        if (!active && port == 1 && command_request && slot >= free_slot && !rxc_stopped[port]) begin
          command_request = 1'b0;
          active = 1'b1;
          position = 0;
          length = command_length;
          offset = command_offset;
          from_commands = 1'b1;
        end
        if (active && rxc_stopped[port]) active = 1'b0;

        if (active) begin
          data = frame_byte();
          valid = 1'b1;
          position++;
          if (position == length + 8) begin
            active = 1'b0;
            free_slot = slot + 13;
          end
        end else begin
          data = {2{phy_rst_n[port] ? LINK_STATUS : 4'd0}};
          valid = 1'b0;
        end

        // RXD centred on RXC, every edge at its absolute time so that the 1 ps rounding does not build up
        rxd[port] = data[3:0];
        rx_ctl[port] = valid;
        #(rise - $realtime);
        if (!rxc_stopped[port]) rxc[port] = 1'b1;
        #(rise + period / 4.0 - $realtime);
        rxd[port] = data[7:4];
        rx_ctl[port] = valid;
        #(rise + period / 2.0 - $realtime);
        rxc[port] = 1'b0;
        rise += period;
        follow_schedule();
        #(rise - period / 4.0 - $realtime);
        slot++;
      end
    end

    // mean RXC period over each schedule entry, from the edges themselves
    real    measured_time [$];
    longint measured_edges [$];
    real    last_rise = -1.0;

    initial begin
      wait (rxc_loaded);
      measured_time = {};
      measured_edges = {};
      for (int i = 0; i < rxc_port.size(); i++) begin
        measured_time.push_back(0.0);
        measured_edges.push_back(0);
      end
    end

    always @(posedge rxc[port]) begin
      // a gap longer than 9 ns is a stopped clock and is left out
      if (last_rise >= 0.0 && $realtime - last_rise < 9.0 && schedule_entry >= 0) begin
        measured_time[schedule_entry] += $realtime - last_rise;
        measured_edges[schedule_entry]++;
      end
      last_rise = $realtime;
    end

    // RGMII transmit, sampled on TXC, which the unit sends shifted by 2 ns
    logic [3:0] low_nibble;
    logic       enable_rise;
    bit         collecting = 1'b0;
    bit         transmit_error = 1'b0;
    logic [7:0] frame_bytes [$];

    always @(posedge txc[port]) begin
      low_nibble = txd[port];
      enable_rise = tx_ctl[port];
      if (!tx_ctl[port] && collecting) begin
        collecting = 1'b0;
        transmitted(port, frame_bytes, transmit_error);
        frame_bytes.delete();
        transmit_error = 1'b0;
      end
    end

    always @(negedge txc[port])
      if (enable_rise) begin
        frame_bytes.push_back({txd[port], low_nibble});
        collecting = 1'b1;
        if (!tx_ctl[port]) transmit_error = 1'b1;
      end
  end

  // PHY management: clause 22 registers with the MMD access through registers 13 and 14, and the
  // receive window that the RX_CLK field of the clock pad skew (MMD 2, register 8) sets at the FPGA
  // pins. The FPGA needs the assumed figures of the RGMII receive budget (DELAYF at tap 0).
  localparam logic [4:0] PHY_ADDRESS = 5'd1;
  localparam logic [15:0] CLOCK_PAD_SKEW_DEFAULT = 16'h01EF;
  localparam int RX_SETUP_PHY_PS = 1_000;
  localparam int RX_HOLD_PHY_PS = 1_000;
  localparam int RX_SETUP_FPGA_PS = 1_200;
  localparam int RX_HOLD_FPGA_PS = 0;
  localparam int SKEW_STEP_PS = 60;

  wire [1:0] rx_window_short;
  int        rx_window_misses [2];

  for (genvar port = 0; port < 2; port++) begin : management
    logic [15:0] registers [32];
    logic [15:0] mmd_address [32];
    logic [15:0] clock_pad_skew;
    logic        drive = 1'b0;
    logic        drive_bit = 1'b1;
    int          ones = 0;
    int          position = -1;
    logic [1:0]  operation;
    logic [4:0]  phy;
    logic [4:0]  register_address;
    logic [15:0] data;
    logic [15:0] answer;

    assign mdio[port] = drive ? drive_bit : 1'bz;

    function automatic logic [15:0] read_register(input logic [4:0] address);
      logic [4:0] device;
      device = registers[13][4:0];
      if (address == 5'd14 && registers[13][15:14] != 2'b00)
        return (device == 5'd2 && mmd_address[2] == 16'd8) ? clock_pad_skew : 16'h0000;
      if (address == 5'd14) return mmd_address[device];
      return registers[address];
    endfunction

    task automatic write_register(input logic [4:0] address, input logic [15:0] value);
      logic [4:0] device;
      device = registers[13][4:0];
      if (address == 5'd14 && registers[13][15:14] != 2'b00) begin
        if (device == 5'd2 && mmd_address[2] == 16'd8) clock_pad_skew = value;
        if (registers[13][15]) mmd_address[device]++;
      end else if (address == 5'd14) begin
        mmd_address[device] = value;
      end else begin
        registers[address] = value;
      end
    endtask

    task automatic reset_registers;
      for (int i = 0; i < 32; i++) begin
        registers[i] = '0;
        mmd_address[i] = '0;
      end
      clock_pad_skew = CLOCK_PAD_SKEW_DEFAULT;
    endtask

    initial reset_registers();

    // A PHY ignores MDIO for a while after its reset ends, and after power-up too, because the
    // board may hold the PHY in reset until the FPGA is configured.
    realtime quiet_length;
    realtime quiet_until;

    initial begin
      int quiet_us;
      quiet_length = 50us;
      if ($value$plusargs("phy_mdio_quiet_us=%d", quiet_us)) quiet_length = quiet_us * 1us;
      quiet_until = quiet_length;
    end

    always @(posedge phy_rst_n[port]) quiet_until = $realtime + quiet_length;

    // frames after a preamble of 32 ones, sampled on the rising MDC edge, read data driven after it;
    // position counts from 33 for the start bit 0
    always @(posedge mdc[port] or negedge phy_rst_n[port]) begin
      if (!phy_rst_n[port]) begin
        reset_registers();
        position = -1;
        ones = 0;
      end else if ($realtime < quiet_until) begin
        position = -1;
        ones = 0;
      end else if (position < 0) begin
        if (mdio[port] === 1'b1) ones++;
        else begin
          if (ones >= 32) position = 33;
          ones = 0;
        end
      end else begin
        position++;
        if (position == 34 && mdio[port] !== 1'b1) position = -1;
        else if (position == 35 || position == 36) operation = {operation[0], mdio[port]};
        else if (position >= 37 && position <= 41) phy = {phy[3:0], mdio[port]};
        else if (position >= 42 && position <= 46) register_address = {register_address[3:0], mdio[port]};
        else if (position >= 49) data = {data[14:0], mdio[port]};

        if (position > 0 && operation == 2'b10 && phy == PHY_ADDRESS) begin
          if (position == 46) answer = read_register(register_address);
          if (position == 47) drive_bit <= #10ns 1'b0;
          if (position >= 47 && position <= 63) drive <= #10ns 1'b1;
          if (position >= 48 && position <= 63) drive_bit <= #10ns answer[63 - position];
          if (position == 64) drive <= #10ns 1'b0;
        end
        if (position == 64) begin
          if (operation == 2'b01 && phy == PHY_ADDRESS) write_register(register_address, data);
          position = -1;
        end
      end
    end

    // receive window against the FPGA's register, RX_CLK moved by the pad skew steps above 15
    int shift_ps;

    assign shift_ps = SKEW_STEP_PS * (int'(clock_pad_skew[4:0]) - 15);
    assign rx_window_short[port] = RX_SETUP_PHY_PS + shift_ps < RX_SETUP_FPGA_PS
                                   || RX_HOLD_PHY_PS - shift_ps < RX_HOLD_FPGA_PS;

    // a nibble sampled outside its window reads wrong
    assign rxd_pins[port] = rx_window_short[port] ? ~rxd[port] : rxd[port];

    initial rx_window_misses[port] = 0;

    always @(posedge rxc[port])
      if (rx_window_short[port] && rx_ctl[port]) begin
        if (rx_window_misses[port] == 0)
          fail($sformatf("port %0d: frame received outside the FPGA's receive window, RX_CLK pad skew %0d", port,
                         clock_pad_skew[4:0]));
        rx_window_misses[port]++;
      end
  end
