-- Copperhead-TCM port messages, with both resets and the register-port crossing

const
  CORE_RESET_CYCLES : 3;
  PORT_RESET_CYCLES : 5;

  -- clk edges in one clk_rp period
  RATIO_MIN : 9;
  RATIO_MAX : 11;

  LATENCY : 10;
  DMA_ENTRIES : 2;
  DMA_WORDS : 1;

type
  Synchronizer : record
    changed : boolean;
    first : boolean;
    second : boolean;
  end;

  PortState : enum { PORT_IDLE, PORT_REQUEST, PORT_ACK, PORT_DROP };
  MasterState : enum { MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE };

  -- whose transfer the hold registers carry, for the checks only
  HoldState : enum { HOLD_SPENT, HOLD_PENDING, HOLD_DONE, HOLD_ORPHAN };

  Traffic : enum { TRAFFIC_REGISTER, TRAFFIC_SLOT, TRAFFIC_DMA };

  WordState : enum { WORD_PENDING, WORD_GRANTED, WORD_COMMIT, WORD_WRITTEN };
  WordIndex : 0..DMA_WORDS - 1;

  -- 0 none, 1 to 10 the stage registers RQ to LD, 11 the output queue
  Position : 0..LATENCY + 1;

var
  traffic : Traffic;
  phase : 0..RATIO_MAX;
  core_pin : boolean;
  core_pin_edges : 0..CORE_RESET_CYCLES;
  port_pin : boolean;
  port_pin_edges : 0..PORT_RESET_CYCLES;
  quiet : boolean;

  -- checks start after the first cold reset and the first port reset
  powered : boolean;
  port_powered : boolean;

  -- core domain resets
  core_reset_sync : Synchronizer;
  port_reset_core_sync : Synchronizer;
  core_reset : boolean;
  part_reset : boolean;
  cold_reset : boolean;

  -- register port, clk_rp side
  port_reset_sync : Synchronizer;
  port_state : PortState;
  hold_write : boolean;
  hold_data : boolean;
  rp_rdata : boolean;
  ack_sync : Synchronizer;

  -- register port, clk side
  request_sync : Synchronizer;
  ack : boolean;
  core_rdata : boolean;
  register_value : boolean;

  -- register-port master and checks
  master : MasterState;
  master_write : boolean;
  master_data : boolean;
  hold_state : HoldState;
  hold_changed : boolean;
  rdata_changed : boolean;
  expected_rdata : boolean;

  -- slot port, one tracked bundle
  rq_ready : boolean;
  token : Position;
  token_ready_cycles : 0..LATENCY;
  token_stale : boolean;

  -- DMA port and queue head
  dma_valid : boolean;
  dma_ready : boolean;
  dma_idle : boolean;
  dma_count : 0..DMA_ENTRIES;
  head_word : array [WordIndex] of WordState;
  head_landed : array [WordIndex] of boolean;
  partition_word : array [WordIndex] of boolean;

procedure sample(var sync : Synchronizer; source : boolean; settle : boolean);
begin
  sync.second := sync.first;
  -- A source that moved since the last edge may resolve either way.
  if !sync.changed | settle then
    sync.first := source;
  end;
  sync.changed := false;
end;

function request_hold(state : PortState) : boolean;
begin
  return state = PORT_REQUEST | state = PORT_ACK;
end;

function port_ack(state : PortState) : boolean;
begin
  return state = PORT_ACK | state = PORT_DROP;
end;

function top_register(position : Position) : boolean;
begin
  return position <= 5 | position >= 9;
end;

procedure clear_head();
begin
  for w : WordIndex do
    head_word[w] := WORD_PENDING;
    head_landed[w] := false;
  end;
end;

procedure abandon_transfer();
begin
  if master = MASTER_REQUEST then
    if hold_state = HOLD_PENDING then
      hold_state := HOLD_ORPHAN;
    elsif hold_state = HOLD_DONE then
      hold_state := HOLD_SPENT;
      undefine expected_rdata;
    end;
  end;
  master := MASTER_IDLE;
  undefine master_write;
  undefine master_data;
end;

-- core side access, on the rise of the acknowledge
procedure register_access();
begin
  assert !hold_changed "hold registers sampled in the cycle they change";
  if powered then
    if hold_state = HOLD_PENDING then
      hold_state := HOLD_DONE;
    elsif hold_state = HOLD_ORPHAN then
      hold_state := HOLD_SPENT;
    else
      error "register access without a transfer";
    end;
  end;
  if hold_write then
    register_value := hold_data;
  end;
  core_rdata := register_value;
  rdata_changed := true;
  if hold_state = HOLD_DONE then
    expected_rdata := register_value;
  end;
  if hold_state = HOLD_SPENT & powered then
    undefine hold_write;
    undefine hold_data;
  end;
