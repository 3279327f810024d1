-- Update protocol of one owner engine, message by message

const
  ORIGINS     : 2;
  ENTRIES     : 2;
  REPLICAS    : 4;    -- the owner's and REPLICAS - 1 others
  BUCKETS     : 2;
  QUEUE_DEPTH : 2;
  UPDATES     : 2;    -- sent by each origin
  SEARCHES    : 1;
  ERRORS      : true; -- read and write error responses

  -- variants that must fail
  EARLY_RESULT     : false;  -- result leaves at the owner's own acknowledgement
  EARLY_WAKE       : false;  -- waiter reads as soon as the broadcast leaves
  NO_WAKE_ON_ERROR : false;  -- failed update releases without waking its waiter
  SPLIT_DONE       : false;  -- table learns of the broadcast by a later message
  LINK_CHECK       : true;

type
  Origin : scalarset(ORIGINS);
  Bucket : scalarset(BUCKETS);
  Remote : scalarset(REPLICAS - 1);
  Entry  : 0..ENTRIES-1;
  Count  : 0..ORIGINS*UPDATES;

  EntryState : enum { Free, Waiting, Reading, Modifying, Sent, Acking, Result };

  TableEntry : record
    state   : EntryState;
    bucket  : Bucket;
    origin  : Origin;
    behind  : Entry;
    ticket  : Count;     -- arrival order of its bucket at the owner
    data    : Count;     -- bucket as read
    written : Count;     -- bucket as this update left it
    wrote   : boolean;   -- broadcast to the replicas
    acks    : 0..REPLICAS;
    failed  : boolean;
  end;

  Request : record
    valid  : boolean;
    origin : Origin;
    bucket : Bucket;
    ticket : Count;
  end;

  Write : record
    entry  : Entry;
    ticket : Count;
    bucket : Bucket;
    value  : Count;
  end;

  Replica : record
    queue  : array[0..QUEUE_DEPTH-1] of Write;
    count  : 0..QUEUE_DEPTH;
    memory : array[Bucket] of Count;
  end;

  Search : record
    valid    : boolean;
    at_owner : boolean;
    remote   : Remote;
    bucket   : Bucket;
    required : Count;
  end;

var
  -- origins and the crossbar
  sent         : array[Origin] of 0..UPDATES;
  outstanding  : array[Origin] of 0..UPDATES;
  input        : Request;

  -- owner
  table        : array[Entry] of TableEntry;
  reads        : array[0..ENTRIES-1] of Entry;
  read_count   : 0..ENTRIES;
  results      : array[0..ENTRIES-1] of Entry;
  result_count : 0..ENTRIES;

  -- remote-update queues and replicas
  own          : Replica;
  remote       : array[Remote] of Replica;

  -- searches
  search       : Search;
  searches     : 0..SEARCHES;

  -- reference values
  arrived      : array[Bucket] of Count;
  applied      : array[Bucket] of Count;
  current      : array[Bucket] of Count;
  delivered    : array[Bucket] of Count;
  stale        : array[Bucket] of boolean;

function live(e: Entry): boolean;
begin
  return table[e].state != Free & table[e].state != Result;
end;

function in_rmw(e: Entry): boolean;
begin
  return live(e) & table[e].state != Waiting;
end;

function lowest_free(): Entry;
begin
  for e: Entry do
    if table[e].state = Free then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

procedure clear_entry(e: Entry);
begin
  table[e].state := Free;
  undefine table[e].bucket;
  undefine table[e].origin;
  undefine table[e].behind;
  undefine table[e].ticket;
  undefine table[e].data;
  undefine table[e].written;
  undefine table[e].wrote;
  undefine table[e].acks;
  undefine table[e].failed;
end;

procedure clear_replica(var replica: Replica);
begin
  undefine replica.queue;
  replica.count := 0;
  for b: Bucket do
    replica.memory[b] := 0;
  endfor;
end;

procedure issue_read(e: Entry);
begin
  assert read_count < ENTRIES "read channel overflow";
  table[e].state := Reading;
  reads[read_count] := e;
  read_count := read_count + 1;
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

procedure push_write(var replica: Replica; e: Entry);
begin
  replica.queue[replica.count].entry := e;
  replica.queue[replica.count].ticket := table[e].ticket;
  replica.queue[replica.count].bucket := table[e].bucket;
  replica.queue[replica.count].value := table[e].written;
  replica.count := replica.count + 1;
end;

procedure pop_write(var replica: Replica);
begin
  for i := 1 to QUEUE_DEPTH - 1 do
    if i < replica.count then
      replica.queue[i - 1] := replica.queue[i];
    endif;
  endfor;
  undefine replica.queue[replica.count - 1];
  replica.count := replica.count - 1;
end;

