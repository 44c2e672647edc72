-- Credit flow control into shared buffers and out on one link, as messages

const
  DEPTH : 3;
  BUFFERS : 1;
  PACKETS : 1;
  LINK_SLOTS : 1;
  LIMIT_MIN : 1;
  LIMIT_MAX : DEPTH;
  WITHHOLDING : true;
  WITHHOLD_AT_FULL_DEPTH : false;
  OLD_RULE : false;

type
  Vc : 0..1;
  Source : 0..1;
  Buffer : 0..BUFFERS - 1;
  PacketNumber : 0..PACKETS - 1;
  PacketCount : 0..PACKETS;
  FlitIndex : 0..1;
  Length : 1..2;
  Slots : 0..DEPTH;
  Slot : 0..DEPTH - 1;
  Limit : 1..DEPTH;
  LinkSlots : 0..LINK_SLOTS;

  Flit : record
    source : Source;
    number : PacketNumber;
    index : FlitIndex;
    tail : boolean;
  end;

  Channel : record
    valid : boolean;
    flit : Flit;
  end;

  Queue : record
    count : Slots;
    slot : array [Slot] of Flit;
  end;

  -- one VC of a source: the packet at its front and the packets behind it
  SourceVc : record
    sent : PacketCount;
    arrived : boolean;
    length : Length;
    index : FlitIndex;
  end;

  -- the packet in progress on one VC of the link, as the consumer sees it
  OpenPacket : record
    source : Source;
    number : PacketNumber;
    index : FlitIndex;
  end;

var
  -- configuration
  limit : array [Vc] of Limit;
  hold : array [Vc] of boolean;

  -- sources
  source : array [Source] of array [Vc] of SourceVc;

  -- column output of each buffer: ownership and slot counts
  owner : array [Buffer] of array [Vc] of Source;
  held : array [Buffer] of array [Vc] of Slots;

  -- shared buffers and their channels
  to_buffer : array [Buffer] of array [Vc] of Channel;
  buffer : array [Buffer] of array [Vc] of Queue;
  buffer_credit : array [Buffer] of array [Vc] of boolean;

  -- output link
  link_owner : array [Vc] of Buffer;
  link_credits : array [Vc] of LinkSlots;
  link : array [Vc] of Channel;

  -- consumer
  stored : array [Vc] of LinkSlots;
  open : array [Vc] of OpenPacket;
  expected : array [Source] of array [Vc] of PacketCount;
  released : boolean;
  link_credit : array [Vc] of boolean;

-- helpers

function buffer_of(s : Source) : Buffer;
begin
  return s % BUFFERS;
end;

function in_progress(b : Buffer; v : Vc) : boolean;
begin
  return !isundefined(owner[b][v]);
end;

function waiting(b : Buffer; v : Vc) : boolean;
begin
  return exists s : Source do buffer_of(s) = b & source[s][v].arrived end;
end;

function active(b : Buffer; v : Vc) : boolean;
begin
  return (in_progress(b, v) | waiting(b, v)) & held[b][v] < limit[v];
end;

function free_slots(b : Buffer) : Slots;
begin
  return DEPTH - held[b][0] - held[b][1];
end;

function buffer_count(b : Buffer) : Slots;
begin
  return buffer[b][0].count + buffer[b][1].count;
end;

-- rules 1 to 3, or the rule that R1 replaced
function may_send(b : Buffer; v : Vc) : boolean;
var
  other : Vc;
begin
  other := 1 - v;
  if free_slots(b) = 0 then
    return false;
  end;
  if held[b][v] >= limit[v] then
    return false;
  end;
  if OLD_RULE then
    return !(free_slots(b) = 1 & (held[b][other] > 0 | in_progress(b, other)));
  end;
  return !(free_slots(b) = 1 & held[b][other] = 0 & active(b, other));
end;

function may_grant_into_buffer(s : Source; v : Vc) : boolean;
var
  b : Buffer;
begin
  b := buffer_of(s);
  if !source[s][v].arrived | to_buffer[b][v].valid then
    return false;
  end;
  if source[s][v].index = 0 then
    if in_progress(b, v) then
      return false;
    end;
  else
    if !in_progress(b, v) | owner[b][v] != s then
      return false;
    end;
  end;
  return may_send(b, v);
