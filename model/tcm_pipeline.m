-- Copperhead-TCM scheduler and pipeline, cycle by cycle, at 2 banks, 2 rows and 2 lanes a slot

const
  WORDS : 4;
  BANKS : 2;
  LANES : 4;
  FIRST_SLOT0_LANE : 2;
  DMA_WORDS : 2;
  DMA_ENTRIES : 2;
  PASSES_MAX : 4;
  LATENCY : 10;
  QUEUE_DEPTH : 6;

  -- The shortest core reset that the message model allows.
  RESET_CYCLES : 2;

  -- A beat is freed in the fifth cycle after its take when every bank is idle.
  DMA_WAIT : 5;

type
  Word : 0..WORDS - 1;
  Bank : 0..BANKS - 1;
  Row : 0..1;
  Lane : 0..LANES - 1;
  DmaWord : 0..DMA_WORDS - 1;
  PassIndex : 0..PASSES_MAX - 1;
  PassCount : 1..PASSES_MAX;
  QueueCount : 0..QUEUE_DEPTH;

  -- Each run loads the pipeline in its own way. Tokens that a run does not
  -- follow in detail carry only their pass count.
  Traffic : enum { TRAFFIC_SLOT, TRAFFIC_TIMING, TRAFFIC_DMA };
  Kind : enum { TOKEN_NONE, TOKEN_ABSTRACT, TOKEN_REAL };
  WordState : enum { WORD_PENDING, WORD_GRANTED, WORD_COMMIT, WORD_WRITTEN };

  LaneRequest : record
    valid : boolean;
    word : Word;
    data : boolean;
    expected : boolean;
  end;

  Token : record
    kind : Kind;
    tracked : boolean;
    store : boolean;
    lane : array [Lane] of LaneRequest;
    passes : PassCount;
    leader_before : array [Lane] of array [Lane] of boolean;
    multi : boolean;
    pass : array [Lane] of PassIndex;
    duplicate : array [Lane] of boolean;
  end;

  Pass : record
    kind : Kind;
    tracked : boolean;
    last : boolean;
    store : boolean;
    grant : array [Lane] of boolean;
    required : array [Lane] of boolean;
    lane : array [Lane] of LaneRequest;
    busy : array [Bank] of boolean;
    dma : array [DmaWord] of boolean;
    dma_row : Row;
    dma_data : array [DmaWord] of boolean;
  end;

  Response : record
    kind : Kind;
    tracked : boolean;
    last : boolean;
    served : array [Lane] of boolean;
    required : array [Lane] of boolean;
  end;

  Beat : record
    row : Row;
    data : array [DmaWord] of boolean;
  end;

var
  traffic : Traffic;
  quiet : boolean;

  -- resets
  reset_request : boolean;
  reset_cycles : 0..RESET_CYCLES;
  core_reset : boolean;
  part_reset : boolean;

  -- front end and GR
  rq_ready : boolean;
  presented : Token;
  rq : Token;
  ag : Token;
  mx : Token;
  rc : Token;
  counter : PassIndex;
  gr : Pass;

  -- partitions and return path
  pi : Pass;
  bk : Response;
  po : Response;
  mg : Response;
  ld_valid : boolean;
  ld_tracked : boolean;
  ready_cycles : 0..LATENCY;
  queue_count : QueueCount;
  queue_tracked : QueueCount;

  -- banks and reference
  memory : array [Word] of boolean;
  reference : array [Word] of boolean;
  dma_pending : array [Word] of boolean;

  -- DMA
  dma_valid : boolean;
  dma_input : Beat;
  dma_ready : boolean;
  dma_idle : boolean;
  dma_count : 0..DMA_ENTRIES;
  dma_queue : array [0..DMA_ENTRIES - 1] of Beat;
  head_word : array [DmaWord] of WordState;

  -- followed token
  tracked_age : 0..LATENCY;
  tracked_stale : boolean;

  -- watchdogs for progress
  stall_cycles : 0..PASSES_MAX;
  idle_cycles : 0..DMA_WAIT;

function bank_of(word : Word) : Bank;
begin
  return word % BANKS;
end;

function row_of(word : Word) : Row;
begin
  return word / BANKS;
end;

function dma_word(row : Row; k : DmaWord) : Word;
begin
  return row * BANKS + k;
