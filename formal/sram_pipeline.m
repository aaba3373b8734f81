-- sram controller, cycle by cycle on sram_clk
--
-- queues 0 lw, 1 rw, 2 lr, 3 rr.  The command stage between the arbiter and
-- the pins is left out: the arbiter writes the pins directly, and one more
-- return stage keeps a read in flight for the same ten cycles as the rtl.

const
  DEPTH      : 1;      -- request queue depth; the arbiter sees only the heads
  RET_DEPTH  : 2;      -- return queue depth
  ADDRS      : 1;      -- every request meets every other on one address
  VALUES     : 2;      -- write data alternate, so neighbouring writes differ
  SYNC       : 3;      -- return pointer synchronizer and its register, sram cycles
  HEAD_BOUND : 6;      -- cycles a request may wait at the head of its queue
  WATCHED    : -1;     -- queue whose head wait is measured, -1 for none
  RESETS     : true;
  RETURN_STAGES : 6;   -- cycles from the sram output to the return queue
  TURNAROUND : true;   -- no write command right after a read command
  CREDIT     : true;   -- a read is issued only with room in its return queue
  RESET_RETURNS : true; -- a reset also drops reads already on the bus
  SLOW_PROC  : true;   -- proc_clk may miss a cycle of sram_clk, at most one in two
  PROC_STOPS : false;  -- proc_clk may miss any number of cycles

type
  queue_t   : 0 .. 3;
  reader_t  : 2 .. 3;
  addr_t    : 0 .. ADDRS - 1;
  value_t   : 0 .. VALUES - 1;
  count_t   : 0 .. DEPTH;
  index_t   : 0 .. DEPTH - 1;
  rcount_t  : 0 .. RET_DEPTH;
  age_t     : 0 .. HEAD_BOUND;
  flight_t  : 0 .. RET_DEPTH + 8;

  request_r : record
    addr  : addr_t;
    value : value_t;         -- write data
  end;

  command_r : record
    valid  : boolean;
    write  : boolean;
    queue  : queue_t;
    addr   : addr_t;
    value  : value_t;
    expect : value_t;        -- for reads, the value in bus order
    keep   : boolean;        -- for reads, the word goes to a return queue
  end;

  drive_r : record
    valid : boolean;
    value : value_t;
  end;

  word_r : record
    valid  : boolean;
    queue  : reader_t;
  end;

var
  queue      : array [queue_t] of array [index_t] of request_r;
  fill       : array [queue_t] of count_t;
  head_age   : age_t;

  head_ready : array [queue_t] of boolean;    -- registered, a popped queue sits out a cycle
  credit     : array [reader_t] of boolean;   -- registered return queue room
  last       : queue_t;                       -- round-robin pointer
  prev_read  : boolean;
  inflight   : array [reader_t] of flight_t;
  shadow     : array [addr_t] of value_t;     -- memory in bus order
  next_value : value_t;

  pins       : command_r;                     -- sampled by the sram
  sram_t3    : command_r;                     -- commands inside the sram
  sram_t4    : command_r;
  data_t3    : drive_r;
  data_pins  : drive_r;                       -- t4
  mem        : array [addr_t] of value_t;
  words      : array [1 .. RETURN_STAGES] of word_r;

  ret_fill   : array [reader_t] of rcount_t;
  pop_line   : array [reader_t] of array [1 .. SYNC] of boolean;   -- pops not yet seen by the sram side
  skipped    : boolean;                       -- proc_clk had no edge in the last cycle

  may_reset  : boolean;
  in_reset   : 0 .. 2;

function is_read(q : queue_t) : boolean;
begin
  return q >= 2;
end;

procedure clear_command(var c : command_r);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_word(var w : word_r);
begin
  undefine w;
  w.valid := false;
end;

procedure drop_return(var c : command_r);
begin
  if !isundefined(c.valid) then
    if c.valid & !c.write then
      c.keep := false;
    end;
  end;
end;

procedure drop_head(q : queue_t);
begin
  for i : index_t do
    if i + 1 < fill[q] then
      queue[q][i] := queue[q][i + 1];
    end;
  end;
  fill[q] := fill[q] - 1;
  undefine queue[q][fill[q]];
end;

