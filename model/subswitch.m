-- Subswitch of one tile, cycle by cycle: two row buffers, two column outputs

const
  ROW_DEPTH : 3;
  ROW_LIMIT : ROW_DEPTH - 1;
  COL_DEPTH : 3;
  COL_LIMIT : COL_DEPTH - 1;
  CREDIT_DELAY : 2;
  PACKETS : 1;
  MAX_WEIGHT : 2;

type
  Vc : 0..1;
  Row : 0..1;
  Column : 0..1;
  PacketNumber : 0..PACKETS - 1;
  PacketCount : 0..PACKETS;
  FlitIndex : 0..1;
  Length : 1..2;
  RowSlots : 0..ROW_DEPTH;
  RowSlot : 0..ROW_DEPTH - 1;
  ColSlots : 0..COL_DEPTH;
  Stage : 0..CREDIT_DELAY - 1;
  Weight : 1..MAX_WEIGHT;
  Tally : 0..MAX_WEIGHT - 1;

  -- 0 for none, or 1 plus the VC
  Choice : 0..2;

  -- What an input port sends in a cycle: 0 for nothing, else 1 + 4 vc + 2 column + length - 1.
  -- A head brings its packet's column and length, and a body flit is sent as column 0, length 1.
  Move : 0..8;

  Flit : record
    number : PacketNumber;
    index : FlitIndex;
    tail : boolean;
    column : Column;
  end;

  Queue : record
    count : RowSlots;
    slot : array [RowSlot] of Flit;
  end;

  Register : record
    valid : boolean;
    row : Row;
    vc : Vc;
    flit : Flit;
  end;

  Credit : record
    valid : boolean;
    vc : Vc;
  end;

  -- one VC of an input port: the packet it is sending
  InputVc : record
    sent : PacketCount;
    column : Column;
    length : Length;
    index : FlitIndex;
  end;

  Offers : array [Row] of Choice;

var
  -- configuration
  weight : array [Row] of Weight;

  -- input ports and their row-buffer credit counters
  input : array [Row] of array [Vc] of InputVc;
  row_held : array [Row] of array [Vc] of RowSlots;

  -- row buffers
  queue : array [Row] of array [Vc] of Queue;
  vc_pointer : array [Row] of Vc;
  row_credit : array [Row] of Credit;

  -- column outputs
  busy : array [Column] of array [Vc] of boolean;
  owner : array [Column] of array [Vc] of Row;
  col_held : array [Column] of array [Vc] of ColSlots;
  pointer : array [Column] of Row;
  tally : array [Column] of Tally;
  output : array [Column] of Register;
  col_credit : array [Column] of array [Stage] of Credit;

  -- checker on the column channels
  open : array [Column] of array [Vc] of Row;
  next_packet : array [Row] of array [Vc] of PacketCount;
  next_index : array [Row] of array [Vc] of FlitIndex;

-- reservation rules

function row_active(i : Row; v : Vc) : boolean;
begin
  return input[i][v].sent < PACKETS & row_held[i][v] < ROW_LIMIT;
end;

function row_may_send(i : Row; v : Vc) : boolean;
var
  free : RowSlots;
begin
  free := ROW_DEPTH - row_held[i][0] - row_held[i][1];
  return free > 0
    & row_held[i][v] < ROW_LIMIT
    & !(free = 1 & row_held[i][1 - v] = 0 & row_active(i, 1 - v));
end;

function col_waiting(c : Column; v : Vc) : boolean;
begin
  return exists i : Row do queue[i][v].count > 0 & queue[i][v].slot[0].column = c end;
end;

function col_active(c : Column; v : Vc) : boolean;
begin
  return (busy[c][v] | col_waiting(c, v)) & col_held[c][v] < COL_LIMIT;
end;

function col_may_send(c : Column; v : Vc) : boolean;
var
  free : ColSlots;
begin
  free := COL_DEPTH - col_held[c][0] - col_held[c][1];
  return free > 0
    & col_held[c][v] < COL_LIMIT
    & !(free = 1 & col_held[c][1 - v] = 0 & col_active(c, 1 - v));