procedure wake_waiter(e: Entry);
begin
  for w: Entry do
    if table[w].state = Waiting then
      if table[w].behind = e then
        cover table[e].failed "waiter woken behind a failed update";
        undefine table[w].behind;
        issue_read(w);
      endif;
    endif;
  endfor;
end;

procedure deliver_result(e: Entry);
var o: Origin;
    b: Bucket;
begin
  o := table[e].origin;
  b := table[e].bucket;
  assert outstanding[o] > 0 "unexpected result";
  outstanding[o] := outstanding[o] - 1;
  if !table[e].failed then
    if !stale[b] & table[e].written > delivered[b] then
      delivered[b] := table[e].written;
    endif;
  endif;
end;

-- Release after the last acknowledgement, or at once when nothing was written
procedure release(e: Entry);
var b: Bucket;
begin
  b := table[e].bucket;
  if table[e].wrote & !table[e].failed & !stale[b] then
    assert own.memory[b] = table[e].written "replica differs after all acknowledgements";
    for r: Remote do
      assert remote[r].memory[b] = table[e].written "replica differs after all acknowledgements";
    endfor;
  endif;

  if !(NO_WAKE_ON_ERROR & table[e].failed) then
    wake_waiter(e);
  endif;

  if EARLY_RESULT & table[e].wrote then
    clear_entry(e);
  else
    table[e].state := Result;
    undefine table[e].behind;
    results[result_count] := e;
    result_count := result_count + 1;
  endif;
end;

-- Write at the head of a remote-update queue completes and is acknowledged
procedure write_replica(var replica: Replica; fail: boolean; at_owner: boolean);
var b: Bucket;
    e: Entry;
begin
  b := replica.queue[0].bucket;
  e := replica.queue[0].entry;
  if fail then
    cover !at_owner "write error on another replica";
    stale[b] := true;
  else
    assert stale[b] | replica.queue[0].value = replica.memory[b] + 1 "replica writes out of order";
    replica.memory[b] := replica.queue[0].value;
  endif;

  if table[e].state != Acking then
    error "unexpected acknowledgement";
  endif;
  assert table[e].ticket = replica.queue[0].ticket "acknowledgement for an older use of the entry";
  pop_write(replica);
  table[e].acks := table[e].acks + 1;
  if fail then
    table[e].failed := true;
  endif;

  if EARLY_RESULT & at_owner then
    deliver_result(e);
  endif;
  if table[e].acks = REPLICAS then
    release(e);
  endif;
end;

startstate
begin
  for o: Origin do
    sent[o] := 0;
    outstanding[o] := 0;
  endfor;
  input.valid := false;
  undefine input.origin;
  undefine input.bucket;
  undefine input.ticket;

  for e: Entry do
    clear_entry(e);
  endfor;
  undefine reads;
  read_count := 0;
  undefine results;
  result_count := 0;

  clear_replica(own);
  for r: Remote do
    clear_replica(remote[r]);
  endfor;

  search.valid := false;
  undefine search.at_owner;
  undefine search.remote;
  undefine search.bucket;
  undefine search.required;
  searches := 0;

  for b: Bucket do
    arrived[b] := 0;
    applied[b] := 0;
    current[b] := 0;
    delivered[b] := 0;
    stale[b] := false;
  endfor;
end;

-- Origin sends an update, and the crossbar delivers it to the owner
ruleset o: Origin; b: Bucket do
  rule "update reaches owner"
    sent[o] < UPDATES & !input.valid
  ==>
  begin
    sent[o] := sent[o] + 1;
    outstanding[o] := outstanding[o] + 1;
    input.valid := true;
    input.origin := o;
    input.bucket := b;
    input.ticket := arrived[b];
    arrived[b] := arrived[b] + 1;
  end;
endruleset;

-- Allocation and in-flight check
rule "owner allocates entry"
  input.valid & exists e: Entry do table[e].state = Free endexists
==>
var e: Entry;
    tails: 0..ENTRIES;
begin
  e := lowest_free();
  table[e].bucket := input.bucket;
  table[e].origin := input.origin;
  table[e].ticket := input.ticket;
  table[e].acks := 0;
  table[e].failed := false;
  table[e].wrote := false;

  tails := 0;
  for t: Entry do
    if t != e & live(t) then
      if table[t].bucket = input.bucket & !exists w: Entry do
           live(w) & table[w].state = Waiting & table[w].behind = t endexists then
        tails := tails + 1;
        table[e].state := Waiting;
        table[e].behind := t;
      endif;
    endif;
  endfor;
  assert tails <= 1 "two youngest entries of one bucket";
  cover tails = 1 "update waits behind another of its bucket";
  if tails = 0 then
    issue_read(e);
  endif;

  input.valid := false;
  undefine input.origin;
  undefine input.bucket;
  undefine input.ticket;
end;