end;

function writes(token : Token; i : Lane) : boolean;
begin
  return i >= FIRST_SLOT0_LANE & token.store;
end;

procedure clear_token(var token : Token);
begin
  undefine token;
  token.kind := TOKEN_NONE;
end;

procedure clear_pass(var pass : Pass);
begin
  undefine pass;
  pass.kind := TOKEN_NONE;
  for k : DmaWord do
    pass.dma[k] := false;
  end;
end;

procedure clear_return(var result : Response);
begin
  undefine result;
  result.kind := TOKEN_NONE;
end;

function tracked_present() : boolean;
begin
  return (rq.kind != TOKEN_NONE & rq.tracked) | (ag.kind != TOKEN_NONE & ag.tracked)
       | (mx.kind != TOKEN_NONE & mx.tracked) | (rc.kind != TOKEN_NONE & rc.tracked)
       | (gr.kind != TOKEN_NONE & gr.tracked) | (pi.kind != TOKEN_NONE & pi.tracked)
       | (bk.kind != TOKEN_NONE & bk.tracked) | (po.kind != TOKEN_NONE & po.tracked)
       | (mg.kind != TOKEN_NONE & mg.tracked) | (ld_valid & ld_tracked)
       | queue_tracked != 0;
end;

function real_present() : boolean;
begin
  return rq.kind = TOKEN_REAL | ag.kind = TOKEN_REAL | mx.kind = TOKEN_REAL
       | rc.kind = TOKEN_REAL | gr.kind = TOKEN_REAL | pi.kind = TOKEN_REAL
       | bk.kind = TOKEN_REAL | po.kind = TOKEN_REAL | mg.kind = TOKEN_REAL;
end;

-- MX: lane-pair matches and the multi-pass bit
procedure match(var token : Token);
var
  leader : array [Lane] of Lane;
  found : boolean;
begin
  if token.kind = TOKEN_REAL then
    for i : Lane do
      if token.lane[i].valid then
        found := false;
        for j : Lane do
          if !found & j <= i & token.lane[j].valid & token.lane[j].word = token.lane[i].word
             & writes(token, j) = writes(token, i) then
            leader[i] := j;
            found := true;
          end;
        end;
      end;
    end;
    token.multi := false;
    for i : Lane do
      for j : Lane do
        token.leader_before[i][j] := false;
        if token.lane[i].valid & token.lane[j].valid & j < i then
          if leader[j] = j & bank_of(token.lane[j].word) = bank_of(token.lane[i].word)
             & j < leader[i] then
            token.leader_before[i][j] := true;
            token.multi := true;
          end;
        end;
      end;
    end;
  elsif token.kind = TOKEN_ABSTRACT then
    token.multi := token.passes > 1;
  end;
end;

-- RC: each lane's pass, the pass count, and duplicate stores
procedure count_passes(var token : Token);
var
  passes : PassCount;
  n : 0..LANES;
begin
  if token.kind = TOKEN_REAL then
    passes := 1;
    for i : Lane do
      token.duplicate[i] := false;
      if token.lane[i].valid then
        n := 0;
        for j : Lane do
          if token.leader_before[i][j] then
            n := n + 1;
          end;
        end;
        token.pass[i] := n;
        if n + 1 > passes then
          passes := n + 1;
        end;
        if writes(token, i) then
          for j : Lane do
            if j > i & token.lane[j].valid & token.lane[j].word = token.lane[i].word then
              token.duplicate[i] := true;
            end;
          end;
        end;
      else
        undefine token.pass[i];
      end;
    end;
    token.passes := passes;
  end;
end;

-- GR: the pass under the counter, and DMA words into banks it leaves idle
procedure issue_pass(busy : array [Bank] of boolean);
var
  used : array [Bank] of boolean;