end;

-- offer and arbitration

function may_offer(i : Row; v : Vc) : boolean;
var
  c : Column;
begin
  if queue[i][v].count = 0 then
    return false;
  end;
  c := queue[i][v].slot[0].column;
  if queue[i][v].slot[0].index = 0 then
    if busy[c][v] then
      return false;
    end;
  else
    if !busy[c][v] | owner[c][v] != i then
      return false;
    end;
  end;
  return col_may_send(c, v);
end;

function offer(i : Row) : Choice;
var
  first : Vc;
begin
  first := vc_pointer[i];
  if may_offer(i, first) then
    return first + 1;
  end;
  if may_offer(i, 1 - first) then
    return 2 - first;
  end;
  return 0;
end;

function requests(i : Row; c : Column; offered : Offers) : boolean;
begin
  return offered[i] > 0 & queue[i][offered[i] - 1].slot[0].column = c;
end;

procedure advance(c : Column; w : Row);
begin
  if w = pointer[c] then
    if tally[c] + 1 = weight[w] then
      pointer[c] := (w + 1) % 2;
      tally[c] := 0;
    else
      tally[c] := tally[c] + 1;
    end;
  elsif weight[w] = 1 then
    pointer[c] := (w + 1) % 2;
    tally[c] := 0;
  else
    pointer[c] := w;
    tally[c] := 1;
  end;
end;

-- input ports

function move_vc(move : Move) : Vc;
begin
  return (move - 1) / 4;
end;

function move_column(move : Move) : Column;
begin
  return ((move - 1) / 2) % 2;
end;

function move_length(move : Move) : Length;
begin
  return (move - 1) % 2 + 1;
end;

function input_may_send(i : Row; move : Move) : boolean;
var
  v : Vc;
begin
  if move = 0 then
    return true;
  end;
  v := move_vc(move);
  if input[i][v].sent = PACKETS | !row_may_send(i, v) then
    return false;
  end;
  return input[i][v].index = 0 | (move - 1) % 4 = 0;
end;

-- bookkeeping

function idle() : boolean;
begin
  return forall i : Row do
      !row_credit[i].valid
      & forall v : Vc do
        input[i][v].sent = PACKETS & row_held[i][v] = 0 & next_packet[i][v] = PACKETS
      end
    end
    & forall c : Column do
      !output[c].valid & col_held[c][0] = 0 & col_held[c][1] = 0
    end;
end;

function progress_possible() : boolean;
begin
  return (exists c : Column do
      output[c].valid | exists k : Stage do col_credit[c][k].valid end
    end)
    | (exists i : Row do
      row_credit[i].valid
      | (exists v : Vc do input[i][v].sent < PACKETS & row_may_send(i, v) end)
      | offer(i) > 0
    end);
end;

function in_loop(c : Column; v : Vc) : 0..CREDIT_DELAY;
var
  count : 0..CREDIT_DELAY;
begin
  count := 0;
  for k : Stage do
    if col_credit[c][k].valid & col_credit[c][k].vc = v then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The flits of one input and VC, from the checker's next expected flit through the
-- column output registers and the row buffer, must end where the input port stands.
function stream_intact(i : Row; v : Vc) : boolean;
var
  number : PacketCount;
  index : FlitIndex;
begin
  number := next_packet[i][v];
  index := next_index[i][v];

  for c : Column do
    if output[c].valid & output[c].row = i & output[c].vc = v then
      if output[c].flit.number != number | output[c].flit.index != index then
        return false;
      end;
      if output[c].flit.tail then
        number := number + 1;
        index := 0;
      else
        index := index + 1;
      end;
    end;
  end;

  for k : RowSlot do
    if k < queue[i][v].count then
      if queue[i][v].slot[k].number != number | queue[i][v].slot[k].index != index then
        return false;
      end;
      if queue[i][v].slot[k].tail then
        number := number + 1;
        index := 0;
      else
        index := index + 1;
      end;
    end;
  end;

  return input[i][v].sent = number & input[i][v].index = index;