end;

function may_grant_onto_link(b : Buffer; v : Vc) : boolean;
begin
  if buffer[b][v].count = 0 | link[v].valid | buffer_credit[b][v] | link_credits[v] = 0 then
    return false;
  end;
  if buffer[b][v].slot[0].index = 0 then
    return isundefined(link_owner[v]);
  end;
  return !isundefined(link_owner[v]) & link_owner[v] = b;
end;

function withheld(v : Vc) : boolean;
begin
  return hold[v] & !released;
end;

function finished() : boolean;
begin
  return forall s : Source do forall v : Vc do expected[s][v] = PACKETS end end
    & forall v : Vc do stored[v] = 0 & link_credits[v] = LINK_SLOTS end
    & forall b : Buffer do forall v : Vc do held[b][v] = 0 end end;
end;

function progress_possible() : boolean;
begin
  return (exists s : Source do exists v : Vc do
      (source[s][v].sent < PACKETS & !source[s][v].arrived) | may_grant_into_buffer(s, v)
    end end)
    | (exists b : Buffer do exists v : Vc do
      to_buffer[b][v].valid | buffer_credit[b][v] | may_grant_onto_link(b, v)
    end end)
    | (exists v : Vc do
      link[v].valid | link_credit[v] | (stored[v] > 0 & !withheld(v))
    end);
end;

procedure clear_traffic();
begin
  for s : Source do
    for v : Vc do
      source[s][v].sent := 0;
      source[s][v].arrived := false;
      undefine source[s][v].length;
      source[s][v].index := 0;
      expected[s][v] := 0;
    end;
  end;

  for b : Buffer do
    for v : Vc do
      undefine owner[b][v];
      held[b][v] := 0;
      to_buffer[b][v].valid := false;
      undefine to_buffer[b][v].flit;
      buffer[b][v].count := 0;
      undefine buffer[b][v].slot;
      buffer_credit[b][v] := false;
    end;
  end;

  for v : Vc do
    undefine link_owner[v];
    link_credits[v] := LINK_SLOTS;
    link[v].valid := false;
    undefine link[v].flit;
    stored[v] := 0;
    undefine open[v];
    link_credit[v] := false;
  end;
  released := false;
end;

-- configurations

-- hold_vc = 2 is a consumer that returns every credit
ruleset limit0 : LIMIT_MIN..LIMIT_MAX; limit1 : LIMIT_MIN..LIMIT_MAX; hold_vc : 0..2 do
  startstate "limits and consumer"
  begin
    limit[0] := limit0;
    limit[1] := limit1;
    for v : Vc do
      hold[v] := WITHHOLDING & hold_vc = v & (limit[v] < DEPTH | WITHHOLD_AT_FULL_DEPTH);
    end;
    clear_traffic();
  end;
end;

-- sources

ruleset s : Source; v : Vc; length : Length do
  rule "packet arrives at its source"
    source[s][v].sent < PACKETS & !source[s][v].arrived
  ==>
  begin
    source[s][v].arrived := true;
    source[s][v].length := length;
  end;
end;

ruleset s : Source; v : Vc do
  rule "column output grants a flit into its buffer"
    may_grant_into_buffer(s, v)
  ==>
  var
    b : Buffer;
    tail : boolean;
  begin
    b := buffer_of(s);
    alias src : source[s][v] do
      tail := src.index = src.length - 1;
      to_buffer[b][v].valid := true;
      to_buffer[b][v].flit.source := s;
      to_buffer[b][v].flit.number := src.sent;
      to_buffer[b][v].flit.index := src.index;
      to_buffer[b][v].flit.tail := tail;
      held[b][v] := held[b][v] + 1;

      if tail then
        undefine owner[b][v];
        src.sent := src.sent + 1;
        src.arrived := false;
        undefine src.length;
        src.index := 0;
      else
        owner[b][v] := s;
        src.index := src.index + 1;
      end;
    end;
  end;
end;

-- shared buffers

