-- Link merge of the cluster with its stamp queues and record FIFOs, one core cycle per step

const
  FEEDS: 3;
  PACKETS: 2;
  RECORDS: 2;
  FIFO_DEPTH: 2;
  STAMPS: FEEDS * PACKETS;
  DECODE_CYCLES: 3;

  -- A rule left out on purpose, for the runs that must fail (0: none)
  BROKEN: 0;

type
  feed_t: 0..FEEDS - 1;
  packet_t: 0..PACKETS - 1;
  packet_count_t: 0..PACKETS;
  record_count_t: 0..RECORDS;
  stamp_t: 0..STAMPS - 1;
  time_t: 0..STAMPS;
  fifo_count_t: 0..FIFO_DEPTH;
  age_t: 0..DECODE_CYCLES;

  record_t: record
    packet: packet_t;
    index: 0..RECORDS - 1;
    last: boolean;
  end;

  feed_state_t: record
    -- Stamp queue; entry 0 is the head
    queue: array [packet_t] of stamp_t;
    queued: packet_count_t;
    head_change_q: boolean;
    head_valid_q: boolean;
    head_q: stamp_t;

    -- Record FIFO; entry 0 is the head
    fifo: array [0..FIFO_DEPTH - 1] of record_t;
    held: fifo_count_t;

    -- Partition side: packets started, and records handed over
    started: packet_count_t;
    since_start: age_t;
    next_packet: packet_count_t;
    next_index: record_count_t;

    -- Checker: each packet's stamp and the records sent
    stamp_of: array [packet_t] of stamp_t;
    sent_packet: packet_count_t;
    sent_index: record_count_t;
  end;

var
  records: array [feed_t] of array [packet_t] of record_count_t;
  feed: array [feed_t] of feed_state_t;
  time: time_t;

  -- Merge registers
  valid_q: array [feed_t] of boolean;
  ahead: array [feed_t] of array [feed_t] of boolean;
  settling: array [0..1] of boolean;

function ahead_of(a: feed_t; b: feed_t): boolean;
begin
  if !feed[a].head_valid_q then
    return false;
  end;
  if !feed[b].head_valid_q then
    return true;
  end;
  if BROKEN = 2 then
    return feed[a].head_q < feed[b].head_q;
  end;
  return feed[a].head_q <= feed[b].head_q;
end;

-- Feed 0 sends two packets and the others one each
function packets_of(f: feed_t): packet_count_t;
begin
  if f = 0 then
    return PACKETS;
  else
    return 1;
  end;
end;

function quiet(): boolean;
begin
  return forall f: feed_t do feed[f].sent_packet = packets_of(f) endforall;
end;

procedure reset();
begin
  time := 0;
  for f: feed_t do
    undefine feed[f];
    feed[f].queued := 0;
    feed[f].head_change_q := false;
    feed[f].head_valid_q := false;
    feed[f].held := 0;
    feed[f].started := 0;
    feed[f].since_start := 0;
    feed[f].next_packet := 0;
    feed[f].next_index := 0;
    feed[f].sent_packet := 0;
    feed[f].sent_index := 0;
    valid_q[f] := false;
    for g: feed_t do
      ahead[f][g] := false;
    end;
  end;
  settling[0] := false;
  settling[1] := false;
end;

-- Feed 0's packets carry one or two records, the others' one each
ruleset shape: 0..(1 << PACKETS) - 1 do
startstate "packets"
  for f: feed_t do
    for p: packet_t do
      records[f][p] := 1;
      if f = 0 & (shape >> p) % 2 = 1 then
        records[f][p] := 2;
      end;
    end;
  end;
  reset();
end;
end;

-- One core cycle. The partitions' packet starts and records, and the
-- link's credit, are free inputs (start, arrive, credit). A record reaches
-- its FIFO no earlier than DECODE_CYCLES after its packet's start.

ruleset start: 0..(1 << FEEDS) - 1; arrive: 0..(1 << FEEDS) - 1; credit: boolean do
rule "cycle"
  !quiet()
  & forall f: feed_t do
      ((start >> f) % 2 = 1 -> feed[f].started < packets_of(f))
      & ((arrive >> f) % 2 = 1
         -> (feed[f].held < FIFO_DEPTH
             & feed[f].next_packet < feed[f].started
             & (feed[f].next_packet + 1 < feed[f].started
                | feed[f].since_start = DECODE_CYCLES)))
    endforall
==>
var
  ready: array [feed_t] of boolean;
  oldest: array [feed_t] of boolean;
  chosen: 0..FEEDS;
  send: boolean;
  take: array [feed_t] of boolean;
  write: array [feed_t] of boolean;
  head_change: array [feed_t] of boolean;
  any_change: boolean;
  any_start: boolean;
  sent: record_t;
  send_stamp: stamp_t;