end;

procedure clear_traffic();
begin
  for i : Row do
    for v : Vc do
      input[i][v].sent := 0;
      undefine input[i][v].column;
      undefine input[i][v].length;
      input[i][v].index := 0;
      row_held[i][v] := 0;
      queue[i][v].count := 0;
      undefine queue[i][v].slot;
      next_packet[i][v] := 0;
      next_index[i][v] := 0;
    end;
    vc_pointer[i] := 0;
    row_credit[i].valid := false;
    undefine row_credit[i].vc;
  end;

  for c : Column do
    for v : Vc do
      busy[c][v] := false;
      undefine owner[c][v];
      col_held[c][v] := 0;
      undefine open[c][v];
    end;
    pointer[c] := 0;
    tally[c] := 0;
    output[c].valid := false;
    undefine output[c].row;
    undefine output[c].vc;
    undefine output[c].flit;
    for k : Stage do
      col_credit[c][k].valid := false;
      undefine col_credit[c][k].vc;
    end;
  end;
end;

-- The checker sees each flit as it leaves a column output register.
procedure observe(c : Column; leaving : Register);
var
  i : Row;
  v : Vc;
begin
  i := leaving.row;
  v := leaving.vc;
  alias flit : leaving.flit do
    if flit.column != c then
      error "flit on the wrong column channel";
    end;
    if flit.number != next_packet[i][v] | flit.index != next_index[i][v] then
      error "flit out of order, lost or duplicated";
    end;

    if flit.index = 0 then
      if !isundefined(open[c][v]) then
        error "head interleaved into a packet on the same VC";
      end;
      open[c][v] := i;
    else
      if isundefined(open[c][v]) then
        error "body flit without a head";
      end;
      if open[c][v] != i then
        error "body flit interleaved into another packet";
      end;
    end;

    if flit.tail then
      undefine open[c][v];
      next_packet[i][v] := next_packet[i][v] + 1;
      next_index[i][v] := 0;
    else
      next_index[i][v] := flit.index + 1;
    end;
  end;
end;

-- configurations

ruleset weight0 : Weight; weight1 : Weight do
  startstate "weights"
  begin
    weight[0] := weight0;
    weight[1] := weight1;
    clear_traffic();
  end;
end;

-- one clock cycle

