-- remote ring of one band: network, ring writer, sram queues, frame table, feeder

const
  SLOTS      : 2;      -- frame slots of the band
  WORDS      : 2;      -- sram words per frame
  TAGS       : 2;      -- 1-bit word tag, repeats every SLOTS * TAGS frames
  FRAMES     : 6;      -- frames 0 .. 5, so frame 4 meets the tag of frame 0
  LATENCY    : 2;      -- feeder reads frame f when time reaches f + LATENCY
  NET_SIZE   : 2;
  QUEUE_SIZE : 2;
  USE_TABLE  : true;
  PACED      : true;   -- writes land and the feeder keeps up within one frame time
  GUARD      : true;   -- a word of frame F is issued only while F > F_feed
  CLEARED    : false;  -- sram cleared to a tag no frame uses before the start

type
  frame_t    : 0 .. FRAMES - 1;
  feed_t     : -1 .. FRAMES - 1;
  content_t  : -1 .. FRAMES - 1;       -- -1 is the power-up contents
  time_t     : 0 .. FRAMES + LATENCY;
  slot_t     : 0 .. SLOTS - 1;
  word_t     : 0 .. WORDS - 1;
  count_t    : 0 .. WORDS;
  addr_t     : 0 .. SLOTS * WORDS - 1;
  tag_t      : 0 .. TAGS - 1;
  word_tag_t : 0 .. TAGS;              -- TAGS only in cleared words
  qcount_t   : 0 .. QUEUE_SIZE;
  qindex_t   : 0 .. QUEUE_SIZE - 1;
  netcount_t : 0 .. NET_SIZE;

  word_r : record
    tag  : word_tag_t;
    data : content_t;
  end;

  write_r : record
    addr : addr_t;
    word : word_r;
  end;

  response_r : record
    addr : addr_t;
    word : word_r;
  end;

  entry_r : record
    present : boolean;
    frame   : frame_t;
  end;

  writer_state_t : enum { W_IDLE, W_BUSY, W_DRAIN, W_ENTRY };
  feeder_state_t : enum { F_WAIT, F_CHECK, F_READ, F_CLEAR };

var
  now          : time_t;
  link_up      : boolean;
  net          : array [frame_t] of netcount_t;      -- copies in flight

  mem          : array [addr_t] of word_r;
  table        : array [slot_t] of entry_r;

  sram_up      : boolean;
  may_reset    : boolean;
  write_queue  : array [qindex_t] of write_r;
  write_count  : qcount_t;
  done_queue   : array [qindex_t] of addr_t;
  done_count   : qcount_t;
  read_queue   : array [qindex_t] of addr_t;
  read_count   : qcount_t;
  resp_queue   : array [qindex_t] of response_r;
  resp_count   : qcount_t;

  writer       : writer_state_t;
  wr_frame     : frame_t;
  wr_issued    : count_t;
  wr_done      : count_t;

  feeder       : feeder_state_t;
  feed_frame   : feed_t;
  fd_accept    : boolean;
  fd_issued    : count_t;
  fd_received  : count_t;
  fd_good      : boolean;
  delivered    : feed_t;

function in_flight() : netcount_t;
var n : 0 .. FRAMES * NET_SIZE;
begin
  n := 0;
  for f : frame_t do
    n := n + net[f];
  end;
  return n;
end;

function slot_of(f : frame_t) : slot_t;
begin
  return f % SLOTS;
end;

function tag_of(f : frame_t) : tag_t;
begin
  return (f / SLOTS) % TAGS;
end;

function addr_of(f : frame_t; w : word_t) : addr_t;
begin
  return slot_of(f) * WORDS + w;
end;

-- queues: entries above the count stay undefined

procedure push_write(a : addr_t; f : frame_t);
begin
  write_queue[write_count].addr := a;
  write_queue[write_count].word.tag := tag_of(f);
  write_queue[write_count].word.data := f;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for i : qindex_t do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];
end;

procedure push_done(a : addr_t);
begin
  done_queue[done_count] := a;
  done_count := done_count + 1;
end;

procedure pop_done();
begin
  for i : qindex_t do
    if i + 1 < done_count then
      done_queue[i] := done_queue[i + 1];
    end;
  end;
  done_count := done_count - 1;
  undefine done_queue[done_count];