ruleset b : Buffer; v : Vc do
  rule "buffer receives a flit"
    to_buffer[b][v].valid
  ==>
  begin
    if buffer_count(b) = DEPTH then
      error "flit arrived at a full buffer";
    end;
    alias queue : buffer[b][v] do
      queue.slot[queue.count] := to_buffer[b][v].flit;
      queue.count := queue.count + 1;
    end;
    to_buffer[b][v].valid := false;
    undefine to_buffer[b][v].flit;
  end;

  rule "column output receives a buffer credit"
    buffer_credit[b][v]
  ==>
  begin
    if held[b][v] = 0 then
      error "buffer credit without a held slot";
    end;
    held[b][v] := held[b][v] - 1;
    buffer_credit[b][v] := false;
  end;

  rule "output link grants a flit from a buffer"
    may_grant_onto_link(b, v)
  ==>
  begin
    alias queue : buffer[b][v] do
      alias flit : queue.slot[0] do
        if flit.tail then
          undefine link_owner[v];
        else
          link_owner[v] := b;
        end;
        link[v].valid := true;
        link[v].flit := flit;
      end;
      for i := 1 to DEPTH - 1 do
        queue.slot[i - 1] := queue.slot[i];
      end;
      undefine queue.slot[DEPTH - 1];
      queue.count := queue.count - 1;
    end;
    link_credits[v] := link_credits[v] - 1;
    buffer_credit[b][v] := true;
  end;
end;

-- consumer

ruleset v : Vc do
  rule "consumer receives a flit"
    link[v].valid
  ==>
  begin
    if stored[v] = LINK_SLOTS then
      error "flit arrived without a link credit";
    end;

    alias flit : link[v].flit do
      if flit.index = 0 then
        if !isundefined(open[v].source) then
          error "head interleaved into a packet on the same VC";
        end;
        if flit.number != expected[flit.source][v] then
          error "packet out of order";
        end;
        open[v].source := flit.source;
        open[v].number := flit.number;
        open[v].index := 0;
      else
        if isundefined(open[v].source) then
          error "body flit without a head";
        end;
        if open[v].source != flit.source | open[v].number != flit.number | open[v].index + 1 != flit.index then
          error "body flit of another packet";
        end;
        open[v].index := flit.index;
      end;

      if flit.tail then
        expected[flit.source][v] := expected[flit.source][v] + 1;
        undefine open[v];
        if hold[1 - v] then
          released := true;
        end;
      end;
    end;

    stored[v] := stored[v] + 1;
    link[v].valid := false;
    undefine link[v].flit;
  end;

  rule "consumer frees a slot"
    stored[v] > 0 & !withheld(v) & !link_credit[v]
  ==>
  begin
    stored[v] := stored[v] - 1;
    link_credit[v] := true;
  end;

  rule "output link receives a credit"
    link_credit[v]
  ==>
  begin
    if link_credits[v] = LINK_SLOTS then
      error "link credit above the consumer's slots";
    end;
    link_credits[v] := link_credits[v] + 1;
    link_credit[v] := false;
  end;
end;

-- The run never ends, so that a state with every packet delivered is not taken for a deadlock.
rule "restart after the last packet"
  finished()
==>
begin
  clear_traffic();
end;

-- properties

invariant "slot accounting"
  forall b : Buffer do forall v : Vc do
    held[b][v] = buffer[b][v].count
      + (to_buffer[b][v].valid ? 1 : 0)
      + (buffer_credit[b][v] ? 1 : 0)
  end end;

invariant "buffer within depth and limits"
  forall b : Buffer do
    held[b][0] + held[b][1] <= DEPTH
    & forall v : Vc do held[b][v] <= limit[v] end
  end;

invariant "link credit accounting"
  forall v : Vc do
    link_credits[v] + (link[v].valid ? 1 : 0) + stored[v] + (link_credit[v] ? 1 : 0) = LINK_SLOTS
  end;

invariant "one owner per column output VC"
  forall s : Source do forall v : Vc do
    source[s][v].index > 0 -> (in_progress(buffer_of(s), v) & owner[buffer_of(s)][v] = s)
  end end
  & forall b : Buffer do forall v : Vc do
    in_progress(b, v) -> source[owner[b][v]][v].index > 0
  end end;

invariant "body flits leave only to the link VC their buffer owns"
  forall b : Buffer do forall v : Vc do
    (buffer[b][v].count > 0 & buffer[b][v].slot[0].index > 0)
      -> (!isundefined(link_owner[v]) & link_owner[v] = b)
  end end;

invariant "progress possible"
  finished() | progress_possible();