ruleset move0 : Move; move1 : Move do
  rule "clock"
    input_may_send(0, move0) & input_may_send(1, move1)
  ==>
  var
    move : array [Row] of Move;
    offered : Offers;
    granted : array [Column] of boolean;
    grant : array [Column] of Row;
    r : Row;
    v : Vc;
  begin
    move[0] := move0;
    move[1] := move1;

    -- offers and arbitration on the registered state
    for i : Row do
      offered[i] := offer(i);
    end;
    for c : Column do
      granted[c] := true;
      if requests(pointer[c], c, offered) then
        grant[c] := pointer[c];
      elsif requests((pointer[c] + 1) % 2, c, offered) then
        grant[c] := (pointer[c] + 1) % 2;
      else
        granted[c] := false;
      end;
    end;

    -- column-buffer credits along their loops and back into the counters
    for c : Column do
      alias line : col_credit[c] do
        if line[CREDIT_DELAY - 1].valid then
          v := line[CREDIT_DELAY - 1].vc;
          col_held[c][v] := col_held[c][v] - 1;
        end;
        for k : Stage do
          if k < CREDIT_DELAY - 1 then
            line[CREDIT_DELAY - 1 - k] := line[CREDIT_DELAY - 2 - k];
          end;
        end;
        line[0].valid := false;
        undefine line[0].vc;
      end;
    end;

    -- column output registers onto the channels
    for c : Column do
      if output[c].valid then
        observe(c, output[c]);
        col_credit[c][0].valid := true;
        col_credit[c][0].vc := output[c].vc;
      end;
      output[c].valid := false;
      undefine output[c].row;
      undefine output[c].vc;
      undefine output[c].flit;
    end;

    -- registered row-buffer credits
    for i : Row do
      if row_credit[i].valid then
        v := row_credit[i].vc;
        row_held[i][v] := row_held[i][v] - 1;
      end;
      row_credit[i].valid := false;
      undefine row_credit[i].vc;
    end;

    -- grants into the column output registers
    for c : Column do
      if granted[c] then
        r := grant[c];
        v := offered[r] - 1;
        alias q : queue[r][v] do
          alias flit : q.slot[0] do
            output[c].valid := true;
            output[c].row := r;
            output[c].vc := v;
            output[c].flit := flit;
            if flit.index = 0 & !flit.tail then
              busy[c][v] := true;
              owner[c][v] := r;
            elsif flit.index > 0 & flit.tail then
              busy[c][v] := false;
              undefine owner[c][v];
            end;
          end;
          for k := 1 to ROW_DEPTH - 1 do
            q.slot[k - 1] := q.slot[k];
          end;
          undefine q.slot[ROW_DEPTH - 1];
          q.count := q.count - 1;
        end;
        col_held[c][v] := col_held[c][v] + 1;
        row_credit[r].valid := true;
        row_credit[r].vc := v;
        vc_pointer[r] := 1 - v;
        advance(c, r);
      end;
    end;

    -- input ports into the row buffers
    for i : Row do
      if move[i] > 0 then
        v := move_vc(move[i]);
        if queue[i][0].count + queue[i][1].count = ROW_DEPTH then
          error "flit arrived at a full row buffer";
        end;
        alias port : input[i][v] do
          if port.index = 0 then
            port.column := move_column(move[i]);
            port.length := move_length(move[i]);
          end;
          alias q : queue[i][v] do
            q.slot[q.count].number := port.sent;
            q.slot[q.count].index := port.index;
            q.slot[q.count].tail := port.index = port.length - 1;
            q.slot[q.count].column := port.column;
            q.count := q.count + 1;
          end;
          if port.index = port.length - 1 then
            port.sent := port.sent + 1;
            undefine port.column;
            undefine port.length;
            port.index := 0;
          else
            port.index := port.index + 1;
          end;
        end;
        row_held[i][v] := row_held[i][v] + 1;
      end;
    end;
  end;
end;

-- The run never ends, so that a state with every packet delivered is not taken for a deadlock.
rule "restart after the last packet"
  idle()
==>
begin
  clear_traffic();
end;

-- properties

invariant "row-buffer credit accounting"
  forall i : Row do forall v : Vc do
    row_held[i][v] = queue[i][v].count + ((row_credit[i].valid & row_credit[i].vc = v) ? 1 : 0)
  end end;

invariant "column-buffer credit accounting"
  forall c : Column do forall v : Vc do
    col_held[c][v] = ((output[c].valid & output[c].vc = v) ? 1 : 0) + in_loop(c, v)
  end end;

invariant "buffers within depth and limits"
  forall i : Row do
    row_held[i][0] + row_held[i][1] <= ROW_DEPTH
    & forall v : Vc do row_held[i][v] <= ROW_LIMIT end
  end
  & forall c : Column do
    col_held[c][0] + col_held[c][1] <= COL_DEPTH
    & forall v : Vc do col_held[c][v] <= COL_LIMIT end
  end;

invariant "one owner per column output VC"
  forall c : Column do forall v : Vc do
    busy[c][v] = !isundefined(owner[c][v])
    & (busy[c][v] -> (queue[owner[c][v]][v].count = 0 | queue[owner[c][v]][v].slot[0].index > 0))
  end end
  & forall i : Row do forall v : Vc do
    (queue[i][v].count > 0 & queue[i][v].slot[0].index > 0)
      -> (busy[queue[i][v].slot[0].column][v] & owner[queue[i][v].slot[0].column][v] = i)
  end end;

invariant "no flit lost or duplicated"
  forall i : Row do forall v : Vc do
    stream_intact(i, v)
  end end;

invariant "progress possible"
  idle() | progress_possible();