end;

procedure push_read(a : addr_t);
begin
  read_queue[read_count] := a;
  read_count := read_count + 1;
end;

procedure pop_read();
begin
  for i : qindex_t do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_queue[read_count];
end;

procedure push_resp(a : addr_t);
begin
  resp_queue[resp_count].addr := a;
  resp_queue[resp_count].word := mem[a];
  resp_count := resp_count + 1;
end;

procedure pop_resp();
begin
  for i : qindex_t do
    if i + 1 < resp_count then
      resp_queue[i] := resp_queue[i + 1];
    end;
  end;
  resp_count := resp_count - 1;
  undefine resp_queue[resp_count];
end;

procedure writer_idle();
begin
  writer := W_IDLE;
  undefine wr_frame;
  undefine wr_issued;
  undefine wr_done;
end;

procedure feeder_wait();
begin
  feeder := F_WAIT;
  undefine fd_accept;
  undefine fd_issued;
  undefine fd_received;
  undefine fd_good;
end;

-- uncleared power-up contents carry the tag of the first frames of their slots, the worst case

ruleset resets : boolean do
  startstate "power up"
    now := 0;
    link_up := true;
    for f : frame_t do
      net[f] := 0;
    end;
    for a : addr_t do
      mem[a].data := -1;
      mem[a].tag := CLEARED ? TAGS : 0;
    end;
    for s : slot_t do
      table[s].present := false;
      undefine table[s].frame;
    end;
    sram_up := true;
    may_reset := resets;
    undefine write_queue;
    write_count := 0;
    undefine done_queue;
    done_count := 0;
    undefine read_queue;
    read_count := 0;
    undefine resp_queue;
    resp_count := 0;
    writer_idle();
    feeder_wait();
    feed_frame := -1;
    delivered := -1;
  endstartstate;
end;

-- remote sender and network

-- the sram write bound (well under a frame time) and a feeder that never lags
rule "time advances, remote unit sends the frame of this time"
  now < FRAMES + LATENCY
  & (!PACED | (write_count = 0 & feeder = F_WAIT
               & (feed_frame = FRAMES - 1 | now < feed_frame + 1 + LATENCY)))
==>
begin
  if now < FRAMES & link_up & in_flight() < NET_SIZE then
    net[now] := net[now] + 1;
  end;
  now := now + 1;
end;

rule "link lost"
  link_up
==>
begin
  link_up := false;
end;

rule "link back"
  !link_up
==>
begin
  link_up := true;
end;

ruleset f : frame_t do
  rule "frame lost in the network"
    net[f] > 0
  ==>
  begin
    net[f] := net[f] - 1;
  end;

  rule "frame duplicated in the network"
    net[f] > 0 & in_flight() < NET_SIZE
  ==>
  begin
    net[f] := net[f] + 1;
  end;

  -- delivery in any order covers reordering and arbitrary delay
  rule "frame reaches the ring writer"
    net[f] > 0 & writer = W_IDLE
  ==>
  begin
    net[f] := net[f] - 1;
    if f <= feed_frame then
      -- late
    elsif f > feed_frame + SLOTS - 1 then
      -- early
    elsif table[slot_of(f)].present & table[slot_of(f)].frame = f then
      -- duplicate
    elsif sram_up then
      writer := W_BUSY;
      wr_frame := f;
      wr_issued := 0;
      wr_done := 0;
    end;
  end;
end;

-- ring writer

rule "writer issues a word"
  writer = W_BUSY & wr_issued < WORDS & sram_up & write_count < QUEUE_SIZE
==>
begin
  if GUARD & wr_frame <= feed_frame then
    -- the feeder has reached the frame: abandon it and write no entry
    if wr_done = wr_issued then
      writer_idle();
    else
      writer := W_DRAIN;
    end;
  else
    push_write(addr_of(wr_frame, wr_issued), wr_frame);
    wr_issued := wr_issued + 1;
  end;
end;

rule "rw_done reaches the writer"
  done_count > 0
==>
begin
  assert (writer = W_BUSY | writer = W_DRAIN) & wr_done < wr_issued "rw_done with no word outstanding";
  assert done_queue[0] = addr_of(wr_frame, wr_done) "rw_done out of order";
  wr_done := wr_done + 1;
  if writer = W_BUSY & wr_done = WORDS then
    writer := W_ENTRY;
  elsif writer = W_DRAIN & wr_done = wr_issued then
    writer_idle();
  end;
  pop_done();
