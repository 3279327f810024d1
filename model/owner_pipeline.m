-- Owner update unit, one rule firing per core cycle

const
  ENTRIES     : 3;
  INDICES     : 2;
  LANES       : 4;    -- acknowledgement lanes, one for each replica
  INPUT_DEPTH : 2;
  ARRIVALS    : 8;    -- updates that reach the owner before the model restarts

  -- variants
  COMPARE_RELEASED : false;  -- a new update is also compared with the entry released this cycle
  FREE_AT_RELEASE  : false;  -- entry is freed at release, and its result copied to the queue
  LINK_CHECK       : true;

type
  Entry : 0..ENTRIES-1;
  Index : 0..INDICES-1;
  Lane  : scalarset(LANES);
  Count : 0..ARRIVALS;

  EntryState : enum {
    Free,
    Waiting,      -- behind the entry in link
    Requesting,   -- read requested, not yet taken
    Reading,      -- read issued, compare stage not done
    Acking,       -- bucket broadcast, counting acknowledgements
    Finished,     -- waiting for its release cycle
    Answering     -- released, result queued
  };

  TableEntry : record
    state    : EntryState;
    index    : Index;
    link     : Entry;
    youngest : boolean;
    acks     : 0..LANES;
    ticket   : Count;      -- arrival order of its index
  end;

  Request : record
    index  : Index;
    ticket : Count;
  end;

  ResultItem : record
    entry : Entry;
    index : Index;
  end;

var
  -- input register
  input        : array[0..INPUT_DEPTH-1] of Request;
  input_count  : 0..INPUT_DEPTH;
  second_beat  : boolean;

  -- in-flight table and result queue
  table        : array[Entry] of TableEntry;
  results      : array[0..ENTRIES-1] of ResultItem;
  result_count : 0..ENTRIES;

  -- reads, broadcasts and lane positions
  reads        : array[0..ENTRIES-1] of Entry;
  read_count   : 0..ENTRIES;
  sent         : array[0..ENTRIES-1] of Entry;
  sent_count   : 0..ENTRIES;
  acked        : array[Lane] of 0..ENTRIES;

  -- reference values
  arrivals     : Count;
  next_ticket  : array[Index] of Count;
  next_read    : array[Index] of Count;

function live(e: Entry): boolean;
begin
  return table[e].state != Free & table[e].state != Answering;
end;

function past_waiting(e: Entry): boolean;
begin
  return live(e) & table[e].state != Waiting;
end;

procedure clear_entry(e: Entry);
begin
  table[e].state := Free;
  undefine table[e].index;
  undefine table[e].link;
  undefine table[e].youngest;
  undefine table[e].acks;
  undefine table[e].ticket;
end;

procedure reset_all();
begin
  undefine input;
  input_count := 0;
  second_beat := false;
  for e: Entry do
    clear_entry(e);
  endfor;
  undefine results;
  result_count := 0;
  undefine reads;
  read_count := 0;
  undefine sent;
  sent_count := 0;
  for l: Lane do
    acked[l] := 0;
  endfor;
  arrivals := 0;
  for i: Index do
    next_ticket[i] := 0;
    next_read[i] := 0;
  endfor;
end;

procedure pop_input();
begin
  for i := 1 to INPUT_DEPTH - 1 do
    if i < input_count then
      input[i - 1] := input[i];
    endif;
  endfor;
  undefine input[input_count - 1];
  input_count := input_count - 1;
end;

procedure pop_result();
begin
  for i := 1 to ENTRIES - 1 do
    if i < result_count then
      results[i - 1] := results[i];
    endif;
  endfor;
  undefine results[result_count - 1];
  result_count := result_count - 1;
end;

procedure pop_read();
begin
  for i := 1 to ENTRIES - 1 do
    if i < read_count then
      reads[i - 1] := reads[i];
    endif;
  endfor;
  undefine reads[read_count - 1];
  read_count := read_count - 1;
end;

procedure pop_sent();
begin
  for i := 1 to ENTRIES - 1 do
    if i < sent_count then
      sent[i - 1] := sent[i];
    endif;
  endfor;
  undefine sent[sent_count - 1];
  sent_count := sent_count - 1;
  for l: Lane do
    acked[l] := acked[l] - 1;
  endfor;
end;

startstate
begin
  reset_all();
end;

