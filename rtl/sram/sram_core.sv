module sram_core #(
  parameter int ADDR_WIDTH = 21,
  parameter int DATA_WIDTH = 72,
  parameter int RETURN_DEPTH_LOG2 = 4,
  parameter int READ_LATENCY = 6
) (
  input  logic                        sram_clock,
  input  logic                        sram_link_rst,
  input  logic                        sram_up,

  // request queue heads, 0 lw, 1 rw, 2 lr, 3 rr
  input  logic                        lw_empty,
  input  logic [ADDR_WIDTH+DATA_WIDTH-1:0] lw_head,
  output logic                        lw_pop,
  input  logic                        rw_empty,
  input  logic [ADDR_WIDTH+DATA_WIDTH-1:0] rw_head,
  output logic                        rw_pop,
  input  logic                        lr_empty,
  input  logic [ADDR_WIDTH-1:0]       lr_head,
  output logic                        lr_pop,
  input  logic                        rr_empty,
  input  logic [ADDR_WIDTH-1:0]       rr_head,
  output logic                        rr_pop,

  // return queues
  input  logic [RETURN_DEPTH_LOG2:0]  lr_return_taken,
  input  logic [RETURN_DEPTH_LOG2:0]  rr_return_taken,
  output logic                        lr_return_push,
  output logic                        rr_return_push,
  output logic [DATA_WIDTH-1:0]       return_data,

  output logic [7:0]                  rw_issued_gray,

  // to the i/o cells
  output logic                        bus_select,
  output logic                        bus_write,
  output logic [ADDR_WIDTH-1:0]       bus_addr,
  output logic                        bus_drive,
  output logic [DATA_WIDTH-1:0]       bus_wdata,
  input  logic [DATA_WIDTH-1:0]       bus_rdata
);

  localparam int LW = 0, RW = 1, LR = 2, RR = 3;
  localparam int RETURN_DEPTH = 1 << RETURN_DEPTH_LOG2;
  localparam int FLIGHT_WIDTH = RETURN_DEPTH_LOG2 + 1;
  // from the pins, READ_LATENCY cycles to bus_rdata and one to the return register
  localparam int RETURN_STAGES = READ_LATENCY + 2;

  // eligibility
  logic                    lr_credit, rr_credit;
  logic [3:0]              ready;
  logic [FLIGHT_WIDTH-1:0] lr_issued, rr_issued, lr_used, rr_used;

  // A read needs room in its return queue for itself and every read in
  // flight. Reads issued less reads taken by the proc side counts both. The
  // credit is registered for timing and counts this cycle's pop, and the count
  // only falls in the meantime, so the registered credit is never optimistic.
  assign lr_used = lr_issued - lr_return_taken;
  assign rr_used = rr_issued - rr_return_taken;

  always_ff @(posedge sram_clock or posedge sram_link_rst) begin
    if (sram_link_rst) begin
      lr_issued <= '0;
      rr_issued <= '0;
      lr_credit <= 1'b0;
      rr_credit <= 1'b0;
    end else begin
      lr_issued <= lr_issued + FLIGHT_WIDTH'(lr_pop);
      rr_issued <= rr_issued + FLIGHT_WIDTH'(rr_pop);
      lr_credit <= lr_pop ? lr_used < FLIGHT_WIDTH'(RETURN_DEPTH - 1) : lr_used < FLIGHT_WIDTH'(RETURN_DEPTH);
      rr_credit <= rr_pop ? rr_used < FLIGHT_WIDTH'(RETURN_DEPTH - 1) : rr_used < FLIGHT_WIDTH'(RETURN_DEPTH);
    end
  end

  // Heads are registered for timing. A queue popped in one cycle sits out the
  // next, because its following head is not known yet, so one queue gets at
  // most every other cycle.
  logic [3:0] head_ready;

  always_ff @(posedge sram_clock or posedge sram_link_rst) begin
    if (sram_link_rst)
      head_ready <= '0;
    else
      head_ready <= {!rr_empty && !rr_pop, !lr_empty && !lr_pop, !rw_empty && !rw_pop, !lw_empty && !lw_pop}
                    & {4{sram_up}};
  end

  assign ready = head_ready & {rr_credit, lr_credit, 2'b11};

  // round robin from the queue after the last grant
  logic [1:0] last;
  logic       previous_read;
  logic       found;
  logic [1:0] winner;
  logic       grant;

  always_comb begin
    found = 1'b0;
    winner = last;
    for (int step = 1; step <= 4; step++) begin
      if (!found && ready[2'(last + 2'(step))]) begin
        found = 1'b1;
        winner = 2'(last + 2'(step));
      end
    end
  end

  // A write right after a read would drive dq while the sram still returns
  // the read word, so that cycle stays idle and the write goes next cycle.
  assign grant = found && !(previous_read && !winner[1]);

  assign lw_pop = grant && winner == 2'(LW);
  assign rw_pop = grant && winner == 2'(RW);
  assign lr_pop = grant && winner == 2'(LR);
  assign rr_pop = grant && winner == 2'(RR);

  always_ff @(posedge sram_clock or posedge sram_link_rst) begin
    if (sram_link_rst) begin
      last <= 2'(RR);
      previous_read <= 1'b0;
    end else begin
      if (grant)
        last <= winner;
      previous_read <= grant && winner[1];
    end
  end

  // command stage
  logic                  command_valid;
  logic                  command_write;
  logic                  command_remote;
  logic [ADDR_WIDTH-1:0] command_addr;
  logic [DATA_WIDTH-1:0] command_data;

  always_ff @(posedge sram_clock or posedge sram_link_rst) begin
    if (sram_link_rst)
      command_valid <= 1'b0;
    else
      command_valid <= grant;
  end

  always_ff @(posedge sram_clock) begin
    command_write <= !winner[1];
    command_remote <= winner[0];
    unique case (winner)
      2'(LW):  {command_addr, command_data} <= lw_head;
      2'(RW):  {command_addr, command_data} <= rw_head;
      2'(LR):  {command_addr, command_data} <= {lr_head, {DATA_WIDTH{1'b0}}};
      default: {command_addr, command_data} <= {rr_head, {DATA_WIDTH{1'b0}}};
    endcase
  end

  assign bus_select = command_valid;
  assign bus_write = command_write;
  assign bus_addr = command_addr;

  // Write data follow the command by two cycles. These stages have no reset,
  // so a write already on the pins always gets its data phase.
  logic                  drive_pins, drive_next;
  logic [DATA_WIDTH-1:0] wdata_pins, wdata_next;

  always_ff @(posedge sram_clock) begin
    drive_pins <= command_valid && command_write;
    wdata_pins <= command_data;
    drive_next <= drive_pins;
    wdata_next <= wdata_pins;
  end

  assign bus_drive = drive_next;
  assign bus_wdata = wdata_next;

  // read return, cleared by reset so no read from before a reset returns
  logic [RETURN_STAGES-1:0] return_valid;
  logic [RETURN_STAGES-1:0] return_remote;
  logic [DATA_WIDTH-1:0]    return_word;

  always_ff @(posedge sram_clock or posedge sram_link_rst) begin
    if (sram_link_rst) begin
      return_valid <= '0;
      return_remote <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-2:0], command_valid && !command_write};
      return_remote <= {return_remote[RETURN_STAGES-2:0], command_remote};
    end
  end

  always_ff @(posedge sram_clock)
    return_word <= bus_rdata;

  assign lr_return_push = return_valid[RETURN_STAGES-1] && !return_remote[RETURN_STAGES-1];
  assign rr_return_push = return_valid[RETURN_STAGES-1] && return_remote[RETURN_STAGES-1];
  assign return_data = return_word;

  // rw writes on the pins, for rw_done
  logic [7:0] rw_issued;

  always_ff @(posedge sram_clock or posedge sram_link_rst) begin
    if (sram_link_rst) begin
      rw_issued <= '0;
      rw_issued_gray <= '0;
    end else if (command_valid && command_write && command_remote) begin
      rw_issued <= rw_issued + 1'b1;
      rw_issued_gray <= (rw_issued + 1'b1) ^ ((rw_issued + 1'b1) >> 1);
    end
  end

endmodule
