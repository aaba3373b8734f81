module fit_records #(
  parameter int PCAL_LATENCY = 2
) (
  input  logic             proc_clk,
  input  logic             proc_rst,

  input  logic [1:0][6:0]  pcal_rd_addr,
  input  logic [1:0][31:0] pcal_rd_data,
  input  logic [1:0]       pcal_ready,
  input  logic [1:0][29:0] pcal_second,
  input  logic [1:0]       pcal_invalid,

  output logic [8:0]       rpcal_rd_addr,
  input  logic [31:0]      rpcal_rd_data,
  input  logic [1:0]       rpcal_present,
  input  logic [1:0]       rpcal_valid,
  input  logic [29:0]      rpcal_second0,
  input  logic [29:0]      rpcal_second1,

  input  logic             take,
  input  logic [29:0]      last_second,
  output logic             cal_present,
  output logic [29:0]      cal_second,
  output logic             cal_stale,
  output logic             cal_invalid,

  input  logic [8:0]       read_address,
  output logic [31:0]      read_data
);

  // Local records of the four latest seconds, one RAM per band, slot = second mod 4. A copy
  // starts only while both bands hold its slot complete, and a capture into the slot clears
  // its complete bit at pcal_ready, PCAL_LATENCY (at least 2) cycles before its first write.
  // The copy is then marked broken, and the RAMs are read only by a copy that is not broken,
  // so no word is read in the cycle it is written and the RAMs need no read bypass.
  (* no_rw_check *)
  logic [31:0] local0 [512];
  (* no_rw_check *)
  logic [31:0] local1 [512];
  logic [31:0] local0_q;
  logic [31:0] local1_q;
  logic [8:0]  local_read;
  logic        local_enable;

  logic [27:0] slot_second [4];
  logic [3:0]  slot_complete0;
  logic [3:0]  slot_complete1;
  logic [3:0]  slot_invalid0;
  logic [3:0]  slot_invalid1;

  // capture as the framer sweeps the read port after pcal_ready
  logic [1:0]      capture_active;
  logic [1:0][6:0] capture_next;
  logic [1:0][1:0] capture_slot;
  logic [1:0]      capture_take;
  logic [1:0][6:0] expected;
  logic [1:0]      write_enable;
  logic [1:0][8:0] write_address;

  for (genvar b = 0; b < 2; b++) begin : capture
    logic [PCAL_LATENCY-1:0]      take_pipe;
    logic [PCAL_LATENCY-1:0][8:0] address_pipe;

    assign expected[b]      = pcal_ready[b] ? 7'd0 : capture_next[b];
    assign capture_take[b]  = (pcal_ready[b] || capture_active[b]) && pcal_rd_addr[b] == expected[b];
    assign write_enable[b]  = take_pipe[PCAL_LATENCY-1];
    assign write_address[b] = address_pipe[PCAL_LATENCY-1];

    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        capture_active[b] <= 1'b0;
        capture_next[b]   <= '0;
        capture_slot[b]   <= '0;
        take_pipe         <= '0;
        address_pipe      <= '0;
      end else begin
        if (pcal_ready[b]) begin
          capture_active[b] <= 1'b1;
          capture_slot[b]   <= pcal_second[b][1:0];
        end
        if (capture_take[b]) begin
          capture_next[b] <= expected[b] + 1'b1;
          if (expected[b] == 7'd127) capture_active[b] <= 1'b0;
        end
        take_pipe    <= {take_pipe[PCAL_LATENCY-2:0], capture_take[b]};
        address_pipe <= {address_pipe[PCAL_LATENCY-2:0],
                         pcal_ready[b] ? pcal_second[b][1:0] : capture_slot[b], pcal_rd_addr[b]};
      end
  end

  // both bands of a second carry the same second, so one register per slot holds it
  logic [1:0] ready_slot;

  assign ready_slot = pcal_ready[0] ? pcal_second[0][1:0] : pcal_second[1][1:0];

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      slot_complete0 <= '0;
      slot_complete1 <= '0;
      slot_invalid0  <= '0;
      slot_invalid1  <= '0;
      for (int j = 0; j < 4; j++) slot_second[j] <= '0;
    end else begin
      if (write_enable[0] && write_address[0][6:0] == 7'd127) slot_complete0[write_address[0][8:7]] <= 1'b1;
      if (write_enable[1] && write_address[1][6:0] == 7'd127) slot_complete1[write_address[1][8:7]] <= 1'b1;
      if (pcal_ready[0]) begin
        slot_complete0[pcal_second[0][1:0]] <= 1'b0;
        slot_invalid0[pcal_second[0][1:0]]  <= pcal_invalid[0];
      end
      if (pcal_ready[1]) begin
        slot_complete1[pcal_second[1][1:0]] <= 1'b0;
        slot_invalid1[pcal_second[1][1:0]]  <= pcal_invalid[1];
      end
      if (|pcal_ready) slot_second[ready_slot] <= pcal_ready[0] ? pcal_second[0][29:2] : pcal_second[1][29:2];
    end

  always_ff @(posedge proc_clk) begin
    if (write_enable[0]) local0[write_address[0]] <= pcal_rd_data[0];
    if (local_enable) local0_q <= local0[local_read];
  end

  always_ff @(posedge proc_clk) begin
    if (write_enable[1]) local1[write_address[1]] <= pcal_rd_data[1];
    if (local_enable) local1_q <= local1[local_read];
  end

  // three pair buffers hold the pair in use, the stored pair and a copy, so a discarded copy
  // never costs the stored pair
  logic [31:0] pair0 [512];
  logic [31:0] pair1 [512];
  logic [31:0] pair2 [512];
  logic [31:0] pair0_q;
  logic [31:0] pair1_q;
  logic [31:0] pair2_q;
  logic [31:0] pair_data;
  logic [1:0]  pair_target;
  logic [1:0]  free_slot;

  logic        stored_valid;
  logic [1:0]  stored_slot;
  logic [29:0] stored_second;
  logic        stored_invalid;
  logic [1:0]  used_slot;

  assign free_slot = stored_valid && stored_slot != used_slot ? 2'd3 - used_slot - stored_slot
                   : used_slot == 2'd2 ? 2'd0 : used_slot + 2'd1;

  // the two receive entries are looked at in turn, one query of the local slots a cycle
  logic        entry;
  logic [29:0] entry_second;
  logic        entry_present;
  logic        entry_valid;
  logic        entry_kept;
  logic        entry_held;
  logic        candidate;
  logic        copying;
  logic [9:0]  copy_count;
  logic        copy_write;
  logic [8:0]  copy_address;
  logic        copy_done;
  logic        copy_broken;
  logic [29:0] copy_second;

  assign entry_second  = entry ? rpcal_second1 : rpcal_second0;
  assign entry_present = entry ? rpcal_present[1] : rpcal_present[0];
  assign entry_valid   = entry ? rpcal_valid[1] : rpcal_valid[0];
  assign entry_kept    = slot_complete0[entry_second[1:0]] && slot_complete1[entry_second[1:0]]
                         && slot_second[entry_second[1:0]] == entry_second[29:2];
  assign entry_held    = entry_present && entry_kept && entry_second == copy_second;
  assign candidate     = entry_present && entry_kept && (!stored_valid || entry_second > stored_second);

  // words 0 to 255 from the local store, 256 to 511 from the receive store
  assign local_read    = {copy_second[1:0], copy_count[6:0]};
  assign local_enable  = copying && !copy_broken;
  assign rpcal_rd_addr = {entry, copy_count[7:0]};

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      entry          <= 1'b0;
      copying        <= 1'b0;
      copy_count     <= '0;
      copy_write     <= 1'b0;
      copy_address   <= '0;
      copy_done      <= 1'b0;
      copy_broken    <= 1'b0;
      copy_second    <= '0;
      pair_target    <= 2'd1;
      stored_valid   <= 1'b0;
      stored_slot    <= '0;
      stored_second  <= '0;
      stored_invalid <= 1'b0;
    end else begin
      copy_write   <= copying;
      copy_address <= copy_count[8:0];
      copy_done    <= copying && copy_count == 10'd511;

      if (!copying && !copy_write && !copy_done && !take) begin
        if (candidate) begin
          copying     <= 1'b1;
          copy_count  <= '0;
          copy_second <= entry_second;
          pair_target <= free_slot;
        end else begin
          entry <= !entry;
        end
      end else if (copying) begin
        copy_count <= copy_count + 1'b1;
        if (copy_count == 10'd511) copying <= 1'b0;
      end

      // both records must stay held in every cycle from the start of the copy to its check
      if (!copying && !copy_write) copy_broken <= 1'b0;
      else if (!entry_held)         copy_broken <= 1'b1;

      if (copy_done && !copy_broken && entry_held) begin
        stored_valid   <= 1'b1;
        stored_slot    <= pair_target;
        stored_second  <= entry_second;
        stored_invalid <= slot_invalid0[entry_second[1:0]] || slot_invalid1[entry_second[1:0]] || !entry_valid;
      end
    end

  always_comb
    case (copy_address[8:7])
      2'd0:    pair_data = local0_q;
      2'd1:    pair_data = local1_q;
      default: pair_data = rpcal_rd_data;
    endcase

  always_ff @(posedge proc_clk) begin
    if (copy_write && pair_target == 2'd0) pair0[copy_address] <= pair_data;
    pair0_q <= pair0[read_address];
  end

  always_ff @(posedge proc_clk) begin
    if (copy_write && pair_target == 2'd1) pair1[copy_address] <= pair_data;
    pair1_q <= pair1[read_address];
  end

  always_ff @(posedge proc_clk) begin
    if (copy_write && pair_target == 2'd2) pair2[copy_address] <= pair_data;
    pair2_q <= pair2[read_address];
  end

  // the pair is taken when the fit starts
  logic       used_valid;
  logic [1:0] read_slot;
  logic       read_valid;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      used_valid  <= 1'b0;
      used_slot   <= '0;
      cal_second  <= '0;
      cal_stale   <= 1'b0;
      cal_invalid <= 1'b0;
      read_slot   <= '0;
      read_valid  <= 1'b0;
    end else begin
      read_slot  <= used_slot;
      read_valid <= used_valid;
      if (take) begin
        used_valid  <= stored_valid && stored_second <= last_second;
        cal_second  <= stored_valid && stored_second <= last_second ? stored_second : '0;
        cal_stale   <= stored_valid && stored_second < last_second;
        cal_invalid <= stored_valid && stored_second <= last_second && stored_invalid;
        if (stored_valid && stored_second <= last_second) used_slot <= stored_slot;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge proc_clk)
    if (local_enable && (write_enable[0] && write_address[0] == local_read || write_enable[1] && write_address[1] == local_read))
      $fatal(1, "fit_records: local record read in the cycle it is written");
`endif

  assign cal_present = used_valid;
  assign read_data   = !read_valid ? 32'd0 : read_slot == 2'd2 ? pair2_q : read_slot == 2'd1 ? pair1_q : pair0_q;

endmodule