-- One core cycle. The parameters are the cycle's inputs: a first beat
-- arriving (index + 1), the read port taking the request, the compare stage
-- finishing an update (1 without a write, 2 with a broadcast) and the
-- crossbar granting a result.
ruleset arrive: 0..INDICES; taken: boolean; done: 0..2; grant: boolean do
  rule "core cycle"
    (done = 0 | read_count > 0)
    & (!grant | result_count > 0)
    & (arrive = 0 | (arrivals < ARRIVALS & input_count < INPUT_DEPTH & !second_beat))
    & (!taken | exists e: Entry do table[e].state = Requesting endexists)
  ==>
  var release_valid : boolean;
      released      : Entry;
      wake_valid    : boolean;
      woken         : Entry;
      freed_valid   : boolean;
      freed         : Entry;
      alloc_valid   : boolean;
      allocated     : Entry;
      link_valid    : boolean;
      link          : Entry;
      request_valid : boolean;
      requested     : Entry;
      e             : Entry;
  begin
    -- release: lowest finished entry
    release_valid := false;
    for f: Entry do
      if !release_valid & table[f].state = Finished then
        release_valid := true;
        released := f;
      endif;
    endfor;

    -- waiter behind the released entry
    wake_valid := false;
    if release_valid then
      for w: Entry do
        if table[w].state = Waiting then
          if table[w].link = released then
            assert !wake_valid "two waiters behind one entry";
            wake_valid := true;
            woken := w;
          endif;
        endif;
      endfor;
    endif;

    -- entry whose result leaves this cycle
    freed_valid := false;
    if grant & !FREE_AT_RELEASE then
      freed_valid := true;
      freed := results[0].entry;
    endif;

    -- allocation and in-flight check of the request in the input register
    alloc_valid := false;
    link_valid := false;
    if input_count > 0 then
      for f: Entry do
        if !alloc_valid
           & (table[f].state = Free
              | (freed_valid & f = freed)
              | (FREE_AT_RELEASE & release_valid & f = released)) then
          alloc_valid := true;
          allocated := f;
        endif;
      endfor;
      if alloc_valid then
        for t: Entry do
          if live(t) & (COMPARE_RELEASED | !release_valid | t != released) then
            if table[t].index = input[0].index & table[t].youngest then
              assert !link_valid "two youngest entries of one index";
              link_valid := true;
              link := t;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- read request offered to the read port
    request_valid := false;
    for f: Entry do
      if !request_valid & table[f].state = Requesting then
        request_valid := true;
        requested := f;
      endif;
    endfor;

    cover release_valid & alloc_valid & input[0].index = table[released].index
      "release and arrival of one index in the same cycle";
    cover wake_valid & link_valid & link = woken
      "arrival behind an entry woken in the same cycle";
    cover freed_valid & alloc_valid & allocated = freed
      "entry freed and allocated in the same cycle";
    cover input_count > 0 & !alloc_valid
      "request waits for a free entry";
    cover release_valid & exists f: Entry do f != released & table[f].state = Finished endexists
      "two entries finished at once";

    -- result leaves on the crossbar
    if grant then
      pop_result();
      if freed_valid then
        assert table[freed].state = Answering "result of an entry that is not answering";
        clear_entry(freed);
      endif;
    endif;

    -- release, result and wake-up
    if release_valid then
      assert result_count < ENTRIES "result queue overflow";
      results[result_count].index := table[released].index;
      if FREE_AT_RELEASE then
        clear_entry(released);
      else
        results[result_count].entry := released;
        table[released].state := Answering;
        undefine table[released].youngest;
        undefine table[released].acks;
      endif;
      result_count := result_count + 1;
    endif;
    if wake_valid then
      table[woken].state := Requesting;
      undefine table[woken].link;
    endif;

    -- read port
    if taken then
      alias r: table[requested] do
        assert r.ticket = next_read[r.index] "same-index updates read out of arrival order";
        next_read[r.index] := next_read[r.index] + 1;
        r.state := Reading;
      endalias;
      reads[read_count] := requested;
      read_count := read_count + 1;
    endif;

    -- compare stage finishes the oldest read
    if done > 0 then
      e := reads[0];
      pop_read();
      if table[e].state != Reading then
        error "unexpected done";
      endif;
      if done = 2 then
        table[e].state := Acking;
        table[e].acks := 0;
        sent[sent_count] := e;
        sent_count := sent_count + 1;
      else
        table[e].state := Finished;
      endif;
    endif;

    -- new entry
    if alloc_valid then
      if link_valid & table[link].state != Free then
        table[link].youngest := false;
      endif;
      alias n: table[allocated] do
        n.index := input[0].index;
        n.ticket := input[0].ticket;
        n.youngest := true;
        undefine n.acks;
        if link_valid then
          n.state := Waiting;
          n.link := link;
        else
          n.state := Requesting;
          undefine n.link;
        endif;
      endalias;
      pop_input();
    endif;

    -- first beat of a new request
    second_beat := arrive > 0;
    if arrive > 0 then
      input[input_count].index := arrive - 1;
      input[input_count].ticket := next_ticket[arrive - 1];
      next_ticket[arrive - 1] := next_ticket[arrive - 1] + 1;
      input_count := input_count + 1;
      arrivals := arrivals + 1;
    endif;
  end;
endruleset;

-- Acknowledgements arrive in broadcast order on each lane. The table only
-- counts them and releases in a later cycle, so an acknowledgement is taken
-- between two cycles rather than as an input of the cycle rule.
ruleset l: Lane do
  rule "acknowledgement arrives"
    acked[l] < sent_count
  ==>
  var e: Entry;
  begin
    e := sent[acked[l]];
    if table[e].state != Acking then
      error "unexpected acknowledgement";
    endif;
    table[e].acks := table[e].acks + 1;
    if table[e].acks = LANES then
      table[e].state := Finished;
    endif;
    acked[l] := acked[l] + 1;
    if forall m: Lane do acked[m] > 0 endforall then
      pop_sent();
    endif;
  end;
endruleset;

-- Once every update has left, start again
rule "restart"
  arrivals = ARRIVALS & input_count = 0 & result_count = 0
  & forall e: Entry do table[e].state = Free endforall
==>
begin
  reset_all();
end;

invariant "no two live same-index entries past waiting"
  forall e: Entry do forall f: Entry do
    (e != f & past_waiting(e) & past_waiting(f)) -> table[e].index != table[f].index
  endforall endforall;

invariant "waiter linked to the previous update of its index"
  !LINK_CHECK |
  forall e: Entry do
    table[e].state = Waiting ->
      (live(table[e].link)
       & table[table[e].link].index = table[e].index
       & table[table[e].link].ticket + 1 = table[e].ticket)
  endforall;

invariant "one youngest entry for each live index"
  forall e: Entry do
    live(e) ->
      (exists f: Entry do live(f) & table[f].index = table[e].index & table[f].youngest endexists
       & forall f: Entry do
           (f != e & live(f) & table[f].index = table[e].index) -> !(table[e].youngest & table[f].youngest)
         endforall)
  endforall;