end;

-- Both pins are low at power on. The reset flops start deasserted, the case
-- in which the pins take longest to act.
procedure power_on(kind : Traffic);
begin
  traffic := kind;
  phase := 0;
  core_pin := true;
  core_pin_edges := 0;
  port_pin := true;
  port_pin_edges := 0;
  quiet := false;
  powered := false;
  port_powered := false;

  core_reset_sync.changed := true;
  core_reset_sync.first := false;
  core_reset_sync.second := false;
  port_reset_core_sync.changed := true;
  port_reset_core_sync.first := false;
  port_reset_core_sync.second := false;
  core_reset := false;
  part_reset := false;
  cold_reset := false;

  port_reset_sync.changed := true;
  port_reset_sync.first := false;
  port_reset_sync.second := false;
  port_state := PORT_IDLE;
  hold_write := false;
  hold_data := false;
  rp_rdata := false;
  ack_sync.changed := false;
  ack_sync.first := false;
  ack_sync.second := false;

  request_sync.changed := false;
  request_sync.first := false;
  request_sync.second := false;
  ack := false;
  core_rdata := false;
  register_value := false;

  master := MASTER_IDLE;
  undefine master_write;
  undefine master_data;
  hold_state := HOLD_SPENT;
  hold_changed := false;
  rdata_changed := false;
  undefine expected_rdata;

  rq_ready := false;
  token := 0;
  undefine token_ready_cycles;
  undefine token_stale;

  dma_valid := false;
  dma_ready := false;
  dma_idle := false;
  dma_count := 0;
  clear_head();
  for w : WordIndex do
    partition_word[w] := false;
  end;
end;

-- The ports share only the reset logic, so each run carries traffic on one
-- of them. The register run starts the crossing from a random state.
ruleset state : PortState; request_first : boolean; request_second : boolean;
        ack_first : boolean; ack_second : boolean; ack_start : boolean;
        write_start : boolean; data_start : boolean do
startstate "power on, register traffic"
begin
  power_on(TRAFFIC_REGISTER);
  port_state := state;
  hold_write := write_start;
  hold_data := data_start;
  ack_sync.first := ack_first;
  ack_sync.second := ack_second;
  request_sync.first := request_first;
  request_sync.second := request_second;
  ack := ack_start;
end;
end;

startstate "power on, slot traffic"
begin
  power_on(TRAFFIC_SLOT);
end;

startstate "power on, DMA traffic"
begin
  power_on(TRAFFIC_DMA);
end;

-- reset pins
rule "assert rst_n"
  !quiet & !core_pin
==>
begin
  core_pin := true;
  core_pin_edges := 0;
  core_reset_sync.changed := true;
end;

rule "release rst_n"
  core_pin & core_pin_edges = CORE_RESET_CYCLES
==>
begin
  core_pin := false;
  undefine core_pin_edges;
  core_reset_sync.changed := true;
end;

-- The master is reset with the port and restarts with rp_req low.
rule "assert rst_rp_n"
  !quiet & !port_pin
==>
begin
  port_pin := true;
  port_pin_edges := 0;
  port_reset_sync.changed := true;
  port_reset_core_sync.changed := true;
  abandon_transfer();
end;

rule "release rst_rp_n"
  port_pin & port_pin_edges = PORT_RESET_CYCLES
==>
begin
  port_pin := false;
  undefine port_pin_edges;
  port_reset_sync.changed := true;
  port_reset_core_sync.changed := true;
end;

-- Every state has a twin from which no further reset comes, and the
-- liveness checks are meant for those twins.
rule "no further resets"
  !quiet
==>
begin
  quiet := true;
end;

ruleset settle : 0..7; take : boolean; grant : 0..(1 << DMA_WORDS) - 1; offer : boolean do
rule "clk edge"
  phase < RATIO_MAX
  & ((settle & 1) = 0 | core_reset_sync.changed)
  & ((settle & 2) = 0 | port_reset_core_sync.changed)
  & ((settle & 4) = 0 | request_sync.changed)
  & (!take | (traffic = TRAFFIC_SLOT & token = 0 & rq_ready & powered))
  & (!offer | (traffic = TRAFFIC_DMA & !dma_valid & powered))
  & (grant = 0 | (traffic = TRAFFIC_DMA & dma_count > 0 & !core_reset))