-- Owner's replica answers reads in order, but not behind its writes
ruleset fail: boolean do
  rule "read data reaches owner"
    read_count > 0 & (ERRORS | !fail)
  ==>
  var e: Entry;
  begin
    e := reads[0];
    pop_read();
    if table[e].state != Reading then
      error "unexpected read data";
    endif;
    table[e].state := Modifying;
    if fail then
      table[e].failed := true;
    else
      table[e].data := own.memory[table[e].bucket];
    endif;
  end;
endruleset;

-- Compare stage modifies and broadcasts
ruleset e: Entry; change: boolean do
  rule "compare stage finishes update"
    table[e].state = Modifying
    & (!table[e].failed | !change)
    & (!change | (own.count < QUEUE_DEPTH
                  & forall r: Remote do remote[r].count < QUEUE_DEPTH endforall))
  ==>
  var b: Bucket;
  begin
    b := table[e].bucket;
    assert table[e].ticket = applied[b] "updates of a bucket out of arrival order";
    applied[b] := applied[b] + 1;

    if table[e].failed then
      release(e);
    else
      if !stale[b] then
        assert table[e].data = current[b] "update did not see the bucket as the previous one left it";
      endif;
      table[e].written := table[e].data;
      undefine table[e].data;

      if change then
        table[e].written := table[e].written + 1;
        table[e].wrote := true;
        current[b] := table[e].written;
        push_write(own, e);
        for r: Remote do
          push_write(remote[r], e);
        endfor;
        if SPLIT_DONE then
          table[e].state := Sent;
        else
          table[e].state := Acking;
        endif;
        if EARLY_WAKE then
          wake_waiter(e);
        endif;
      else
        release(e);
      endif;
    endif;
  end;
endruleset;

ruleset e: Entry do
  rule "done reaches table"
    SPLIT_DONE & table[e].state = Sent
  ==>
  begin
    table[e].state := Acking;
  end;
endruleset;

-- Replica writes, each acknowledged to the owner
ruleset fail: boolean do
  rule "owner's replica write acknowledged"
    own.count > 0 & (ERRORS | !fail)
  ==>
  begin
    write_replica(own, fail, true);
  end;
endruleset;

ruleset r: Remote; fail: boolean do
  rule "remote replica write acknowledged"
    remote[r].count > 0 & (ERRORS | !fail)
  ==>
  begin
    write_replica(remote[r], fail, false);
  end;
endruleset;

-- Result goes back to its origin and frees the entry
rule "result reaches origin"
  result_count > 0
==>
var e: Entry;
begin
  e := results[0];
  pop_result();
  if table[e].state != Result then
    error "unexpected result";
  endif;
  if !(EARLY_RESULT & table[e].wrote) then
    deliver_result(e);
  endif;
  clear_entry(e);
end;

-- A search on any engine, issued after a result of its bucket
ruleset b: Bucket do
  rule "search issued on owner"
    searches < SEARCHES & !search.valid & delivered[b] > 0
  ==>
  begin
    search.valid := true;
    search.at_owner := true;
    search.bucket := b;
    search.required := delivered[b];
    searches := searches + 1;
  end;
endruleset;

ruleset r: Remote; b: Bucket do
  rule "search issued on another engine"
    searches < SEARCHES & !search.valid & delivered[b] > 0
  ==>
  begin
    search.valid := true;
    search.at_owner := false;
    search.remote := r;
    search.bucket := b;
    search.required := delivered[b];
    searches := searches + 1;
  end;
endruleset;

rule "search reads replica"
  search.valid
==>
var seen: Count;
begin
  if search.at_owner then
    seen := own.memory[search.bucket];
  else
    seen := remote[search.remote].memory[search.bucket];
  endif;
  if !stale[search.bucket] then
    assert seen >= search.required "search after a result saw an older bucket";
    cover !search.at_owner & seen = search.required "search on another engine sees the last result";
  endif;
  search.valid := false;
  undefine search.at_owner;
  undefine search.remote;
  undefine search.bucket;
  undefine search.required;
end;

rule "all updates finished"
  forall o: Origin do sent[o] = UPDATES & outstanding[o] = 0 endforall
  & !input.valid
  & forall e: Entry do table[e].state = Free endforall
==>
begin
end;

invariant "one update of a bucket in its read-modify-write"
  forall e: Entry do forall f: Entry do
    (e != f & in_rmw(e) & in_rmw(f)) -> table[e].bucket != table[f].bucket
  endforall endforall;

invariant "waiter linked to the previous update of its bucket"
  !LINK_CHECK |
  forall e: Entry do
    table[e].state = Waiting ->
      (live(table[e].behind)
       & table[table[e].behind].bucket = table[e].bucket
       & table[table[e].behind].ticket + 1 = table[e].ticket)
  endforall;
