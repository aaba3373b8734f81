-- one sram request queue, proc_clk and sram_clk edges in any order
--
-- The writer may ask in any proc cycle and is taken when the registered ready
-- is set. Each side sees the other's pointer through a gray-coded synchronizer,
-- so a seen pointer may be any value between the last one seen and the present
-- one. An entry holds the write pointer it was pushed at, so an entry
-- overwritten before it was read comes out with the wrong pointer.

const
  DEPTH      : 16;
  SLACK      : 1;      -- entries the ready leaves for the push it cannot see
  RESETS     : true;

type
  pointer_t : 0 .. 2 * DEPTH - 1;
  slot_t    : 0 .. DEPTH - 1;
  level_t   : 0 .. 2 * DEPTH - 1;

var
  write_pointer : pointer_t;
  read_pointer  : pointer_t;
  read_seen     : pointer_t;     -- after the write side's synchronizer
  write_seen    : pointer_t;     -- after the read side's synchronizer
  ready         : boolean;
  write_open    : boolean;       -- proc_up
  memory        : array [slot_t] of pointer_t;

function distance(behind : pointer_t; ahead : pointer_t) : level_t;
begin
  return (ahead + 2 * DEPTH - behind) % (2 * DEPTH);
end;

procedure clear_queue();
begin
  write_pointer := 0;
  read_pointer := 0;
  read_seen := 0;
  write_seen := 0;
  ready := false;
  write_open := false;
  undefine memory;
end;

startstate "power up"
  clear_queue();
endstartstate;

-- one proc_clk edge, at which every register takes a value from before the edge
ruleset ask : boolean; step : level_t; open : boolean do
rule "proc_clk"
  step <= distance(read_seen, read_pointer)
==>
var
  push : boolean;
begin
  push := ask & ready;
  if push then
    assert distance(read_pointer, write_pointer) < DEPTH "request queue overflow";
    memory[write_pointer % DEPTH] := write_pointer;
  end;

  ready := write_open & distance(read_seen, write_pointer) < DEPTH - SLACK;
  write_open := write_open | open;
  if push then
    write_pointer := (write_pointer + 1) % (2 * DEPTH);
  end;
  read_seen := (read_seen + step) % (2 * DEPTH);
end;
end;

-- one sram_clk edge; the arbiter may leave a present head for later
ruleset take : boolean; step : level_t do
rule "sram_clk"
  step <= distance(write_seen, write_pointer)
==>
begin
  if take & read_pointer != write_seen then
    assert memory[read_pointer % DEPTH] = read_pointer "entry overwritten before it was read";
    undefine memory[read_pointer % DEPTH];
    read_pointer := (read_pointer + 1) % (2 * DEPTH);
  end;
  write_seen := (write_seen + step) % (2 * DEPTH);
end;
end;

-- a reset of either domain clears both sides of the crossing at once
rule "reset"
  RESETS
==>
begin
  clear_queue();
end;

-- the seen pointers never pass the pointers they follow
invariant "seen pointer ahead of its source"
  distance(read_seen, read_pointer) <= DEPTH & distance(write_seen, write_pointer) <= DEPTH
  & distance(read_pointer, write_seen) <= distance(read_pointer, write_pointer);

-- from every state the writer can be taken again
liveness "ready again"
  ready;
