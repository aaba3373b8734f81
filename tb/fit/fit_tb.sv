`timescale 1ns / 1ps

module fit_tb #(
  parameter string DIRECTORY = "build/fit/vectors",
  parameter int    TIMEOUT = 4000000
);

  localparam int END = 0, LOCAL = 1, REMOTE = 2, CONFIG = 3, FIT = 4, WAIT = 5, RESET = 6, INPUTS = 7;
  localparam int SCRIPT_WORDS = 1 << 18;

  logic proc_clk = 1'b0;
  logic proc_rst = 1'b1;

  always #6.25 proc_clk = !proc_clk;

  logic                fit_tap_valid = 1'b0;
  logic                fit_tap_band = 1'b0;
  logic [2:0]          fit_tap_channel = '0;
  logic [6:0]          fit_tap_bin = '0;
  logic [1:0]          fit_tap_word = '0;
  logic [39:0]         fit_tap_data = '0;
  logic                fit_tap_excluded = 1'b0;
  logic                fit_start = 1'b0;
  logic [29:0]         fit_period_last_second = '0;
  logic                fit_done;
  logic [9:0]          fit_rd_addr = '0;
  logic [31:0]         fit_rd_data;
  logic [15:0]         fit_enable = '0;
  logic                fit_setting_write = 1'b0;
  logic [7:0]          fit_setting_address = '0;
  logic [31:0]         fit_setting_value = '0;
  logic [31:0]         fit_grid_step = '0;
  logic [9:0]          fit_grid_half = '0;
  logic [1:0][4:0]     fit_shift_sum = '0;
  logic [1:0][6:0]     pcal_rd_addr = {7'd109, 7'd109};
  logic [1:0][31:0]    pcal_rd_data;
  logic [1:0]          pcal_ready = '0;
  logic [1:0][29:0]    pcal_second = '0;
  logic [1:0]          pcal_invalid = '0;
  logic [8:0]          rpcal_rd_addr;
  logic [31:0]         rpcal_rd_data;
  logic [1:0]          rpcal_present = '0;
  logic [1:0]          rpcal_valid = '0;
  logic [29:0]         rpcal_second0 = '0;
  logic [29:0]         rpcal_second1 = '0;

  fit_unit dut (.*);

  // front end read port: two cycles from address to data, bank switched with pcal_ready
  logic [31:0] front_bank [2][128];
  logic [1:0][31:0] front_stage;

  always_ff @(posedge proc_clk)
    for (int b = 0; b < 2; b++) begin
      front_stage[b]  <= front_bank[b][pcal_rd_addr[b]];
      pcal_rd_data[b] <= front_stage[b];
    end

  // receive store of remote records
  logic [31:0] remote_store [512];

  always_ff @(posedge proc_clk)
    rpcal_rd_data <= remote_store[rpcal_rd_addr];

  logic [63:0] script [SCRIPT_WORDS];
  int          position;
  int          passed = 0;
  int          failed = 0;
  int          fits = 0;
  logic [31:0] expected [604];
  logic [31:0] pending [256];
  logic [31:0] interference [64];

  function automatic logic [63:0] next_word();
    next_word = script[position];
    position++;
  endfunction

  task automatic framer_sweep();
    // the framer leaves address 109 while idle and walks the payload index through a frame
    repeat (7) @(posedge proc_clk) pcal_rd_addr <= {7'd109, 7'd109};
    for (int i = 0; i < 256; i++) @(posedge proc_clk) pcal_rd_addr <= {7'(i), 7'(i)};
    @(posedge proc_clk) pcal_rd_addr <= {7'd109, 7'd109};
  endtask

  task automatic local_record();
    logic [29:0] second;
    logic [1:0]  invalid;
    second     = 30'(next_word());
    invalid[0] = next_word() != 0;
    invalid[1] = next_word() != 0;
    for (int i = 0; i < 256; i++) pending[i] = 32'(next_word());
    @(posedge proc_clk);
    for (int i = 0; i < 128; i++) front_bank[0][i] = pending[i];
    pcal_ready[0]   <= 1'b1;
    pcal_second[0]  <= second;
    pcal_invalid[0] <= invalid[0];
    @(posedge proc_clk);
    for (int i = 0; i < 128; i++) front_bank[1][i] = pending[128 + i];
    pcal_ready      <= 2'b10;
    pcal_second[1]  <= second;
    pcal_invalid[1] <= invalid[1];
    @(posedge proc_clk);
    pcal_ready <= 2'b00;
    framer_sweep();
  endtask

  task automatic remote_record();
    int          entry;
    logic [29:0] second;
    logic        valid;
    entry  = int'(next_word());
    second = 30'(next_word());
    valid  = next_word() != 0;
    @(posedge proc_clk);
    rpcal_present[entry] <= 1'b0;
    for (int i = 0; i < 256; i++) begin
      @(posedge proc_clk);
      remote_store[256 * entry + i] <= 32'(next_word());
    end
    @(posedge proc_clk);
    if (entry == 0) rpcal_second0 <= second;
    else            rpcal_second1 <= second;
    rpcal_valid[entry]   <= valid;
    rpcal_present[entry] <= 1'b1;
  endtask

  // one register write, as the control unit passes it on
  task automatic setting(input logic [7:0] address, input logic [31:0] value);
    @(posedge proc_clk);
    fit_setting_write   <= 1'b1;
    fit_setting_address <= address;
    fit_setting_value   <= value;
    @(posedge proc_clk);
    fit_setting_write <= 1'b0;
  endtask

  task automatic static_inputs();
    fit_grid_step    = 32'(next_word());
    fit_grid_half    = 10'(next_word());
    fit_shift_sum[0] = 5'(next_word());
    fit_shift_sum[1] = 5'(next_word());
  endtask

  task automatic configure();
    fit_enable = 16'(next_word());
    for (int i = 0; i < 16; i++) begin
      setting({4'd0, 4'(i)}, {8'd0, 24'(next_word())});
      setting({4'd1, 4'(i)}, {25'd0, 7'(next_word())});
      setting({4'd2, 4'(i)}, {25'd0, 7'(next_word())});
      setting({4'd3, 4'(i)}, {27'd0, 5'(next_word())});
      setting({4'd4, 4'(i)}, {29'd0, 3'(next_word())});
      for (int j = 0; j < 4; j++) setting({2'b10, 4'(i), 2'(j)}, 32'(next_word()));
    end
    static_inputs();
  endtask

  task automatic run_fit();
    logic [29:0] last_second;
    int          gap;
    int          cycles;
    int          errors;
    logic [31:0] seed;
    last_second = 30'(next_word());
    gap         = int'(next_word());
    for (int i = 0; i < 64; i++) interference[i] = 32'(next_word());
    seed        = 32'(position);

    // tap in dump order
    for (int i = 0; i < 8192; i++) begin
      @(posedge proc_clk);
      fit_tap_valid   <= 1'b1;
      fit_tap_band    <= i[12];
      fit_tap_channel <= i[11:9];
      fit_tap_bin     <= i[8:2];
      fit_tap_word    <= i[1:0];
      fit_tap_data    <= 40'(next_word());
      fit_tap_excluded <= interference[i[12:7]][i[6:2]];
      if (gap != 0) begin
        seed = seed * 1103515245 + 12345;
        repeat (int'(seed[20:16]) % (gap + 1)) begin
          @(posedge proc_clk);
          fit_tap_valid <= 1'b0;
        end
      end
    end
    @(posedge proc_clk);
    fit_tap_valid <= 1'b0;
    // the dump raises fit_start in the second cycle after its last word
    @(posedge proc_clk);
    fit_start              <= 1'b1;
    fit_period_last_second <= last_second;
    @(posedge proc_clk);
    fit_start <= 1'b0;

    for (int i = 0; i < 602; i++) expected[i] = 32'(next_word());
    expected[602] = '0;
    expected[603] = '0;

    cycles = 0;
    while (!fit_done && cycles < TIMEOUT) begin
      @(posedge proc_clk);
      cycles++;
    end

    errors = 0;
    if (!fit_done) begin
      $display("fit %0d: no fit_done after %0d cycles", fits, cycles);
      errors++;
    end
    for (int a = 0; a < 604; a++) begin
      @(posedge proc_clk);
      fit_rd_addr <= a < 602 ? 10'(a) : a == 602 ? 10'd602 : 10'd1023;
      @(posedge proc_clk);
      @(negedge proc_clk);
      if (fit_rd_data !== expected[a]) begin
        if (errors < 8)
          $display("fit %0d: word %0d is %08x, expected %08x", fits, a, fit_rd_data, expected[a]);
        errors++;
      end
    end
    if (errors == 0) passed++;
    else             failed++;
    $display("- fit %0d: %0d cycles, %0d words differ", fits, cycles, errors);
    fits++;
  endtask

  task automatic reset_unit();
    @(posedge proc_clk);
    proc_rst      <= 1'b1;
    rpcal_present <= '0;
    rpcal_valid   <= '0;
    repeat (3) @(posedge proc_clk);
    proc_rst <= 1'b0;
  endtask

  initial begin
    int command;
    $readmemh({DIRECTORY, "/script.hex"}, script);
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 128; i++) front_bank[b][i] = '0;
    position = 0;
    command  = -1;
    while (command != END) begin
      command = int'(next_word());
      case (command)
        END: ;
        LOCAL:  local_record();
        REMOTE: remote_record();
        CONFIG: configure();
        FIT:    run_fit();
        WAIT:   repeat (int'(next_word())) @(posedge proc_clk);
        RESET:  reset_unit();
        INPUTS: begin
          fit_enable = 16'(next_word());
          static_inputs();
        end
        default: begin
          $display("unknown command %0d at word %0d", command, position - 1);
          failed++;
          command = END;
        end
      endcase
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "fit testbench failed");
    $finish;
  end

endmodule