begin
  clear_pass(gr);
  if rc.kind != TOKEN_NONE then
    gr.kind := rc.kind;
    gr.tracked := rc.tracked;
    gr.last := counter + 1 = rc.passes;
    for b : Bank do
      used[b] := false;
    end;
    if rc.kind = TOKEN_REAL then
      gr.store := rc.store;
      for i : Lane do
        gr.lane[i] := rc.lane[i];
        gr.required[i] := rc.lane[i].valid & !rc.duplicate[i];
        gr.grant[i] := gr.required[i] & rc.pass[i] = counter;
        if gr.grant[i] then
          used[bank_of(rc.lane[i].word)] := true;
        end;
      end;
    else
      for b : Bank do
        gr.busy[b] := busy[b];
        used[b] := busy[b];
      end;
    end;
  else
    for b : Bank do
      used[b] := busy[b];
    end;
  end;

  if dma_count > 0 then
    for k : DmaWord do
      if head_word[k] = WORD_PENDING & !used[k] then
        gr.dma[k] := true;
        gr.dma_row := dma_queue[0].row;
        gr.dma_data[k] := dma_queue[0].data[k];
        head_word[k] := WORD_GRANTED;
      end;
    end;
  end;
end;

-- BK: ownership of every bank, then the access
procedure bank_access(write_in_reset : boolean);
var
  seen : array [Bank] of boolean;
  row : array [Bank] of Row;
  write : array [Bank] of boolean;
  access_row : Row;
  access_write : boolean;
  b : Bank;
begin
  for x : Bank do
    seen[x] := false;
  end;

  if pi.kind = TOKEN_REAL then
    for i : Lane do
      if pi.grant[i] then
        b := bank_of(pi.lane[i].word);
        access_row := row_of(pi.lane[i].word);
        access_write := i >= FIRST_SLOT0_LANE & pi.store;
        if seen[b] then
          assert row[b] = access_row "two rows of one bank in a pass";
          assert write[b] = access_write "a read and a write on one bank in a pass";
          assert !access_write "two writes on one bank in a pass";
        end;
        seen[b] := true;
        row[b] := access_row;
        write[b] := access_write;
        assert !dma_pending[pi.lane[i].word] "slot access to a word of an unfinished DMA beat";
      end;
    end;
  end;

  for k : DmaWord do
    if pi.dma[k] then
      assert !seen[k] "DMA word in a bank that a slot lane uses";
      if pi.kind = TOKEN_ABSTRACT then
        assert !pi.busy[k] "DMA word in a bank that a slot lane uses";
      end;
      seen[k] := true;
    end;
  end;

  -- Loads compare with the reference value of their take, so reads go first.
  if pi.kind = TOKEN_REAL then
    for i : Lane do
      if pi.grant[i] & !(i >= FIRST_SLOT0_LANE & pi.store) then
        assert memory[pi.lane[i].word] = pi.lane[i].expected "load data differs from the reference";
      end;
    end;
    for i : Lane do
      if pi.grant[i] & i >= FIRST_SLOT0_LANE & pi.store then
        memory[pi.lane[i].word] := pi.lane[i].data;
      end;
    end;
  end;
  -- Whether a partition in reset still clocks its banks is left open.
  for k : DmaWord do
    if pi.dma[k] & (!part_reset | write_in_reset) then
      memory[dma_word(pi.dma_row, k)] := pi.dma_data[k];
    end;
  end;
end;

procedure take(var token : Token);
begin
  if token.kind = TOKEN_REAL then
    for i : Lane do
      if token.lane[i].valid & !writes(token, i) then
        token.lane[i].expected := reference[token.lane[i].word];
      end;
    end;
    for i : Lane do
      if token.lane[i].valid & writes(token, i) then
        reference[token.lane[i].word] := token.lane[i].data;
      end;
    end;
  end;
end;

procedure start(kind : Traffic);
begin
  traffic := kind;
  quiet := false;
  reset_request := false;
  undefine reset_cycles;
  core_reset := false;
  part_reset := false;
  rq_ready := true;
  clear_token(presented);
  clear_token(rq);
  clear_token(ag);
  clear_token(mx);
  clear_token(rc);
  counter := 0;
  clear_pass(gr);
  clear_pass(pi);
  clear_return(bk);
  clear_return(po);
  clear_return(mg);
  ld_valid := false;
  undefine ld_tracked;
  ready_cycles := 0;
  queue_count := 0;
  queue_tracked := 0;
  for w : Word do
    memory[w] := false;
    reference[w] := false;
    dma_pending[w] := false;
  end;
  dma_valid := false;
  undefine dma_input;
  dma_ready := true;
  dma_idle := true;
  dma_count := 0;
  undefine dma_queue;
  for k : DmaWord do
    head_word[k] := WORD_PENDING;
  end;
  undefine tracked_age;
  undefine tracked_stale;
  stall_cycles := 0;
  idle_cycles := 0;
