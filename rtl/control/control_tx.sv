module control_tx (
  input  logic        proc_clk,
  input  logic        proc_rst,

  // response source, first in turn
  input  logic        response_request,
  input  logic        response_valid,
  input  logic [31:0] response_word,
  input  logic        response_last,
  output logic        response_ready,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,

  // dump segment source
  input  logic        dump_request,
  input  logic        dump_valid,
  input  logic [31:0] dump_word,
  input  logic        dump_last,
  output logic        dump_ready,
  input  logic        dump_cut,
  output logic        dump_taken,
  input  logic [47:0] dump_mac,
  input  logic [31:0] dump_ip,
  input  logic [15:0] dump_port,

  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,
  output logic        tx_abort,
  output logic [47:0] tx_destination_mac,
  output logic [31:0] tx_destination_ip,
  output logic [15:0] tx_destination_port
);

  // a datagram keeps its source from the first word to its last byte
  logic        open;
  logic        from_dump;
  logic        held;
  logic [31:0] word;
  logic        word_last;
  logic [1:0]  lane;
  logic        source_valid;
  logic        take;

  logic        open_next;
  logic        from_dump_next;
  logic        held_next;
  logic [31:0] word_next;
  logic        word_last_next;
  logic [1:0]  lane_next;
  logic        dump_closing;

  assign source_valid   = from_dump ? dump_valid : response_valid;
  assign response_ready = open && !from_dump && !held;
  assign dump_ready     = open && from_dump && !held;

  assign tx_valid = held;
  assign tx_data  = word[8 * lane +: 8];
  assign tx_last  = word_last && lane == 2'd3;
  assign take     = tx_valid && tx_ready;

  // The last byte of a dump datagram is flagged a cycle ahead, so that the ready of the transmitter
  // passes one gate on its way to the dump engine.
  assign dump_taken = dump_closing && tx_ready;

  assign tx_destination_mac  = from_dump ? dump_mac : response_mac;
  assign tx_destination_ip   = from_dump ? dump_ip : response_ip;
  assign tx_destination_port = from_dump ? dump_port : response_port;

  always_comb begin
    open_next      = open;
    from_dump_next = from_dump;
    held_next      = held;
    word_next      = word;
    word_last_next = word_last;
    lane_next      = lane;

    if (!open) begin
      if (response_request) begin
        open_next      = 1'b1;
        from_dump_next = 1'b0;
      end else if (dump_request && !dump_cut) begin
        open_next      = 1'b1;
        from_dump_next = 1'b1;
      end
    end else if (!held && source_valid) begin
      held_next      = 1'b1;
      word_next      = from_dump ? dump_word : response_word;
      word_last_next = from_dump ? dump_last : response_last;
      lane_next      = '0;
    end

    if (take) begin
      lane_next = lane + 1'b1;
      if (lane == 2'd3) begin
        held_next = 1'b0;
        if (word_last) open_next = 1'b0;
      end
    end

    // A cut-off dump closes its datagram here, and the transmitter drops what it has taken of it.
    if (dump_cut && open && from_dump) begin
      open_next = 1'b0;
      held_next = 1'b0;
    end
  end

`ifdef VERILATOR
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) ;
    else if (dump_closing != (held && tx_last && from_dump))
      $fatal(1, "control_tx: last byte flag differs from its decode");
`endif

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      open         <= 1'b0;
      from_dump    <= 1'b0;
      held         <= 1'b0;
      word         <= '0;
      word_last    <= 1'b0;
      lane         <= '0;
      dump_closing <= 1'b0;
      tx_abort     <= 1'b0;
    end else begin
      open         <= open_next;
      from_dump    <= from_dump_next;
      held         <= held_next;
      word         <= word_next;
      word_last    <= word_last_next;
      lane         <= lane_next;
      dump_closing <= held_next && word_last_next && lane_next == 2'd3 && from_dump_next;
      tx_abort     <= dump_cut && open && from_dump && !(take && tx_last);
    end

endmodule