function pops_unseen(r : reader_t) : 0 .. SYNC;
var n : 0 .. SYNC;
begin
  n := 0;
  for i : 1 .. SYNC do
    if pop_line[r][i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(q : queue_t) : boolean;
begin
  if !head_ready[q] then
    return false;
  end;
  if is_read(q) & CREDIT then
    return credit[q];
  end;
  return true;
end;

procedure empty_crossings();
begin
  for q : queue_t do
    undefine queue[q];
    fill[q] := 0;
    head_ready[q] := false;
  end;
  undefine head_age;
  for r : reader_t do
    ret_fill[r] := 0;
    for i : 1 .. SYNC do
      pop_line[r][i] := false;
    end;
    inflight[r] := 0;
    credit[r] := false;
  end;
  skipped := false;
  last := 3;
  prev_read := false;
  if RESET_RETURNS then
    drop_return(pins);
    drop_return(sram_t3);
    drop_return(sram_t4);
  end;
  for i : 1 .. RETURN_STAGES do
    clear_word(words[i]);
  end;
end;

startstate "power up"
  for a : addr_t do
    mem[a] := 0;
    shadow[a] := 0;
  end;
  next_value := 1 % VALUES;
  empty_crossings();
  clear_command(pins);
  clear_command(sram_t3);
  clear_command(sram_t4);
  undefine data_t3;
  data_t3.valid := false;
  undefine data_pins;
  data_pins.valid := false;
  may_reset := RESETS;
  in_reset := 0;
endstartstate;

-- one sram_clk cycle: arrive 0 is none, else one more than the queue of a new request
ruleset arrive : 0 .. 4; at : addr_t; skip : boolean; reset : boolean do
rule "sram_clk"
  (!reset | (may_reset & in_reset = 0))
  & (arrive > 0 | at = 0) & (SLOW_PROC | !skip)
==>
var
  grant   : queue_t;
  granted : boolean;
  found   : boolean;
  q       : queue_t;
  next    : command_r;
  word    : word_r;
  popped  : array [reader_t] of boolean;
  r       : reader_t;
  used    : array [reader_t] of 0 .. RET_DEPTH + 10;
begin

  -- room in the return queues as seen at the start of the cycle
  for k : reader_t do
    used[k] := ret_fill[k] + pops_unseen(k) + inflight[k];
  end;

  -- proc side takes read data on each proc_clk edge, and proc_clk misses at most one cycle in two
  for r : reader_t do
    popped[r] := false;
    if skip & (!skipped | PROC_STOPS) then
      -- no edge
    elsif ret_fill[r] > 0 then
      ret_fill[r] := ret_fill[r] - 1;
      popped[r] := true;
    end;
  end;
  skipped := skip & !skipped;

  -- the sram side sees each pop SYNC cycles late
  for r : reader_t do
    for i : 1 .. SYNC - 1 do
      pop_line[r][i] := pop_line[r][i + 1];
    end;
    pop_line[r][SYNC] := popped[r];
  end;

  -- return path: last stage into the return queue
  if words[RETURN_STAGES].valid then
    r := words[RETURN_STAGES].queue;
    assert ret_fill[r] < RET_DEPTH "return queue overflow";
    assert inflight[r] > 0 "read word with no read outstanding";
    ret_fill[r] := ret_fill[r] + 1;
    inflight[r] := inflight[r] - 1;
  end;
  for i : 2 .. RETURN_STAGES do
    words[RETURN_STAGES + 2 - i] := words[RETURN_STAGES + 1 - i];
  end;

  -- the sram completes the command it took two cycles ago
  clear_word(word);
  if sram_t4.valid then
    if sram_t4.write then
      assert data_pins.valid & data_pins.value = sram_t4.value "write without its data on the bus";
      mem[sram_t4.addr] := data_pins.value;
    else
      assert !data_pins.valid "write data in a read data cycle";
      assert mem[sram_t4.addr] = sram_t4.expect "read returned other than the latest write in bus order";
      word.valid := sram_t4.keep;
      word.queue := sram_t4.queue;
    end;
  else
    assert !data_pins.valid "write data with no write command";
  end;
  words[1] := word;

  -- write data pipeline, never reset, so a write on the pins gets its data
  data_pins := data_t3;
  undefine data_t3;
  data_t3.valid := false;
  if pins.valid & pins.write then
    data_t3.valid := true;
    data_t3.value := pins.value;
  end;

  -- bus ownership: a write straight after a read drives dq into the read word
  if pins.valid & pins.write & sram_t3.valid & !sram_t3.write then
    error "write command in the cycle after a read";
  end;
  sram_t4 := sram_t3;
  sram_t3 := pins;

  -- arbiter
  clear_command(next);
  granted := false;
  if in_reset = 0 & !reset then
    found := false;
    undefine grant;
    for k : 1 .. 4 do
      q := (last + k) % 4;
      if !found & eligible(q) then
        found := true;
        grant := q;
      end;
    end;
    if found & !(TURNAROUND & !is_read(grant) & prev_read) then
      granted := true;
      next.valid := true;
      next.write := !is_read(grant);
      next.queue := grant;
      next.addr := queue[grant][0].addr;
      if next.write then
        next.value := queue[grant][0].value;
      else
        next.keep := true;
        inflight[grant] := inflight[grant] + 1;
      end;
      drop_head(grant);
      last := grant;
    end;
  end;
  prev_read := granted & next.valid & !next.write;
  pins := next;

  -- bus order is the order on the pins
  if pins.valid then
    if pins.write then
      shadow[pins.addr] := pins.value;
    else
      pins.expect := shadow[pins.addr];
    end;
  end;

  -- registered heads and credit for the next cycle
  for k : queue_t do
    head_ready[k] := fill[k] > 0 & in_reset = 0 & !reset & !(granted & grant = k);
  end;
  for k : reader_t do
    if granted & grant = k then
      credit[k] := used[k] + 1 < RET_DEPTH;
    else
      credit[k] := used[k] < RET_DEPTH;
    end;
  end;

  -- waiting at the head of the watched queue
  if WATCHED >= 0 then
    if fill[WATCHED] = 0 then
      undefine head_age;
    elsif isundefined(head_age) then
      head_age := 0;
    elsif granted & grant = WATCHED then
      head_age := 0;
    else
      assert head_age < HEAD_BOUND "request waited too long at the head of its queue";
      head_age := head_age + 1;
    end;
  end;

  -- new request from the proc side
  if in_reset = 0 & arrive > 0 then
    q := arrive - 1;
    if fill[q] < DEPTH then
      queue[q][fill[q]].addr := at;
      if !is_read(q) then
        queue[q][fill[q]].value := next_value;
        next_value := (next_value + 1) % VALUES;
      end;
      fill[q] := fill[q] + 1;
    end;
  end;

  -- a reset of either domain, held for two cycles
  if in_reset > 0 then
    in_reset := in_reset - 1;
  end;
  if reset then
    may_reset := false;
    in_reset := 2;
    empty_crossings();
  end;
end;
end;