==>
var
  reset_request : boolean;
  port_reset_seen : boolean;
  request_seen : boolean;
  old_ack : boolean;
  destination : Position;
  count : 0..DMA_ENTRIES;
  free : boolean;
begin
  reset_request := core_reset_sync.second;
  port_reset_seen := port_reset_core_sync.second;
  request_seen := request_sync.second;
  rdata_changed := false;

  -- register port, core side
  old_ack := ack;
  if cold_reset then
    ack := false;
    register_value := false;
    powered := true;
    -- A transfer abandoned before the cold reset must not act after it.
    if hold_state = HOLD_ORPHAN | hold_state = HOLD_SPENT then
      hold_state := HOLD_SPENT;
      undefine hold_write;
      undefine hold_data;
    end;
  elsif !request_seen then
    ack := false;
  -- The acknowledge also waits while the core domain sees rst_rp_n. The port's
  -- request flop is cleared only when the clk_rp synchronizer acts, tens of
  -- clk cycles after the pin, and a stale request would otherwise be served
  -- after a cold reset.
  elsif !ack & !core_reset & !port_reset_seen then
    ack := true;
    register_access();
  end;
  if ack != old_ack then
    ack_sync.changed := true;
  end;

  -- tracked bundle
  if token = 0 then
    if take then
      assert !core_reset "bundle taken while the pipeline is in reset";
      token := 1;
      token_ready_cycles := 0;
      token_stale := false;
    end;
  else
    if core_reset then
      token_stale := true;
    end;
    if token >= LATENCY & rq_ready then
      assert !token_stale "load data of a bundle taken before a core reset";
      assert token_ready_cycles + 1 = LATENCY "load data outside the tenth ready cycle";
      token := 0;
      undefine token_ready_cycles;
      undefine token_stale;
    else
      if rq_ready then
        token_ready_cycles := token_ready_cycles + 1;
      end;
      if token <= 4 & !rq_ready then
        destination := token;
      elsif token >= LATENCY then
        destination := LATENCY + 1;
      else
        destination := token + 1;
      end;
      if (top_register(destination) & core_reset) | (!top_register(destination) & part_reset) then
        token := 0;
        undefine token_ready_cycles;
        undefine token_stale;
      else
        token := destination;
      end;
    end;
  end;

  -- DMA head words: bank write from PI, PI from GR, commit stages. Here a
  -- partition in reset still writes its banks.
  count := dma_count;
  free := count > 0;
  for w : WordIndex do
    if partition_word[w] then
      head_landed[w] := true;
    end;
    partition_word[w] := !part_reset & head_word[w] = WORD_GRANTED;
    if head_word[w] != WORD_WRITTEN then
      free := false;
    end;
    switch head_word[w]
    case WORD_COMMIT:
      head_word[w] := WORD_WRITTEN;
    case WORD_GRANTED:
      if core_reset then
        head_word[w] := WORD_PENDING;
      else
        head_word[w] := WORD_COMMIT;
      end;
    case WORD_PENDING:
      if count > 0 & !core_reset & ((grant >> w) & 1) = 1 then
        head_word[w] := WORD_GRANTED;
      end;
    end;
  end;
  if free then
    for w : WordIndex do
      assert head_landed[w] "DMA entry freed before its words are in the banks";
      assert !partition_word[w] "DMA word in flight after its entry was freed";
    end;
    count := count - 1;
    clear_head();
  end;
  if dma_valid & dma_ready then
    assert !core_reset "DMA beat accepted while the queue is in reset";
    assert count < DMA_ENTRIES "DMA beat accepted into a full queue";
    count := count + 1;
    dma_valid := false;
  end;
  if cold_reset then
    count := 0;
    clear_head();
    dma_valid := false;
  end;
  if offer then
    dma_valid := true;
  end;
  dma_count := count;
  dma_ready := !reset_request & count < DMA_ENTRIES;
  dma_idle := count = 0;

  -- reset registers
  cold_reset := reset_request & port_reset_seen;
  part_reset := core_reset;
  core_reset := reset_request;
  rq_ready := !reset_request;

  sample(core_reset_sync, core_pin, (settle & 1) = 1);
  sample(port_reset_core_sync, port_pin, (settle & 2) = 2);
  sample(request_sync, request_hold(port_state), (settle & 4) = 4);
  if core_pin & core_pin_edges < CORE_RESET_CYCLES then
    core_pin_edges := core_pin_edges + 1;
  end;
  hold_changed := false;
  phase := phase + 1;