end;

startstate "slot traffic"
begin
  start(TRAFFIC_SLOT);
end;

startstate "stall and output timing"
begin
  start(TRAFFIC_TIMING);
end;

startstate "DMA traffic"
begin
  start(TRAFFIC_DMA);
end;

rule "assert core reset"
  traffic != TRAFFIC_SLOT & !quiet & !reset_request
==>
begin
  reset_request := true;
  reset_cycles := 0;
end;

rule "release core reset"
  reset_request & reset_cycles = RESET_CYCLES
==>
begin
  reset_request := false;
  undefine reset_cycles;
end;

rule "no further resets"
  traffic != TRAFFIC_SLOT & !quiet
==>
begin
  quiet := true;
end;

procedure clock(incoming : Token; busy : array [Bank] of boolean;
                offer : boolean; offer0 : boolean; offer1 : boolean;
                write_in_reset : boolean);
var
  next_ready : boolean;
  next_counter : PassIndex;
  token : Token;
  completed : boolean;
  completed_tracked : boolean;
  count : 0..DMA_ENTRIES;
  free : boolean;
begin
  -- output in this cycle, and the followed token's age
  if !isundefined(tracked_age) then
    if rq_ready & ld_valid & ld_tracked then
      assert !tracked_stale "load data of a bundle taken before a core reset";
      assert tracked_age + 1 = LATENCY "load data outside the tenth ready cycle";
      undefine tracked_age;
      undefine tracked_stale;
    elsif rq_ready then
      assert tracked_age + 1 < LATENCY "load data late";
      tracked_age := tracked_age + 1;
    end;
  end;

  -- BK, then the return registers
  bank_access(write_in_reset);
  if mg.kind != TOKEN_NONE & !mg.last then
    assert po.kind = mg.kind & po.tracked = mg.tracked "passes of one token are not contiguous";
  end;
  completed := false;
  completed_tracked := false;
  if po.kind != TOKEN_NONE then
    if mg.kind != TOKEN_NONE & !mg.last & po.kind = TOKEN_REAL then
      for i : Lane do
        assert !(mg.served[i] & po.served[i]) "lane served twice";
        po.served[i] := mg.served[i] | po.served[i];
      end;
    end;
    if po.last & po.kind = TOKEN_REAL then
      for i : Lane do
        assert po.served[i] = po.required[i] "lane not served by the last pass";
      end;
    end;
  end;
  if mg.kind != TOKEN_NONE & mg.last then
    completed := true;
    completed_tracked := mg.tracked;
  end;
  if core_reset then
    clear_return(mg);
  else
    mg := po;
  end;
  if part_reset then
    clear_return(po);
    clear_return(bk);
  else
    po := bk;
    clear_return(bk);
    if pi.kind != TOKEN_NONE then
      bk.kind := pi.kind;
      bk.tracked := pi.tracked;
      bk.last := pi.last;
      if pi.kind = TOKEN_REAL then
        bk.served := pi.grant;
        bk.required := pi.required;
      end;
    end;
  end;

  -- GR, the counter and the ready register
  if rc.kind = TOKEN_NONE | counter + 1 = rc.passes then
    next_counter := 0;
  else
    next_counter := counter + 1;
  end;
  if rq_ready then
    next_ready := mx.kind = TOKEN_NONE | !mx.multi;
  else
    next_ready := rc.kind = TOKEN_NONE | counter + 2 >= rc.passes;
  end;
  next_ready := next_ready & !reset_request;

  -- LD and the output queue. A token leaves in the tenth ready cycle after
  -- its take, so nothing leaves in the first ten ready cycles after a reset.
  if core_reset then
    ld_valid := false;
    undefine ld_tracked;
    ready_cycles := 0;
    queue_count := 0;
    queue_tracked := 0;
  else
    if rq_ready & ready_cycles < LATENCY then
      ready_cycles := ready_cycles + 1;
    end;
    if completed then
      assert queue_count < QUEUE_DEPTH "output queue overflow";
      queue_count := queue_count + 1;
      if completed_tracked then
        queue_tracked := queue_count;
      end;
    end;
    if next_ready & ready_cycles = LATENCY then
      assert queue_count > 0 "no token due in a ready cycle";
      ld_valid := true;
      ld_tracked := queue_tracked = 1;
      queue_count := queue_count - 1;
      if queue_tracked > 0 then
        queue_tracked := queue_tracked - 1;
      end;
    else
      ld_valid := false;
      undefine ld_tracked;
    end;
  end;

  -- partition input
  if part_reset then
    clear_pass(pi);
  else
    pi := gr;
  end;

  -- DMA head words: bank write from PI, commit stages
  count := dma_count;
  free := count > 0;
  for k : DmaWord do
    if head_word[k] != WORD_WRITTEN then
      free := false;
    end;
    switch head_word[k]
    case WORD_COMMIT:
      head_word[k] := WORD_WRITTEN;
    case WORD_GRANTED:
      if core_reset then
        head_word[k] := WORD_PENDING;
      else
        head_word[k] := WORD_COMMIT;
      end;
    end;
  end;

  if core_reset then
    clear_pass(gr);
    counter := 0;
  else
    issue_pass(busy);
    counter := next_counter;
  end;

  if free then
    for k : DmaWord do
      assert memory[dma_word(dma_queue[0].row, k)] = dma_queue[0].data[k] "DMA word not in its bank when its entry is freed";
      head_word[k] := WORD_PENDING;
    end;
    count := count - 1;
    if count > 0 then
      dma_queue[0] := dma_queue[1];
    end;
    undefine dma_queue[count];
  end;
  -- Once the core has seen dma_idle, slot bundles may use the beat's words.
  if dma_idle then
    for w : Word do
      if dma_pending[w] then
        assert memory[w] = reference[w] "DMA word lost or overwritten";
      end;
      dma_pending[w] := false;
    end;
  end;
  if dma_valid & dma_ready then
    assert !core_reset "DMA beat accepted while the queue is in reset";
    assert count < DMA_ENTRIES "DMA beat accepted into a full queue";
    dma_queue[count] := dma_input;
    count := count + 1;
    for k : DmaWord do
      dma_pending[dma_word(dma_input.row, k)] := true;
      reference[dma_word(dma_input.row, k)] := dma_input.data[k];
    end;
    dma_valid := false;
    undefine dma_input;
  end;
  if offer then
    dma_valid := true;
    dma_input.row := 0;
    dma_input.data[0] := offer0;
    dma_input.data[1] := offer1;
  end;
  dma_count := count;
  dma_ready := !reset_request & count < DMA_ENTRIES;
  dma_idle := count = 0;

  -- front end
  if core_reset then
    clear_token(rq);
    clear_token(ag);
    clear_token(mx);
    clear_token(rc);
    if !isundefined(tracked_age) then
      tracked_stale := true;
    end;
  elsif rq_ready then
    rc := mx;
    count_passes(rc);
    mx := ag;
    match(mx);
    ag := rq;
    token := incoming;
    if token.kind != TOKEN_NONE & token.tracked then
      tracked_age := 0;
      tracked_stale := false;
    end;
    take(token);
    rq := token;
  end;
  if !tracked_present() & !isundefined(tracked_age) & core_reset then
    undefine tracked_age;
    undefine tracked_stale;
  end;

  -- A stall lasts one cycle less than the passes of its token.
  if next_ready | reset_request | core_reset then
    stall_cycles := 0;
  else
    assert stall_cycles + 1 < PASSES_MAX "rq_ready low for longer than the passes need";
    stall_cycles := stall_cycles + 1;
  end;

  -- With every bank left idle and no reset, the head beat is written and freed.
  if free | count = 0 | busy[0] | busy[1] | reset_request | core_reset | part_reset then
    idle_cycles := 0;
  else
    assert idle_cycles + 1 < DMA_WAIT "DMA beat not written while the banks are idle";
    idle_cycles := idle_cycles + 1;
  end;

  rq_ready := next_ready;
  part_reset := core_reset;
  core_reset := reset_request;
  if reset_request & reset_cycles < RESET_CYCLES then
    reset_cycles := reset_cycles + 1;
  end;
