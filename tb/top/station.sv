module station #(
  parameter int UNIT                = 0,
  parameter int CYCLES_PER_SECOND   = 256_000,
  parameter int LOCAL_RING_WORDS    = 15_872,
  parameter int REMOTE_RING_SAMPLES = 4_096,
  parameter int THRESHOLD_BLOCK     = 1_024
) (
  input  logic   ref_clk_10m,
  input  longint start_count,
  output longint count,
  output logic   ready,
  output logic   finished,
  output int     passed,
  output int     failed
);

  localparam int MAX_CYCLES     = 8 * 256_000;
  localparam int PHY_WAIT       = 8_000;
  localparam int MAX_BYTES      = 4 << 20;
  localparam int MAX_DUMP_BYTES = 1 << 20;
  localparam int FIT_OFFSET     = 67_664;
  localparam int MASK_OFFSET    = 68_016;
  localparam int DUMP_REQUIRED  = 1;
  localparam int DUMP_CUT       = 2;
  localparam int PRINT_LIMIT    = 8;
  localparam int COMMAND_PORT   = 50_001;
  localparam int DUMP_PORT      = 50_002;

  string vectors;
  string run;
  longint run_cycles;
  int pps_width;
  int sram_words;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors");
    if (!$value$plusargs("run=%s", run)) $fatal(1, "no +run");
    if (!$value$plusargs("run_cycles=%d", run_cycles)) $fatal(1, "no +run_cycles");
    if (!$value$plusargs("pps_width=%d", pps_width)) pps_width = 800;
    if (!$value$plusargs("sram_words=%d", sram_words)) $fatal(1, "no +sram_words");
    if (run_cycles > MAX_CYCLES) $fatal(1, "run of %0d cycles exceeds %0d", run_cycles, MAX_CYCLES);
  end

  // results
  int failures_printed = 0;

  initial begin
    passed = 0;
    failed = 0;
  end

  function automatic void pass();
    passed++;
  endfunction

  function automatic void fail(input string what);
    failed++;
    if (failures_printed < 40) $display("FAIL unit %0d: %s", UNIT, what);
    failures_printed++;
  endfunction

  function automatic string read_line(input int file);
    string line;
    void'($fgets(line, file));
    return line;
  endfunction

  function automatic int open_index(input string name);
    int file;
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot open %s", name);
    void'(read_line(file));
    return file;
  endfunction

  // pins
  logic        pps_in = 1'b0;
  logic [1:0]  dco = '0;
  logic [5:0]  lanes [2];
  logic [1:0]  spi_sclk;
  logic [1:0]  spi_csn;
  wire  [1:0]  spi_sdio;
  logic [1:0]  adc_pdwn;
  logic [1:0]  txc;
  logic [1:0]  tx_ctl;
  logic [3:0]  txd [2];
  logic [1:0]  rxc = '0;
  logic [1:0]  rx_ctl = '0;
  logic [3:0]  rxd [2];
  wire  [3:0]  rxd_pins [2];
  logic [1:0]  mdc;
  wire  [1:0]  mdio;
  logic [1:0]  phy_rst_n;
  logic [3:0]  led;
  wire  [71:0] sram_dq;
  logic [20:0] sram_a;
  logic        sram_ce1_n;
  logic        sram_we_n;
  logic        sram_adv_ld;
  logic        sram_oe_n;
  logic [1:0]  sram_clk;

  pullup (spi_sdio[0]);
  pullup (spi_sdio[1]);
  pullup (mdio[0]);
  pullup (mdio[1]);

  initial begin
    lanes[0] = '0;
    lanes[1] = '0;
    rxd[0] = '0;
    rxd[1] = '0;
  end

  ddor_top #(
    .CYCLES_PER_SECOND(CYCLES_PER_SECOND), .LOCAL_RING_WORDS(LOCAL_RING_WORDS),
    .REMOTE_RING_SAMPLES(REMOTE_RING_SAMPLES), .THRESHOLD_BLOCK(THRESHOLD_BLOCK), .PHY_WAIT(PHY_WAIT)
  ) dut (
    .ref_clk_10m, .pps_in,
    .adc0_dco(dco[0]), .adc0_d(lanes[0]), .adc0_spi_sclk(spi_sclk[0]), .adc0_spi_csn(spi_csn[0]),
    .adc0_spi_sdio(spi_sdio[0]), .adc0_pdwn(adc_pdwn[0]),
    .adc1_dco(dco[1]), .adc1_d(lanes[1]), .adc1_spi_sclk(spi_sclk[1]), .adc1_spi_csn(spi_csn[1]),
    .adc1_spi_sdio(spi_sdio[1]), .adc1_pdwn(adc_pdwn[1]),
    .eth0_txc(txc[0]), .eth0_tx_ctl(tx_ctl[0]), .eth0_txd(txd[0]), .eth0_rxc(rxc[0]), .eth0_rx_ctl(rx_ctl[0]),
    .eth0_rxd(rxd_pins[0]), .eth0_mdc(mdc[0]), .eth0_mdio(mdio[0]), .eth0_rst_n(phy_rst_n[0]), .eth0_int_n(1'b1),
    .eth1_txc(txc[1]), .eth1_tx_ctl(tx_ctl[1]), .eth1_txd(txd[1]), .eth1_rxc(rxc[1]), .eth1_rx_ctl(rx_ctl[1]),
    .eth1_rxd(rxd_pins[1]), .eth1_mdc(mdc[1]), .eth1_mdio(mdio[1]), .eth1_rst_n(phy_rst_n[1]), .eth1_int_n(1'b1),
    .led,
    .sram_dq, .sram_a, .sram_ce1_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk
  );

  // proc cycle count, period index since power-up
  initial count = -1;

  always @(posedge dut.proc_clk) count <= count + 1;

  function automatic longint cycle_of(input longint relative);
    return start_count + relative;
  endfunction

  function automatic bit started();
    return start_count >= 0;
  endfunction

  // ZBT SRAM pair on the forwarded clocks
  int sram_timing [2];
  int sram_two_drivers [2];
  logic [71:0] fpga_dq_drive;

  for (genvar i = 0; i < 72; i++) begin : dq_drive
    assign fpga_dq_drive[i] = !dut.sram.io.data[i].tristate;
  end

  for (genvar device = 0; device < 2; device++) begin : sram
    zbt_sram memory (
      .clk(sram_clk[device]), .address(sram_a), .ce1_n(sram_ce1_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld),
      .oe_n(sram_oe_n), .dq(sram_dq[36 * device +: 36]), .fpga_drive(|fpga_dq_drive[36 * device +: 36]),
      .timing_errors(sram_timing[device]), .two_drivers(sram_two_drivers[device])
    );
  end

  logic [71:0] sram_image [1 << 18];

  initial begin
    $readmemh($sformatf("%s/u%0d_sram.hex", vectors, UNIT), sram_image, 0, sram_words - 1);
    for (int i = 0; i < sram_words; i++) begin
      sram[0].memory.load(i, sram_image[i], 1'b0);
      sram[1].memory.load(i, sram_image[i], 1'b1);
    end
  end

  // PPS, edges on the shared cycle axis. The board PPS follows the reference, so each edge comes
  // near the rising proc_clk edge that begins cycle E - 2 of the edge that the time base sees in
  // cycle E, alternately 1 ns before and 1 ns after it.
  localparam realtime PPS_EARLY = 11.5ns;
  localparam realtime PPS_LATE = 13.5ns;

  longint  pps_edges [$];
  longint  pps_next_edge;
  longint  pps_fall;
  bit      pps_early = 1'b1;
  realtime pps_delay;

  initial begin
    int file;
    longint edge_cycle;
    file = open_index($sformatf("%s/u%0d_pps.txt", vectors, UNIT));
    while ($fscanf(file, "%d", edge_cycle) == 1) pps_edges.push_back(edge_cycle);
    $fclose(file);
    pps_fall = -1;
  end

  always @(posedge dut.proc_clk)
    if (started()) begin
      if (pps_edges.size() > 0 && count + 1 == cycle_of(pps_edges[0] - 3)) begin
        void'(pps_edges.pop_front());
        pps_fall = count + 1 + pps_width;
        // the delay is taken into a variable first, because Verilator evaluates an intra-assignment
        // delay only after the statements that follow it
        pps_delay = pps_early ? PPS_EARLY : PPS_LATE;
        pps_in <= #(pps_delay) 1'b1;
        pps_early = !pps_early;
      end else if (count + 1 == pps_fall) begin
        pps_in <= #(PPS_LATE) 1'b0;
      end
    end

  // domain events: a domain reset is driven at its synchronizer, a clock stop at the source
  logic [1:0] dco_stopped = '0;
  logic [1:0] rxc_stopped = '0;
  int         event_domain [$];
  int         event_stop [$];
  longint     event_first [$];
  longint     event_end [$];
  bit [1:0]   tx_reset_seen = '0;
  bit         dump_cut_allowed = 1'b0;

  initial begin
    int file;
    int domain;
    int stop;
    longint first;
    longint last;
    file = open_index($sformatf("%s/u%0d_events.txt", run, UNIT));
    while ($fscanf(file, "%d %d %d %d", domain, stop, first, last) == 4) begin
      event_domain.push_back(domain);
      event_stop.push_back(stop);
      event_first.push_back(first);
      event_end.push_back(last);
    end
    $fclose(file);
  end

  task automatic domain_reset(input int domain, input bit level);
    case (domain)
      0: if (level) force dut.adc0_reset.async_rst = 1'b1; else release dut.adc0_reset.async_rst;
      1: if (level) force dut.adc1_reset.async_rst = 1'b1; else release dut.adc1_reset.async_rst;
      2: if (level) force dut.sram_reset.async_rst = 1'b1; else release dut.sram_reset.async_rst;
      3: if (level) force dut.eth0_rx_reset.async_rst = 1'b1; else release dut.eth0_rx_reset.async_rst;
      4: if (level) force dut.eth1_rx_reset.async_rst = 1'b1; else release dut.eth1_rx_reset.async_rst;
      5: if (level) force dut.eth_tx_reset.async_rst = 1'b1; else release dut.eth_tx_reset.async_rst;
      default: if (level) force dut.proc_reset.async_rst = 1'b1; else release dut.proc_reset.async_rst;
    endcase
  endtask

  task automatic clock_stop(input int domain, input bit level);
    case (domain)
      0: dco_stopped[0] = level;
      1: dco_stopped[1] = level;
      3: rxc_stopped[0] = level;
      4: rxc_stopped[1] = level;
      default: $fatal(1, "no clock to stop in domain %0d", domain);
    endcase
  endtask

  always @(posedge dut.proc_clk)
    if (started())
      for (int i = 0; i < event_domain.size(); i++) begin
        if (count + 1 == cycle_of(event_first[i])) begin
          if (event_stop[i] != 0) clock_stop(event_domain[i], 1'b1);
          else domain_reset(event_domain[i], 1'b1);
        end
        if (count + 1 == cycle_of(event_end[i])) begin
          if (event_stop[i] != 0) clock_stop(event_domain[i], 1'b0);
          else domain_reset(event_domain[i], 1'b0);
          if (event_domain[i] >= 5) begin
            tx_reset_seen = '1;
            dump_cut_allowed = 1'b1;
          end
        end
      end

`include "adc_model.svh"
`include "phy_model.svh"
`include "host_model.svh"
`include "checkers.svh"

endmodule