end;
end;

ruleset settle : 0..3; start : boolean; write : boolean; data : boolean do
rule "clk_rp edge"
  phase >= RATIO_MIN
  & ((settle & 1) = 0 | port_reset_sync.changed)
  & ((settle & 2) = 0 | ack_sync.changed)
  & (start | (!write & !data))
  & (!start | (traffic = TRAFFIC_REGISTER & master = MASTER_IDLE & powered & port_powered & !port_pin & !port_ack(port_state)))
==>
var
  port_reset : boolean;
  ack_seen : boolean;
  rp_ack : boolean;
  rp_req : boolean;
  request_write : boolean;
  request_data : boolean;
  old_hold : boolean;
begin
  port_reset := port_reset_sync.second;
  ack_seen := ack_sync.second;
  rp_ack := port_ack(port_state);
  rp_req := master = MASTER_REQUEST;
  if rp_req then
    request_write := master_write;
    request_data := master_data;
  end;
  old_hold := request_hold(port_state);

  -- master
  switch master
  case MASTER_REQUEST:
    if rp_ack then
      assert hold_state = HOLD_DONE "rp_ack for a transfer that was not performed";
      assert rp_rdata = expected_rdata "rp_rdata is not the data of this transfer";
      hold_state := HOLD_SPENT;
      undefine expected_rdata;
      master := MASTER_RELEASE;
      undefine master_write;
      undefine master_data;
    end;
  case MASTER_RELEASE:
    if !rp_ack then
      master := MASTER_IDLE;
    end;
  case MASTER_IDLE:
    if start then
      master := MASTER_REQUEST;
      master_write := write;
      master_data := data;
    end;
  end;

  -- port side
  if port_reset then
    port_state := PORT_IDLE;
    port_powered := true;
  else
    switch port_state
    case PORT_IDLE:
      if rp_req & !ack_seen then
        hold_write := request_write;
        hold_data := request_data;
        hold_changed := true;
        hold_state := HOLD_PENDING;
        port_state := PORT_REQUEST;
      end;
    case PORT_REQUEST:
      if ack_seen then
        assert !rdata_changed | !powered | !port_powered "read data sampled in the cycle it changes";
        rp_rdata := core_rdata;
        port_state := PORT_ACK;
      end;
    case PORT_ACK:
      if !rp_req then
        port_state := PORT_DROP;
      elsif !ack_seen then
        error "acknowledge fell while rp_req is high";
      end;
    case PORT_DROP:
      if rp_req then
        error "rp_req rose while rp_ack is high";
      elsif !ack_seen then
        port_state := PORT_IDLE;
      end;
    end;
  end;
  if request_hold(port_state) != old_hold then
    request_sync.changed := true;
  end;

  sample(port_reset_sync, port_pin, (settle & 1) = 1);
  sample(ack_sync, ack, (settle & 2) = 2);
  if port_pin & port_pin_edges < PORT_RESET_CYCLES then
    port_pin_edges := port_pin_edges + 1;
  end;
  phase := 0;
end;
end;

invariant "rq_ready high in a core reset"
  powered -> !(rq_ready & core_reset);

invariant "dma_ready high in a core reset"
  powered -> !(dma_ready & core_reset);

invariant "dma_idle high with an accepted beat unwritten"
  dma_idle -> dma_count = 0;

-- cases the checks must reach
cover "register transfer acknowledged"
  master = MASTER_RELEASE;
cover "unacknowledged transfer in a core reset"
  master = MASTER_REQUEST & core_reset & hold_state = HOLD_PENDING;
cover "acknowledged transfer in a core reset"
  master = MASTER_REQUEST & core_reset & hold_state = HOLD_DONE;
cover "abandoned write in the hold registers"
  hold_state = HOLD_ORPHAN & hold_write;
cover "load data leaving"
  token >= LATENCY & rq_ready;
cover "load in the partitions at a core reset"
  token >= 6 & token <= 8 & core_reset;
cover "DMA word in PI at a core reset"
  partition_word[0] & core_reset;
cover "DMA queue full"
  dma_count = DMA_ENTRIES;

-- Each run loads one port, so one condition covers all four: the cold
-- reset is seen, and every transfer started can complete.
liveness "every port returns to idle"
  powered & port_powered & master = MASTER_IDLE & token = 0 & dma_idle;