end;

function empty_token(passes : PassCount; follow : boolean) : Token;
var
  token : Token;
begin
  undefine token;
  token.kind := TOKEN_ABSTRACT;
  token.tracked := follow;
  token.passes := passes;
  return token;
end;

function idle_banks() : array [Bank] of boolean;
var
  busy : array [Bank] of boolean;
begin
  for b : Bank do
    busy[b] := false;
  end;
  return busy;
end;

-- One real bundle is in flight at a time, with every lane pattern, and the
-- other tokens are empty. Slot 1 is presented first to keep the rule count
-- down, and the edge adds slot 0.
ruleset l0 : 0..WORDS; l1 : 0..WORDS do
rule "core presents slot 1"
  traffic = TRAFFIC_SLOT & (l0 != 0 | l1 != 0) & presented.kind = TOKEN_NONE
  & rq_ready & !real_present()
==>
begin
  presented.kind := TOKEN_REAL;
  presented.tracked := true;
  presented.store := false;
  presented.lane[0].valid := l0 != 0;
  if l0 != 0 then
    presented.lane[0].word := l0 - 1;
  end;
  presented.lane[1].valid := l1 != 0;
  if l1 != 0 then
    presented.lane[1].word := l1 - 1;
  end;
  presented.lane[2].valid := false;
  presented.lane[3].valid := false;