end;

rule "writer sets the frame-table entry"
  writer = W_ENTRY
==>
begin
  table[slot_of(wr_frame)].present := true;
  table[slot_of(wr_frame)].frame := wr_frame;
  writer_idle();
end;

-- sram controller, each queue in order, order between queues free

rule "controller writes a word"
  write_count > 0
==>
var a : addr_t;
begin
  a := write_queue[0].addr;
  if feeder = F_READ | feeder = F_CHECK then
    assert a / WORDS != slot_of(feed_frame) | write_queue[0].word.data = feed_frame
      "slot overwritten while the feeder reads it";
  end;
  mem[a] := write_queue[0].word;
  push_done(a);
  pop_write();
end;

rule "controller reads a word"
  read_count > 0 & resp_count < QUEUE_SIZE
==>
begin
  push_resp(read_queue[0]);
  pop_read();
end;

-- a reset of either domain empties every crossing, and sram_up falls in the same cycle
rule "sram domain reset"
  sram_up & may_reset
==>
begin
  sram_up := false;
  may_reset := false;
  undefine write_queue;
  write_count := 0;
  undefine done_queue;
  done_count := 0;
  undefine read_queue;
  read_count := 0;
  undefine resp_queue;
  resp_count := 0;
  if writer = W_BUSY | writer = W_DRAIN then
    writer_idle();
  end;
  if feeder = F_READ then
    fd_good := false;
    fd_issued := WORDS;
    fd_received := WORDS;
    feeder := F_CLEAR;
  end;
end;

rule "sram domain back"
  !sram_up
==>
begin
  sram_up := true;
end;

-- feeder, paced by time

rule "feeder reaches the next frame"
  feeder = F_WAIT & feed_frame < FRAMES - 1 & now >= feed_frame + 1 + LATENCY
==>
begin
  feed_frame := feed_frame + 1;
  feeder := F_CHECK;
end;

rule "feeder reads the frame-table entry"
  feeder = F_CHECK
==>
begin
  if USE_TABLE then
    fd_accept := table[slot_of(feed_frame)].present & table[slot_of(feed_frame)].frame = feed_frame;
  else
    fd_accept := true;
  end;
  fd_good := fd_accept;
  fd_issued := 0;
  fd_received := 0;
  feeder := F_READ;
end;

rule "feeder issues a read"
  feeder = F_READ & fd_issued < WORDS & sram_up & read_count < QUEUE_SIZE
==>
begin
  push_read(addr_of(feed_frame, fd_issued));
  fd_issued := fd_issued + 1;
end;

rule "read data reaches the feeder"
  resp_count > 0
==>
begin
  assert feeder = F_READ & fd_received < fd_issued "read data with no read outstanding";
  assert resp_queue[0].addr = addr_of(feed_frame, fd_received) "read data out of order";
  if fd_accept & resp_queue[0].word.tag = tag_of(feed_frame) then
    assert resp_queue[0].word.data = feed_frame "stale or foreign word taken as data";
  else
    fd_good := false;
  end;
  fd_received := fd_received + 1;
  if fd_received = WORDS then
    feeder := F_CLEAR;
  end;
  pop_resp();
end;

rule "feeder clears the entry after the last read"
  feeder = F_CLEAR
==>
begin
  if USE_TABLE then
    table[slot_of(feed_frame)].present := false;
    undefine table[slot_of(feed_frame)].frame;
  end;
  if fd_good then
    assert feed_frame > delivered "frames delivered out of order";
    delivered := feed_frame;
  end;
  feeder_wait();
end;

-- properties

invariant "entry present only after all its words were written"
  forall s : slot_t do
    table[s].present & table[s].frame >= feed_frame ->
      forall w : word_t do
        mem[s * WORDS + w].data = table[s].frame
        | (writer = W_BUSY & wr_frame = table[s].frame)
      end
  end;

liveness "feeder reaches the last frame"
  feed_frame = FRAMES - 1 & feeder = F_WAIT;

liveness "writer and queues drain"
  writer = W_IDLE & write_count = 0 & read_count = 0 & done_count = 0 & resp_count = 0;