begin
  -- Oldest feed with a record
  chosen := 0;
  for f: feed_t do
    ready[f] := feed[f].held > 0 & valid_q[f];
  end;
  for f: feed_t do
    oldest[f] := ready[f]
                 & forall g: feed_t do
                     g = f | !ready[g]
                     | (g > f & ahead[f][g])
                     | (g < f & (!ahead[g][f] | BROKEN = 3))
                   endforall;
    if oldest[f] then
      chosen := chosen + 1;
    end;
  end;
  if chosen > 1 then
    error "two feeds chosen";
  end;
  send := chosen = 1 & credit
          & !settling[0] & (!settling[1] | BROKEN = 1);
  cover "a send held back after a head change"
    chosen = 1 & credit & !send;
  cover "three feeds ready" forall f: feed_t do ready[f] endforall;

  -- Link record, checked against the records waiting in every FIFO
  for f: feed_t do
    take[f] := false;
    if send & oldest[f] then
      sent := feed[f].fifo[0];
      if BROKEN = 4 then
        sent := feed[f].fifo[feed[f].held - 1];
      end;
      send_stamp := feed[f].head_q;
      if send_stamp != feed[f].stamp_of[sent.packet] then
        error "a record sent with the stamp of another packet";
      end;
      if sent.packet != feed[f].sent_packet | sent.index != feed[f].sent_index then
        error "records of a feed out of order";
      end;
      for g: feed_t do
        if g != f & feed[g].held > 0 then
          if feed[g].stamp_of[feed[g].fifo[0].packet] < feed[f].stamp_of[sent.packet]
             | (feed[g].stamp_of[feed[g].fifo[0].packet] = feed[f].stamp_of[sent.packet]
                & g < f) then
            error "a record sent ahead of an older ready one";
          end;
        end;
      end;
      cover "a tie between two ready feeds"
        exists g: feed_t do
          g != f & feed[g].held > 0
          & feed[g].stamp_of[feed[g].fifo[0].packet] = feed[f].stamp_of[sent.packet]
        endexists;
      cover "a packet's second record sent" sent.index = 1;
      if sent.last then
        feed[f].sent_packet := feed[f].sent_packet + 1;
        feed[f].sent_index := 0;
      else
        feed[f].sent_index := feed[f].sent_index + 1;
      end;
      take[f] := (sent.last | BROKEN = 5) & feed[f].queued > 0;

      -- Record FIFO pop
      for i: 0..FIFO_DEPTH - 2 do
        if i + 1 < feed[f].held then
          feed[f].fifo[i] := feed[f].fifo[i + 1];
        else
          undefine feed[f].fifo[i];
        end;
      end;
      undefine feed[f].fifo[FIFO_DEPTH - 1];
      feed[f].held := feed[f].held - 1;
    end;
  end;

  -- Merge registers from this cycle's queue outputs
  any_change := false;
  any_start := false;
  for f: feed_t do
    write[f] := (start >> f) % 2 = 1;
    head_change[f] := take[f] | (write[f] & feed[f].queued = 0);
    any_change := any_change | head_change[f];
    any_start := any_start | write[f];
  end;
  settling[1] := settling[0];
  settling[0] := any_change;
  for f: feed_t do
    for g: feed_t do
      ahead[f][g] := f < g & ahead_of(f, g);
    end;
    valid_q[f] := feed[f].head_valid_q;
  end;

  -- Stamp queues: the head registers follow a head change a cycle later
  for f: feed_t do
    if feed[f].head_change_q then
      if feed[f].queued > 0 then
        feed[f].head_q := feed[f].queue[0];
      else
        undefine feed[f].head_q;
      end;
    end;
    feed[f].head_valid_q := feed[f].queued > 0;
    feed[f].head_change_q := head_change[f];
    if take[f] then
      for i: packet_t do
        if i < PACKETS - 1 & i + 1 < feed[f].queued then
          feed[f].queue[i] := feed[f].queue[i + 1];
        else
          undefine feed[f].queue[i];
        end;
      end;
      feed[f].queued := feed[f].queued - 1;
    end;
    if write[f] then
      feed[f].queue[feed[f].queued] := time;
      feed[f].queued := feed[f].queued + 1;
      feed[f].stamp_of[feed[f].started] := time;
      feed[f].started := feed[f].started + 1;
      feed[f].since_start := 0;
    elsif feed[f].since_start < DECODE_CYCLES then
      feed[f].since_start := feed[f].since_start + 1;
    end;
  end;
  if any_start then
    time := time + 1;
  end;

  -- Records from the partitions
  for f: feed_t do
    if (arrive >> f) % 2 = 1 then
      feed[f].fifo[feed[f].held].packet := feed[f].next_packet;
      feed[f].fifo[feed[f].held].index := feed[f].next_index;
      feed[f].fifo[feed[f].held].last := feed[f].next_index + 1 = records[f][feed[f].next_packet];
      feed[f].held := feed[f].held + 1;
      if feed[f].next_index + 1 = records[f][feed[f].next_packet] then
        feed[f].next_packet := feed[f].next_packet + 1;
        feed[f].next_index := 0;
      else
        feed[f].next_index := feed[f].next_index + 1;
      end;
    end;
  end;
end;
end;

rule "restart"
  quiet()
==>
begin
  reset();
end;

liveness "all sent"
  quiet();
