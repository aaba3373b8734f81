module control_unit
  import regmap_pkg::*;
#(
  parameter int CYCLES_PER_SECOND = 80_000_000,
  parameter int SPI_HALF_PERIOD   = 8,
  parameter int LED_FLASH_CYCLES  = CYCLES_PER_SECOND / 10
) (
  input  logic                  proc_clk,
  input  logic                  proc_rst,

  // port 1 datagrams (eth_port1)
  input  logic                  rx_valid,
  input  logic [7:0]            rx_data,
  input  logic                  rx_start,
  input  logic                  rx_end,
  input  logic [47:0]           rx_source_mac,
  input  logic [31:0]           rx_source_ip,
  input  logic [15:0]           rx_source_port,
  output logic                  tx_valid,
  output logic [7:0]            tx_data,
  output logic                  tx_last,
  input  logic                  tx_ready,
  output logic                  tx_abort,
  output logic [47:0]           tx_destination_mac,
  output logic [31:0]           tx_destination_ip,
  output logic [15:0]           tx_destination_port,
  output logic                  tx_watch,
  // left open, a response counts as gone once it is handed over
  input  logic                  tx_watch_busy,
  output logic [47:0]           ctrl_mac,
  output logic [31:0]           ctrl_ip,
  output logic [15:0]           ctrl_port,

  // port 0 addresses and frame events (eth_port0)
  output logic [47:0]           own_mac,
  output logic [47:0]           peer_mac,
  output logic [31:0]           own_ip,
  output logic [31:0]           peer_ip,
  output logic [15:0]           vdif_port,
  output logic [15:0]           station_id,
  output logic [15:0]           peer_station,
  output logic [5:0]            vdif_epoch,
  input  logic                  frame_bad_fcs,
  input  logic [1:0]            frame_late,
  input  logic [1:0]            frame_early,
  input  logic [1:0]            frame_duplicate,

  // both ports, index 0 for eth_port0 and 1 for eth_port1
  input  logic [1:0]            link_up,
  input  logic [1:0][1:0]       link_speed,
  input  logic [1:0]            link_full_duplex,
  output logic [1:0][3:0]       counter_index,
  input  logic [1:0][31:0]      counter_value,
  output logic [1:0]            mdio_start,
  output logic [1:0]            mdio_write,
  output logic [1:0][4:0]       mdio_phy_address,
  output logic [1:0][4:0]       mdio_register,
  output logic [1:0][15:0]      mdio_write_data,
  input  logic [1:0][15:0]      mdio_read_data,
  input  logic [1:0]            mdio_busy,
  output logic [1:0]            phy_reset,
  input  logic [1:0]            phy_interrupt,
  input  logic [1:0]            phy_setup_failed,

  // time base
  output logic                  start,
  output logic [29:0]           start_second,
  input  logic                  running,
  input  logic [29:0]           second,
  input  logic                  pps_accept,
  input  logic                  pps_off,
  input  logic                  pps_missing,

  // front end, index band
  output logic [1:0][7:0][31:0] freq_word,
  output logic [1:0][7:0][31:0] phase_word,
  output logic [1:0][7:0][31:0] pcal_word,
  output logic [1:0][7:0][15:0] thresh_init,
  input  logic [1:0][7:0][15:0] threshold,

  // ADC capture, index band
  output logic [1:0]            align_start,
  input  logic [1:0]            align_busy,
  input  logic [1:0][41:0]      align_tap,
  input  logic [1:0][5:0]       align_fail,
  input  logic [1:0]            adc_band_valid,
  input  logic [1:0]            adc_restart,
  input  logic [1:0]            fifo_slip,

  // ADC control pins, index ADC; the top level builds the SDIO tristate from out and enable
  output logic [1:0]            adc_spi_sclk,
  output logic [1:0]            adc_spi_csn,
  output logic [1:0]            adc_spi_sdio_out,
  output logic [1:0]            adc_spi_sdio_enable,
  input  logic [1:0]            adc_spi_sdio_in,
  output logic [1:0]            adc_pdwn,

  // clock monitors of adc0, adc1, eth0_rx, eth1_rx; domain resets
  input  logic [3:0]            clock_lost,
  input  logic [3:0]            clock_restart,
  output logic [6:0]            host_reset,

  // feeder and local ring writer
  output logic [22:0]           latency,
  output logic [1:0]            slot_arm,
  output logic [1:0][29:0]      slot_start_second,
  output logic [1:0][15:0]      slot_start_frame,
  output logic [1:0][63:0]      slot_delay,
  output logic [1:0][63:0]      slot_delay_rate,
  output logic [1:0][63:0]      slot_delay_accel,
  input  logic [3:0]            slot_channel,
  output logic [1:0][47:0]      slot_phase,
  output logic [1:0][47:0]      slot_phase_rate,
  output logic [1:0][47:0]      slot_phase_accel,
  input  logic [1:0]            slot_armed,
  input  logic                  current_slot,
  input  logic                  segment_late,
  input  logic                  late_segment_frame,
  input  logic [31:0]           feed_frame,
  input  logic [1:0]            frame_lost,
  input  logic [1:0]            adc_lost,
  input  logic                  read_miss,
  input  logic                  local_hole_valid,
  input  logic [20:0]           local_hole,
  input  logic                  write_drop,
  input  logic                  sram_up,

  // correlators, index band
  output logic [4:0]            period,
  output logic [1:0][3:0]       local_shift,
  output logic [1:0][3:0]       remote_shift,
  output logic [11:0]           dump_rd_addr,
  input  logic [1:0][39:0]      dump_rd_data,
  input  logic [1:0]            dump_ready,
  input  logic [1:0][19:0]      dump_spectra,
  input  logic [1:0][19:0]      dump_valid_spectra,

  // interference mask: write bus to the correlators, slot in force, deciding cycle
  output logic                  mask_write,
  output logic [1:0]            mask_write_slot,
  output logic [3:0]            mask_write_channel,
  output logic [1:0]            mask_write_word,
  output logic [31:0]           mask_write_data,
  output logic [1:0]            mask_active_slot,
  input  logic                  mask_open,

  // group-delay fit
  output logic [15:0]           fit_enable,
  output logic                  fit_setting_write,
  output logic [7:0]            fit_setting_address,
  output logic [31:0]           fit_setting_value,
  output logic [31:0]           fit_grid_step,
  output logic [9:0]            fit_grid_half,
  output logic [1:0][4:0]       fit_shift_sum,
  output logic                  fit_tap_valid,
  output logic                  fit_tap_band,
  output logic [2:0]            fit_tap_channel,
  output logic [6:0]            fit_tap_bin,
  output logic [1:0]            fit_tap_word,
  output logic [39:0]           fit_tap_data,
  output logic                  fit_tap_excluded,
  output logic                  fit_start,
  output logic [29:0]           fit_period_last_second,
  input  logic                  fit_done,
  output logic [9:0]            fit_rd_addr,
  input  logic [31:0]           fit_rd_data,

  output logic [3:0]            led
);

  // command bus
  logic                     bus_write;
  logic                     bus_read;
  logic [ADDRESS_WIDTH-1:0] bus_address;
  logic [31:0]              bus_data;
  logic [7:0]               bus_status;
  logic [31:0]              bus_read_data;

  logic        response_request;
  logic        response_valid;
  logic [31:0] response_word;
  logic        response_last;
  logic        response_ready;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic        response_sent;
  logic [3:0]  command_events;

  control_command command (
    .proc_clk, .proc_rst,
    .rx_valid, .rx_data, .rx_start, .rx_end, .rx_source_mac, .rx_source_ip, .rx_source_port,
    .bus_write, .bus_read, .bus_address, .bus_data, .bus_status, .bus_read_data,
    .response_request, .response_valid, .response_word, .response_last, .response_ready,
    .response_mac, .response_ip, .response_port, .response_sent,
    .executed_pulse(command_events[0]), .repeated_pulse(command_events[1]),
    .dropped_pulse(command_events[2]), .bad_pulse(command_events[3])
  );

  // configuration registers, kept through every reset but the configuration of the device
  logic        dump_enable;
  logic [23:0] reset_hold;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic [3:0][3:0] requant_shift;

  initial begin
    start_second  = '0;
    latency       = '0;
    period        = 5'd1;
    dump_enable   = 1'b0;
    reset_hold    = 24'd1024;
    adc_pdwn      = '0;
    phy_reset     = '0;
    station_id    = '0;
    peer_station  = '0;
    vdif_epoch    = '0;
    vdif_port     = 16'd10001;
    own_ip        = '0;
    peer_ip       = '0;
    own_mac       = '0;
    peer_mac      = '0;
    ctrl_mac      = 48'h0244_444F_5200;
    ctrl_ip       = 32'hC0A8_0A02;
    ctrl_port     = 16'd50000;
    host_mac      = '0;
    host_ip       = '0;
    host_port     = '0;
    fit_enable    = '0;
    fit_grid_step = '0;
    fit_grid_half = '0;
  end

  // The register bus is pipelined. The request is decoded as it is registered, the write
  // checks give a registered status in the next cycle, and status and read data return two
  // cycles after the request, when a write takes effect.
  logic                     request_write;
  logic                     request_read;
  logic [ADDRESS_WIDTH-1:0] request_address;
  logic [31:0]              request_value;
  logic [1:0]               request_kind;
  logic [2:0]               request_rule;
  logic                     request_slot;
  logic [5:0]               request_action;
  logic                     request_range;

  // address inside the aligned block of 2^size_bits words at base
  function automatic logic hit(input logic [ADDRESS_WIDTH-1:0] address, input logic [ADDRESS_WIDTH-1:0] base,
                               input int size_bits);
    return (address >> size_bits) == (base >> size_bits);
  endfunction

  // decode
  logic       bus_slot;
  logic [5:0] bus_action;

  always_comb begin
    bus_slot = bus_address[0];
    if (hit(bus_address, A_SEGMENT_DELAY, 2) || hit(bus_address, A_SEGMENT_DELAY_RATE, 2)
        || hit(bus_address, A_SEGMENT_DELAY_ACCEL, 2))
      bus_slot = bus_address[1];
    if (hit(bus_address, A_SEGMENT_PHASE, 6) || hit(bus_address, A_SEGMENT_PHASE_RATE, 6)
        || hit(bus_address, A_SEGMENT_PHASE_ACCEL, 6))
      bus_slot = bus_address[5];
  end

  for (genvar i = 0; i < 2; i++) begin : action_decode
    assign bus_action[i]     = bus_address == A_ADC_ALIGN + ADDRESS_WIDTH'(i);
    assign bus_action[2 + i] = bus_address == A_ADC_SPI + ADDRESS_WIDTH'(i);
    assign bus_action[4 + i] = bus_address == A_ETH_MDIO + ADDRESS_WIDTH'(i);
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      request_write <= 1'b0;
      request_read  <= 1'b0;
    end else begin
      request_write <= bus_write;
      request_read  <= bus_read;
    end

  always_ff @(posedge proc_clk) begin
    request_address <= bus_address;
    request_value   <= bus_data & reg_mask(bus_address);
    request_kind    <= reg_kind(bus_address);
    request_rule    <= reg_rule(bus_address);
    request_slot    <= bus_slot;
    request_action  <= bus_action;
    request_range   <= (bus_address == A_PERIOD && (bus_data[4:0] == 5'd0 || bus_data[4:0] > 5'd16))
                       || (hit(bus_address, A_THRESH_INIT, 4) && bus_data[15:0] == 16'd0);
  end

  // write checks
  logic                     access_write;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [31:0]              value;
  logic [1:0]               kind;
  logic                     idle;
  logic                     start_requested;
  logic                     fit_busy;
  logic                     dump_busy;
  logic [1:0]               slot_locked;
  logic                     action_busy;
  logic [7:0]               check_status;
  logic                     write_apply;
  logic [1:0]               spi_busy;

  assign idle        = !start_requested;
  assign action_busy = (request_action & {mdio_busy, spi_busy, align_busy}) != 6'd0;

  always_comb
    if (request_kind == 2'd0)                                   check_status = STATUS_UNMAPPED;
    else if (request_read)                                      check_status = STATUS_OK;
    else if (request_kind == KIND_RO)                           check_status = STATUS_READ_ONLY;
    else if (request_rule == RULE_IDLE && !idle)                check_status = STATUS_RUNNING;
    else if (request_rule == RULE_FIT && fit_busy)              check_status = STATUS_BUSY;
    else if (request_rule == RULE_SLOT && slot_locked[request_slot]) check_status = STATUS_BUSY;
    else if (action_busy)                                       check_status = STATUS_BUSY;
    else if (request_range)                                     check_status = STATUS_RANGE;
    else                                                        check_status = STATUS_OK;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      access_write <= 1'b0;
      bus_status   <= STATUS_OK;
    end else begin
      access_write <= request_write;
      bus_status   <= check_status;
    end

  always_ff @(posedge proc_clk) begin
    address <= request_address;
    value   <= request_value;
    kind    <= request_kind;
  end

  assign write_apply = access_write && bus_status == STATUS_OK;

  // Configuration writes. Every element is its own register with a plain enable, and the
  // arrays are gathered into flat vectors, because Icarus takes no variable index into a
  // multi-dimensional packed array on the left-hand side.
  logic [16*32-1:0]  freq_flat;
  logic [16*32-1:0]  phase_flat;
  logic [16*32-1:0]  pcal_flat;
  logic [16*16-1:0]  thresh_flat;
  logic [4*4-1:0]    shift_flat;
  logic [2*30-1:0]   start_second_flat;
  logic [2*16-1:0]   start_frame_flat;
  logic [4*32-1:0]   delay_flat;
  logic [4*32-1:0]   delay_rate_flat;
  logic [4*32-1:0]   delay_accel_flat;

  always_ff @(posedge proc_clk)
    if (write_apply) begin
      if (address == A_START_SECOND) start_second <= value[29:0];
      if (address == A_LATENCY)      latency      <= value[22:0];
      if (address == A_PERIOD)       period       <= value[4:0];
      if (address == A_DUMP_ENABLE)  dump_enable  <= value[0];
      if (address == A_RESET_HOLD)   reset_hold   <= value[23:0];
      if (address == A_ADC_PDWN)     adc_pdwn     <= value[1:0];
      if (address == A_PHY_RESET)    phy_reset    <= value[1:0];
      if (address == A_STATION_ID)   station_id   <= value[15:0];
      if (address == A_PEER_STATION) peer_station <= value[15:0];
      if (address == A_VDIF_EPOCH)   vdif_epoch   <= value[5:0];
      if (address == A_VDIF_PORT)    vdif_port    <= value[15:0];
      if (address == A_OWN_IP)       own_ip       <= value;
      if (address == A_PEER_IP)      peer_ip      <= value;
      if (address == A_OWN_MAC)      own_mac[31:0]   <= value;
      if (address == A_OWN_MAC + 1)  own_mac[47:32]  <= value[15:0];
      if (address == A_PEER_MAC)     peer_mac[31:0]  <= value;
      if (address == A_PEER_MAC + 1) peer_mac[47:32] <= value[15:0];
      if (address == A_CTRL_MAC)     ctrl_mac[31:0]  <= value;
      if (address == A_CTRL_MAC + 1) ctrl_mac[47:32] <= value[15:0];
      if (address == A_CTRL_IP)      ctrl_ip      <= value;
      if (address == A_CTRL_PORT)    ctrl_port    <= value[15:0];
      if (address == A_HOST_MAC)     host_mac[31:0]  <= value;
      if (address == A_HOST_MAC + 1) host_mac[47:32] <= value[15:0];
      if (address == A_HOST_IP)      host_ip      <= value;
      if (address == A_HOST_PORT)    host_port    <= value[15:0];
      if (address == A_FIT_ENABLE)    fit_enable    <= value[15:0];
      if (address == A_FIT_GRID_STEP) fit_grid_step <= value;
      if (address == A_FIT_GRID_HALF) fit_grid_half <= value[9:0];
    end

  for (genvar k = 0; k < 2; k++) begin : slot_registers
    logic [29:0] start_second_q;
    logic [15:0] start_frame_q;

    initial begin
      start_second_q = '0;
      start_frame_q  = '0;
    end

    always_ff @(posedge proc_clk)
      if (write_apply) begin
        if (address == A_SEGMENT_START_SECOND + ADDRESS_WIDTH'(k)) start_second_q <= value[29:0];
        if (address == A_SEGMENT_START_FRAME + ADDRESS_WIDTH'(k))  start_frame_q  <= value[15:0];
      end

    assign start_second_flat[30 * k +: 30] = start_second_q;
    assign start_frame_flat[16 * k +: 16]  = start_frame_q;
  end

  for (genvar k = 0; k < 4; k++) begin : word_registers
    logic [3:0]  shift_q;
    logic [31:0] delay_q;
    logic [31:0] delay_rate_q;
    logic [31:0] delay_accel_q;

    initial begin
      shift_q       = 4'd3;
      delay_q       = '0;
      delay_rate_q  = '0;
      delay_accel_q = '0;
    end

    always_ff @(posedge proc_clk)
      if (write_apply) begin
        if (address == A_REQUANT_SHIFT + ADDRESS_WIDTH'(k))       shift_q       <= value[3:0];
        if (address == A_SEGMENT_DELAY + ADDRESS_WIDTH'(k))       delay_q       <= value;
        if (address == A_SEGMENT_DELAY_RATE + ADDRESS_WIDTH'(k))  delay_rate_q  <= value;
        if (address == A_SEGMENT_DELAY_ACCEL + ADDRESS_WIDTH'(k)) delay_accel_q <= value;
      end

    assign shift_flat[4 * k +: 4]         = shift_q;
    assign delay_flat[32 * k +: 32]       = delay_q;
    assign delay_rate_flat[32 * k +: 32]  = delay_rate_q;
    assign delay_accel_flat[32 * k +: 32] = delay_accel_q;
  end

  for (genvar k = 0; k < 16; k++) begin : channel_registers
    logic [31:0] freq_q;
    logic [31:0] phase_q;
    logic [31:0] pcal_q;
    logic [15:0] thresh_q;

    initial begin
      freq_q     = '0;
      phase_q    = '0;
      pcal_q     = '0;
      thresh_q   = 16'd600;
    end

    always_ff @(posedge proc_clk)
      if (write_apply) begin
        if (address == A_FREQ_WORD + ADDRESS_WIDTH'(k))   freq_q     <= value;
        if (address == A_PHASE_WORD + ADDRESS_WIDTH'(k))  phase_q    <= value;
        if (address == A_PCAL_WORD + ADDRESS_WIDTH'(k))   pcal_q     <= value;
        if (address == A_THRESH_INIT + ADDRESS_WIDTH'(k)) thresh_q   <= value[15:0];
      end

    assign freq_flat[32 * k +: 32]     = freq_q;
    assign phase_flat[32 * k +: 32]    = phase_q;
    assign pcal_flat[32 * k +: 32]     = pcal_q;
    assign thresh_flat[16 * k +: 16]   = thresh_q;
  end

  // The channel settings and the mask of the fit live in the fit unit's own RAM. Their
  // writes are passed on one cycle later, and read-back comes from the shadow below.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) fit_setting_write <= 1'b0;
    else          fit_setting_write <= write_apply && (hit(address, A_FIT_FREQ, 4) || hit(address, A_FIT_FIRST, 4)
                                                       || hit(address, A_FIT_LAST, 4) || hit(address, A_FIT_COMB, 4)
                                                       || hit(address, A_FIT_TONE, 4) || hit(address, A_FIT_MASK, 6));

  always_ff @(posedge proc_clk) begin
    fit_setting_address <= address[8] ? {2'b10, address[5:0]} : {1'b0, address[6:0]};
    fit_setting_value   <= value;
  end

  assign freq_word         = freq_flat;
  assign phase_word        = phase_flat;
  assign pcal_word         = pcal_flat;
  assign thresh_init       = thresh_flat;
  assign requant_shift     = shift_flat;
  assign slot_start_second = start_second_flat;
  assign slot_start_frame  = start_frame_flat;
  assign slot_delay        = delay_flat;
  assign slot_delay_rate   = delay_rate_flat;
  assign slot_delay_accel  = delay_accel_flat;

  for (genvar b = 0; b < 2; b++) begin : band_shift
    assign local_shift[b]   = requant_shift[2 * b];
    assign remote_shift[b]  = requant_shift[2 * b + 1];
    assign fit_shift_sum[b] = 5'(requant_shift[2 * b]) + 5'(requant_shift[2 * b + 1]);
  end


  // Fringe phases per slot and channel, read by the feeder one cycle after slot_channel.
  // They sit in LUT RAM because the feeder reads 144 bits of both slots every cycle.
  logic       phase_write;
  logic [1:0] phase_field;
  logic [47:0] phase_value [2][3];

  assign phase_write = write_apply && (hit(address, A_SEGMENT_PHASE, 6) || hit(address, A_SEGMENT_PHASE_RATE, 6)
                                     || hit(address, A_SEGMENT_PHASE_ACCEL, 6));
  assign phase_field = address[7:6];

  for (genvar s = 0; s < 2; s++) begin : slot
    for (genvar f = 0; f < 3; f++) begin : field
      logic [31:0] low [16];
      logic [15:0] high [16];

      initial for (int i = 0; i < 16; i++) begin
        low[i]  = '0;
        high[i] = '0;
      end

      always_ff @(posedge proc_clk) begin
        if (phase_write && phase_field == 2'(f + 1) && address[5] == 1'(s)) begin
          if (address[0]) high[address[4:1]] <= value[15:0];
          else                low[address[4:1]]  <= value;
        end
        phase_value[s][f] <= {high[slot_channel], low[slot_channel]};
      end
    end

    assign slot_phase[s]       = phase_value[s][0];
    assign slot_phase_rate[s]  = phase_value[s][1];
    assign slot_phase_accel[s] = phase_value[s][2];
  end

  // Shadow of every configuration word for read-back. Its reset contents match the
  // register initial values above, both taken from the register map.
  logic [31:0] shadow [CONFIG_WORDS];
  logic [31:0] shadow_q;

  initial for (int i = 0; i < CONFIG_WORDS; i++) shadow[i] = reg_reset(ADDRESS_WIDTH'(i));

  always_ff @(posedge proc_clk) begin
    if (write_apply && kind == KIND_RW) shadow[address[8:0]] <= value;
    shadow_q <= shadow[request_address[8:0]];
  end

  // actions and unit control
  logic        start_request;
  logic [1:0]  spi_start;
  logic [23:0] spi_frame;
  logic [1:0][7:0] spi_read_data;
  logic [1:0]  arm_recent;
  logic [1:0]  arm_older;
  logic        in_force;
  logic [1:0]  armed_before;
  logic [6:0]  reset_pending;
  logic        reset_answered;
  logic [15:0] reset_age;
  logic [6:0]  reset_wait;
  logic        reset_waiting;
  logic        reset_write;
  logic [5:0]  hold_request;
  logic [5:0]  hold_bits;
  logic [23:0] hold_count;
  logic        holding;
  logic        proc_request;
  logic [51:0] mdio_fields;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      start_requested  <= 1'b0;
      start_request    <= 1'b0;
      slot_arm         <= '0;
      arm_recent       <= '0;
      arm_older        <= '0;
      in_force         <= 1'b0;
      armed_before     <= '0;
      align_start      <= '0;
      spi_start        <= '0;
      spi_frame        <= '0;
      mdio_start       <= '0;
      mdio_write       <= '0;
      mdio_fields      <= '0;
      reset_pending    <= '0;
      reset_answered   <= 1'b0;
      reset_age        <= '0;
      reset_wait       <= '0;
      reset_waiting    <= 1'b0;
      proc_request     <= 1'b0;
    end else begin
      start_request <= 1'b0;
      slot_arm      <= '0;
      align_start   <= '0;
      spi_start     <= '0;
      mdio_start    <= '0;
      proc_request  <= 1'b0;

      if (write_apply && address == A_START && value[0]) begin
        start_requested <= 1'b1;
        start_request   <= 1'b1;
      end

      // a slot stays locked from its arm until the feeder shows it armed, and while it is in force
      arm_recent <= '0;
      arm_older  <= arm_recent;
      armed_before  <= slot_armed;
      if ((armed_before & ~slot_armed) != 2'b00) in_force <= 1'b1;
      for (int s = 0; s < 2; s++)
        if (write_apply && address == A_SEGMENT_ARM + ADDRESS_WIDTH'(s) && value[0]) begin
          slot_arm[s]   <= 1'b1;
          arm_recent[s] <= 1'b1;
        end

      for (int i = 0; i < 2; i++) begin
        if (write_apply && address == A_ADC_ALIGN + ADDRESS_WIDTH'(i) && value[0]) align_start[i] <= 1'b1;
        if (write_apply && address == A_ADC_SPI + ADDRESS_WIDTH'(i)) begin
          spi_start[i] <= 1'b1;
          spi_frame    <= value[23:0];
        end
        if (write_apply && address == A_ETH_MDIO + ADDRESS_WIDTH'(i)) mdio_start[i] <= 1'b1;
      end

      if (write_apply && hit(address, A_ETH_MDIO, 1)) begin
        mdio_write[address[0]]             <= value[26];
        mdio_fields[26 * address[0] +: 26] <= value[25:0];
      end

      // Domain bits wait for the response of the latest command that wrote them to leave port 1,
      // then 64 cycles more for the tail of its frame in the MAC. A later write restarts the wait
      // for all pending bits, and reset_age bounds it when the response never leaves.
      if (reset_write) begin
        reset_pending  <= reset_pending | value[6:0];
        reset_answered <= 1'b0;
        reset_age      <= '0;
        reset_waiting  <= 1'b0;
      end else if (reset_pending != '0) begin
        if (response_sent) reset_answered <= 1'b1;
        if (!reset_waiting) begin
          reset_age <= reset_age + 1'b1;
          if ((reset_answered && !tx_watch_busy) || reset_age[15]) begin
            reset_waiting <= 1'b1;
            reset_wait    <= 7'd64;
          end
        end else begin
          reset_wait <= reset_wait - 1'b1;
          if (reset_wait == 7'd1) begin
            reset_waiting <= 1'b0;
            reset_pending <= '0;
            proc_request  <= reset_pending[6];
          end
        end
      end
    end

  assign reset_write = write_apply && address == A_DOMAIN_RESET && value[6:0] != '0;
  assign tx_watch    = response_sent && reset_pending != '0 && !reset_answered;

  for (genvar p = 0; p < 2; p++) begin : mdio
    assign mdio_phy_address[p] = mdio_fields[26 * p + 21 +: 5];
    assign mdio_register[p]    = mdio_fields[26 * p + 16 +: 5];
    assign mdio_write_data[p]  = mdio_fields[26 * p +: 16];
  end

  // the slot taken at the first switch after a proc reset is locked in the cycle before in_force rises
  assign slot_locked = slot_armed | arm_recent | arm_older | (armed_before & ~slot_armed)
                       | (in_force ? (current_slot ? 2'b10 : 2'b01) : 2'b00);

  // The proc reset request is held by a counter outside the proc reset, because the
  // reset it causes would otherwise cut its own request short.
  logic [4:0] proc_hold;

  initial proc_hold = '0;

  always_ff @(posedge proc_clk)
    if (proc_request)            proc_hold <= 5'd16;
    else if (proc_hold != 5'd0)  proc_hold <= proc_hold - 1'b1;

  assign hold_request = reset_waiting && reset_wait == 7'd1 && !reset_write ? reset_pending[5:0] : 6'd0;

  // The domain holds are kept outside the proc reset too, so a proc bit written with
  // other bits does not cut their reset_hold short. A hold pauses while later bits count their 64 cycles.
  initial begin
    hold_bits       = '0;
    hold_count      = '0;
    holding         = 1'b0;
    host_reset[5:0] = '0;
  end

  always_ff @(posedge proc_clk) begin
    if (hold_request != '0) begin
      hold_bits  <= hold_bits | hold_request;
      hold_count <= reset_hold;
      holding    <= 1'b1;
    end else if (holding && !reset_waiting) begin
      hold_count <= hold_count - 1'b1;
      if (hold_count <= 24'd1) begin
        holding   <= 1'b0;
        hold_bits <= '0;
      end
    end
    host_reset[5:0] <= holding ? hold_bits : 6'd0;
  end

  assign host_reset[6] = proc_hold != 5'd0;

  // ADC SPI masters
  for (genvar b = 0; b < 2; b++) begin : spi
    control_spi #(.HALF_PERIOD(SPI_HALF_PERIOD)) master (
      .proc_clk, .proc_rst, .start(spi_start[b]), .frame(spi_frame), .busy(spi_busy[b]),
      .read_data(spi_read_data[b]), .sclk(adc_spi_sclk[b]), .csn(adc_spi_csn[b]), .sdio_out(adc_spi_sdio_out[b]),
      .sdio_enable(adc_spi_sdio_enable[b]), .sdio_in(adc_spi_sdio_in[b])
    );
  end

  // interference mask slots
  logic [15:0] mask_active_generation;
  logic        mask_pending;
  logic [15:0] mask_pending_generation;
  logic [15:0] mask_finished_generation;
  logic [5:0]  mask_rd_word;
  logic [31:0] mask_rd_data;
  logic        mask_load_write;
  logic        mask_commit_write;

  assign mask_load_write   = write_apply && hit(address, A_MASK_LOAD, 6);
  assign mask_commit_write = write_apply && address == A_MASK_COMMIT;

  control_mask mask (
    .proc_clk, .proc_rst,
    .load_write(mask_load_write), .load_word(address[5:0]), .load_value(value),
    .commit(mask_commit_write), .commit_generation(value[15:0]),
    .open(mask_open),
    .active_generation(mask_active_generation), .pending(mask_pending),
    .pending_generation(mask_pending_generation), .finished_generation(mask_finished_generation),
    .mask_write, .mask_write_slot, .mask_write_channel, .mask_write_word, .mask_write_data, .mask_active_slot,
    .read_word(mask_rd_word), .read_data(mask_rd_data)
  );

  // dump engine and period status
  logic        segment_request;
  logic        segment_valid;
  logic [31:0] segment_word;
  logic        segment_last;
  logic        segment_ready;
  logic        segment_cut;
  logic        segment_taken;
  logic        correlating;
  logic [31:0] dump_sequence;
  logic        dump_sent_pulse;
  logic        dump_overrun_pulse;

  control_dump #(.CYCLES_PER_SECOND(CYCLES_PER_SECOND)) dump (
    .proc_clk, .proc_rst,
    .start_request, .start, .running, .start_second, .latency, .period, .dump_enable, .station_id,
    .feed_frame_low(feed_frame[0]), .frame_lost, .adc_lost, .late_segment_frame, .frame_late, .frame_early,
    .frame_duplicate, .frame_bad_fcs,
    .adc_restart, .pps_off, .pps_missing, .phy_setup_failed,
    .mask_open, .mask_generation(mask_finished_generation), .mask_rd_word, .mask_rd_data,
    .dump_rd_addr, .dump_rd_data, .dump_ready, .dump_spectra, .dump_valid_spectra,
    .fit_tap_valid, .fit_tap_band, .fit_tap_channel, .fit_tap_bin, .fit_tap_word, .fit_tap_data,
    .fit_tap_excluded, .fit_start, .fit_period_last_second, .fit_done, .fit_rd_addr, .fit_rd_data,
    .segment_request, .segment_valid, .segment_word, .segment_last, .segment_ready, .segment_cut, .segment_taken,
    .dump_busy, .fit_busy, .correlating, .sequence_number(dump_sequence),
    .sent_pulse(dump_sent_pulse), .overrun_pulse(dump_overrun_pulse)
  );

  control_tx transmit (
    .proc_clk, .proc_rst,
    .response_request, .response_valid, .response_word, .response_last, .response_ready,
    .response_mac, .response_ip, .response_port,
    .dump_request(segment_request), .dump_valid(segment_valid), .dump_word(segment_word),
    .dump_last(segment_last), .dump_ready(segment_ready), .dump_cut(segment_cut), .dump_taken(segment_taken),
    .dump_mac(host_mac), .dump_ip(host_ip), .dump_port(host_port),
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_abort, .tx_destination_mac, .tx_destination_ip, .tx_destination_port
  );

  // health counters
  logic [HEALTH_COUNTERS-1:0] health_events;
  logic [31:0]                health_value;

  assign health_events = {read_miss, write_drop, frame_lost, segment_late, clock_restart, fifo_slip, adc_restart,
                          pps_missing, pps_off, pps_accept, dump_overrun_pulse, dump_sent_pulse, command_events};

  control_counters #(.COUNT(HEALTH_COUNTERS)) health (
    .proc_clk, .proc_rst, .event_pulse(health_events), .read_index(request_address[4:0]), .read_value(health_value)
  );

  // Read-back. Every status source is sampled at the end of the decode stage, as the request
  // is registered a second time, and the status word is selected from those samples in the next
  // stage, so no route from a distant unit meets the address decode. The counters answer one
  // cycle after their index. The word reaches the bus registered, three cycles after the request.
  logic [31:0]              status_value;
  logic [15:0]              status_bits;
  logic [1:0]               run_state;
  logic [4:0]               source;
  logic [31:0]              read_word;

  logic [83:0]  align_tap_flat;
  logic [255:0] threshold_flat;

  assign align_tap_flat = align_tap;
  assign threshold_flat = threshold;
  assign run_state = running ? 2'd2 : (start_requested ? 2'd1 : 2'd0);
  assign status_bits = {phy_setup_failed, correlating, fit_busy, dump_busy, clock_lost, sram_up, link_up, adc_band_valid,
                        start_requested && !running, running};

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)      counter_index <= '0;
    else if (bus_read) counter_index <= {2{bus_address[3:0]}};

  // status samples
  typedef struct packed {
    logic [15:0]      bits;
    logic [1:0]       run_state;
    logic [29:0]      second;
    logic [31:0]      feed_frame;
    logic [3:0]       segment;
    logic [31:0]      dump_sequence;
    logic [21:0]      local_hole;
    logic [15:0]      mask_active;
    logic [16:0]      mask_pending;
    logic [1:0][8:0]  spi;
    logic [1:0][6:0]  align_status;
    logic [83:0]      align_tap;
    logic [1:0][16:0] mdio;
    logic [1:0][4:0]  link;
    logic [15:0]      threshold;
  } status_t;

  status_t                  status_live;
  status_t                  status_sample;
  logic [ADDRESS_WIDTH-1:0] status_address;

  always_comb begin
    status_live.bits          = status_bits;
    status_live.run_state     = run_state;
    status_live.second        = second;
    status_live.feed_frame    = feed_frame;
    status_live.segment       = {in_force, current_slot, slot_armed};
    status_live.dump_sequence = dump_sequence;
    status_live.local_hole    = {local_hole_valid, local_hole};
    status_live.mask_active   = mask_active_generation;
    status_live.mask_pending  = {mask_pending, mask_pending ? mask_pending_generation : 16'd0};
    status_live.align_tap     = align_tap_flat;
    status_live.threshold     = threshold_flat[16 * request_address[3:0] +: 16];
    status_live.spi           = {spi_busy[1], spi_read_data[1], spi_busy[0], spi_read_data[0]};
    status_live.align_status  = {align_busy[1], align_fail[1], align_busy[0], align_fail[0]};
    status_live.mdio          = {mdio_busy[1], mdio_read_data[1], mdio_busy[0], mdio_read_data[0]};
    status_live.link          = {phy_interrupt[1], link_full_duplex[1], link_speed[1], link_up[1],
                                 phy_interrupt[0], link_full_duplex[0], link_speed[0], link_up[0]};
  end

  always_ff @(posedge proc_clk) begin
    status_address <= request_address;
    status_sample  <= status_live;
    source <= {hit(request_address, A_ETH1_COUNTER, 4), hit(request_address, A_ETH0_COUNTER, 4),
               hit(request_address, ADDRESS_WIDTH'(HEALTH_BASE), 5), request_kind == KIND_RO,
               request_kind == KIND_RW};
  end

  // Status select. The pairs are written out per index, because Icarus takes no loop index
  // into an array member of a struct.
  function automatic logic [31:0] status_select(input logic [ADDRESS_WIDTH-1:0] read_address, input status_t entry);
    logic [31:0] result;
    result = '0;
    case (read_address)
      A_IDENT:                    result = IDENTIFIER;
      A_REGMAP_VERSION:           result = VERSION;
      A_RUN_STATE:                result = {30'd0, entry.run_state};
      A_STATUS:                   result = {16'd0, entry.bits};
      A_SECOND:                   result = {2'd0, entry.second};
      A_FEED_FRAME:               result = entry.feed_frame;
      A_SEGMENT_STATUS:           result = {28'd0, entry.segment};
      A_DUMP_SEQUENCE:            result = entry.dump_sequence;
      A_LOCAL_HOLE:               result = {entry.local_hole[21], 10'd0, entry.local_hole[20:0]};
      A_MASK_ACTIVE:              result = {16'd0, entry.mask_active};
      A_MASK_PENDING:             result = {15'd0, entry.mask_pending};
      A_ADC_SPI_STATUS:           result = {23'd0, entry.spi[0]};
      A_ADC_SPI_STATUS + 1:       result = {23'd0, entry.spi[1]};
      A_ADC_ALIGN_STATUS:         result = {25'd0, entry.align_status[0]};
      A_ADC_ALIGN_STATUS + 1:     result = {25'd0, entry.align_status[1]};
      A_ADC_ALIGN_TAP:            result = entry.align_tap[31:0];
      A_ADC_ALIGN_TAP + 1:        result = {22'd0, entry.align_tap[41:32]};
      A_ADC_ALIGN_TAP + 2:        result = entry.align_tap[73:42];
      A_ADC_ALIGN_TAP + 3:        result = {22'd0, entry.align_tap[83:74]};
      A_ETH_MDIO_STATUS:          result = {15'd0, entry.mdio[0]};
      A_ETH_MDIO_STATUS + 1:      result = {15'd0, entry.mdio[1]};
      A_ETH_LINK:                 result = {27'd0, entry.link[0]};
      A_ETH_LINK + 1:             result = {27'd0, entry.link[1]};
      default: ;
    endcase
    if (hit(read_address, A_THRESHOLD, 4)) result = {16'd0, entry.threshold};
    return result;
  endfunction

  assign status_value = status_select(status_address, status_sample);

  // the status word must equal the select of the live sources one cycle earlier, as read before
`ifndef SYNTHESIS
  logic        status_read;
  logic [31:0] status_reference;

  always_ff @(posedge proc_clk) begin
    status_read      <= request_read;
    status_reference <= status_select(request_address, status_live);
  end

  always @(posedge proc_clk or posedge proc_rst)
    if (!proc_rst && status_read && status_value != status_reference)
      $fatal(1, "control_unit: sampled status word differs from the select of its sources");
`endif

  always_comb
    case (source)
      5'b00001: read_word = shadow_q;
      5'b00010: read_word = status_value;
      5'b00110: read_word = health_value;
      5'b01010: read_word = counter_value[0];
      5'b10010: read_word = counter_value[1];
      default:  read_word = '0;
    endcase

  always_ff @(posedge proc_clk)
    bus_read_data <= read_word;

  // LEDs: link of port 0 and port 1, both bands valid, and the fourth lit while correlating
  // and inverted for a tenth of a second after each accepted PPS
  localparam int FLASH_WIDTH = $clog2(LED_FLASH_CYCLES + 1);

  logic [FLASH_WIDTH-1:0] flash;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      flash <= '0;
      led   <= '0;
    end else begin
      if (pps_accept)          flash <= FLASH_WIDTH'(LED_FLASH_CYCLES);
      else if (flash != '0)    flash <= flash - 1'b1;
      led <= {correlating ^ (flash != '0), &adc_band_valid, link_up[1], link_up[0]};
    end

endmodule