end;
end;

ruleset l2 : 0..WORDS; l3 : 0..WORDS; store : boolean; d2 : boolean; d3 : boolean do
rule "clk edge, slot traffic"
  traffic = TRAFFIC_SLOT
  & (store | (!d2 & !d3)) & (l2 != 0 | !d2) & (l3 != 0 | !d3) & (!store | l2 != 0 | l3 != 0)
  & ((l2 = 0 & l3 = 0) | (rq_ready & !real_present()))
==>
var
  token : Token;
begin
  if presented.kind = TOKEN_NONE & l2 = 0 & l3 = 0 then
    token := empty_token(1, false);
  else
    if presented.kind = TOKEN_NONE then
      undefine token;
      token.kind := TOKEN_REAL;
      token.tracked := true;
      token.lane[0].valid := false;
      token.lane[1].valid := false;
    else
      token := presented;
      clear_token(presented);
    end;
    token.store := store;
    token.lane[2].valid := l2 != 0;
    if l2 != 0 then
      token.lane[2].word := l2 - 1;
      if store then
        token.lane[2].data := d2;
      end;
    end;
    token.lane[3].valid := l3 != 0;
    if l3 != 0 then
      token.lane[3].word := l3 - 1;
      if store then
        token.lane[3].data := d3;
      end;
    end;
  end;
  clock(token, idle_banks(), false, false, false, true);
end;
end;

-- empty tokens with every pass count, one of them followed
ruleset passes : PassCount; follow : boolean do
rule "clk edge, stall and output timing"
  traffic = TRAFFIC_TIMING & (!follow | (rq_ready & !tracked_present()))
==>
begin
  clock(empty_token(passes, follow), idle_banks(), false, false, false, true);
end;
end;

-- slot lanes in any banks, and DMA beats
ruleset busy0 : boolean; busy1 : boolean; offer : boolean; offer0 : boolean; offer1 : boolean;
        write_in_reset : boolean do
rule "clk edge, DMA traffic"
  traffic = TRAFFIC_DMA & (offer | (!offer0 & !offer1)) & (!offer | !dma_valid)
  & (write_in_reset | part_reset)
==>
var
  busy : array [Bank] of boolean;
begin
  busy[0] := busy0;
  busy[1] := busy1;
  clock(empty_token(1, false), busy, offer, offer0, offer1, write_in_reset);
end;
end;

invariant "load data outside a ready cycle"
  ld_valid -> rq_ready;

invariant "rq_ready high in a core reset"
  !(rq_ready & core_reset);

invariant "dma_ready high in a core reset"
  !(dma_ready & core_reset);

cover "four passes"
  rc.kind = TOKEN_REAL & rc.passes = 4;
cover "store duplicate reduced"
  rc.kind = TOKEN_REAL & rc.duplicate[2];
cover "DMA word beside a slot lane"
  pi.kind = TOKEN_ABSTRACT & (pi.busy[0] | pi.busy[1]) & (pi.dma[0] | pi.dma[1]);
cover "DMA word granted again after a core reset"
  core_reset & (pi.dma[0] | pi.dma[1]);
cover "output queue in use"
  queue_count >= 3;
