const
  -- clk edges between two clk_reg edges, 5 to 7 in the block
  CLK_MIN: 5;
  CLK_MAX: 7;
  -- clk_reg cycles for which WAKE and SETTLE hold off DRAIN, 2 in the block
  WAKE_CYCLES: 2;
  HOLD_REQUEST: false;
  -- fewest clk_reg edges that rst_reg_n spans
  PORT_RESET_EDGES: 0;
  -- flip-flops of u_reg_reset cleared at once, 1 in the block
  CLEARED: 1;
  -- With WORD_FOLLOWS_PORT the request word follows the port while rac_req
  -- is low and the registered request takes no reset.
  WORD_FOLLOWS_PORT: false;
  -- With EARLY_REQUEST the initiator may raise reg_req between the release
  -- of rst_reg_n and the next clk_reg edge, which the interface
  -- specification rules out.
  EARLY_REQUEST: false;
  -- clk_reg edge after the assertion of rst_reg_n from which reg_ack is low
  ACK_LOW_FROM_EDGE: 1;
  CORE_RESET_EDGES: 1;
  -- clk cycles that an access may take after the one that starts it
  ACCESS_WAIT: 27;
  -- clk_reg edges by which reg_ack rises and falls, with both resets released
  REQUEST_LIMIT: 14;
  RELEASE_LIMIT: 2;
  -- Ages run to 5 because a request cut by rst_reg_n pulses that span no
  -- clk_reg edge may still be made after an initiator with EARLY_REQUEST has
  -- raised four more, each cut by the next pulse. The initiator of the
  -- interface specification raises three at most.
  GONE: 5;

type
  -- 0 the current request, then the ones before it, GONE older or none
  age_t: 0..GONE;
  made_t: 0..2;
  initiator_t: enum { INI_IDLE, INI_REQ, INI_ACKED, INI_RELEASE };
  port_t: enum { PORT_IDLE, PORT_BUSY, PORT_DONE, PORT_DRAIN, PORT_WAKE, PORT_SETTLE };
  core_t: enum { CORE_IDLE, CORE_BUSY, CORE_ACKED };

var
  -- core reset as the allocator sees it
  core_reset: boolean;
  core_reset_edges: 0..CORE_RESET_EDGES;

  -- rst_reg_n asserted, and the flip-flops that carry it to the handshake
  port_reset: boolean;
  port_reset_edges: 0..PORT_RESET_EDGES;
  -- cleared flip-flops of u_reg_reset that read high again
  stages_set: 0..CLEARED;
  rst_reg_sync_n: boolean;
  rst_reg_station_n: boolean;

  -- initiator, and accesses made for its recent requests
  ini: initiator_t;
  made: array [0..GONE - 1] of made_t;
  kept: array [0..GONE - 1] of boolean;

  -- clk_reg side
  port: port_t;
  request: boolean;
  word: age_t;
  reg_rdata: age_t;
  ack_meta: boolean;
  ack_seen: boolean;

  -- core side
  core: core_t;
  core_wait: 0..ACCESS_WAIT;
  op: age_t;
  rac_rdata: age_t;
  req_meta: boolean;
  req_sync: boolean;
  req_core: boolean;

  -- changes that the next edge of the receiving clock may sample old
  req_changed: boolean;
  word_changed: boolean;
  ack_changed: boolean;
  rdata_changed: boolean;
  req_cut: boolean;

  clk_count: 0..CLK_MAX;
  rounds: 0..REQUEST_LIMIT;

function rac_req(): boolean;
begin
  return port = PORT_BUSY;
end;

function reg_ack(): boolean;
begin
  return port = PORT_DONE & rst_reg_station_n
         & (rst_reg_sync_n | ACK_LOW_FROM_EDGE = 2);
end;

function rac_ack(): boolean;
begin
  return core = CORE_ACKED;
end;

function reg_req(): boolean;
begin
  return ini = INI_REQ | ini = INI_ACKED;
end;

-- rst_reg_n asserted or still on its way to the handshake
function port_resetting(): boolean;
begin
  return port_reset | stages_set < CLEARED | !rst_reg_sync_n
         | !rst_reg_station_n;
end;

-- reg_we, reg_addr and reg_wdata, free once reg_ack is seen
function fields(): age_t;
begin
  if ini = INI_REQ then
    return 0;
  else
    return GONE;
  end;
end;

procedure older(var a: age_t);
begin
  if a < GONE then
    a := a + 1;
  end;
end;

procedure start_request();
begin
  older(word);
  older(reg_rdata);
  older(rac_rdata);
  if !isundefined(op) then
    older(op);
  end;
  for i := GONE - 1 to 1 by -1 do
    made[i] := made[i - 1];
    kept[i] := kept[i - 1];
  end;
  made[0] := 0;
  kept[0] := false;
  ini := INI_REQ;
end;

-- an access takes effect at the clk edge that raises rac_ack
procedure make_access(a: age_t);
begin
  assert a != GONE "access made for a request that is gone";
  if kept[a] then
    assert made[a] < 2 "access made three times for one request";
  else
    assert made[a] = 0 "access made twice for one request";
  end;
  made[a] := made[a] + 1;
end;

procedure set_rdata(a: age_t);
begin
  if rac_rdata != a then
    rdata_changed := true;
  end;
  rac_rdata := a;
end;

procedure core_idle();
begin
  core := CORE_IDLE;
  undefine core_wait;
  undefine op;
end;

-- power-up: both resets asserted long enough to have reached the handshake
ruleset first: core_t; a0: boolean; a1: boolean; q0: boolean do
startstate "power up"
begin
  core_reset := true;
  core_reset_edges := 0;
  port_reset := true;
  port_reset_edges := PORT_RESET_EDGES;
  stages_set := 0;
  rst_reg_sync_n := false;
  rst_reg_station_n := false;

  ini := INI_IDLE;
  for i: 0..GONE - 1 do
    made[i] := 0;
    kept[i] := false;
  end;

  port := PORT_WAKE;
  if WORD_FOLLOWS_PORT then
    request := q0;
  else
    request := false;
  end;
  word := GONE;
  reg_rdata := GONE;
  ack_meta := a0;
  ack_seen := a1;

  core := first;
  undefine core_wait;
  if first = CORE_BUSY then
    core_wait := 0;
    op := GONE;
  else
    undefine op;
  end;
  rac_rdata := GONE;
  -- By the power-up rule rac_req is low before rst_n is released, and the
  -- allocator leaves reset five clk edges later, so u_req_sync and req_core
  -- read low.
  req_meta := false;
  req_sync := false;
  req_core := false;

  req_changed := false;
  word_changed := false;
  ack_changed := false;
  rdata_changed := false;
  req_cut := true;

  clk_count := 0;
  rounds := 0;
end;
end;

-- resets
rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  core_reset_edges := 0;
  rounds := 0;
end;

rule "core reset released"
  core_reset & core_reset_edges = CORE_RESET_EDGES
==>
begin
  core_reset := false;
  undefine core_reset_edges;
  rounds := 0;
end;

-- The initiator is reset at the assertion and drops its request. With
-- HOLD_REQUEST it may instead hold reg_req and its fields until it sees
-- reg_ack again, even if it saw reg_ack before the reset. A second pulse
-- before the next clk_reg edge acts on the flip-flops as one longer pulse,
-- so a pulse starts only after an edge has followed the last release.
ruleset drop: boolean do
rule "port reset asserted"
  !port_reset & stages_set > 0 & (drop | HOLD_REQUEST)
==>
begin
  port_reset := true;
  port_reset_edges := 0;
  stages_set := 0;
  if reg_req() then
    if drop then
      ini := INI_RELEASE;
    else
      ini := INI_REQ;
      kept[0] := true;
    end;
  end;
  rounds := 0;
end;
end;

rule "port reset released"
  port_reset & port_reset_edges = PORT_RESET_EDGES
==>
begin
  port_reset := false;
  undefine port_reset_edges;
  rounds := 0;
end;

-- An initiator on clk_reg leaves its reset at the first clk_reg edge after
-- the release and raises its next request there at the earliest. With
-- EARLY_REQUEST it may raise one before that edge, once reg_ack is low.
rule "request raised after the release"
  EARLY_REQUEST & !port_reset & stages_set = 0
  & (ini = INI_IDLE | ini = INI_RELEASE) & !reg_ack()
==>
begin
  start_request();
end;

-- The crossings are bounded to one clk period, so a synchronizer may sample
-- a signal that changed at the last edge of the other clock old or new.

-- core clock
ruleset meta: boolean; finish: boolean do
rule "clk edge"
  clk_count < CLK_MAX
  & (req_changed | meta = rac_req())
==>
var
  seen: boolean;
  was_ack: boolean;
begin
  seen := req_core;
  was_ack := rac_ack();

  -- a change from the last clk edge has crossed by now
  ack_changed := false;
  rdata_changed := false;

  if core_reset then
    if core_reset_edges < CORE_RESET_EDGES then
      core_reset_edges := core_reset_edges + 1;
    end;
    -- an access that ends on a reset edge loads its read data but raises no acknowledge
    if core = CORE_BUSY then
      if seen & finish then
        set_rdata(op);
      end;
      core_idle();
    end;
    if core = CORE_ACKED & !seen then
      core_idle();
    end;
  else
    switch core
    case CORE_IDLE:
      if seen then
        assert !word_changed "request word sampled while it changes";
        core := CORE_BUSY;
        core_wait := 0;
        op := word;
      end;

    case CORE_BUSY:
      if !seen then
        assert req_cut "request withdrawn before the acknowledge";
        core_idle();
      elsif finish | core_wait = ACCESS_WAIT then
        make_access(op);
        set_rdata(op);
        core := CORE_ACKED;
        undefine core_wait;
        undefine op;
      else
        core_wait := core_wait + 1;
      end;

    case CORE_ACKED:
      if !seen then
        core_idle();
      end;
    end;
  end;

  -- request synchronizer and req_core, not reset
  req_core := req_sync;
  req_sync := req_meta;
  if req_changed then
    req_meta := meta;
  else
    req_meta := rac_req();
  end;
  req_changed := false;
  word_changed := false;

  if was_ack != rac_ack() then
    ack_changed := true;
  end;
  clk_count := clk_count + 1;
end;
end;

-- register-port clock, with the initiator
ruleset meta: boolean; act: boolean do
rule "clk_reg edge"
  clk_count >= CLK_MIN
  & (ack_changed | meta = rac_ack())
==>
var
  acked: boolean;
  ack_out: boolean;
  was_req: boolean;
  was_request: boolean;
  was_ini: initiator_t;
  in_reset: boolean;
begin
  acked := ack_seen;
  ack_out := reg_ack();
  was_req := rac_req();
  was_request := request;
  was_ini := ini;
  in_reset := !rst_reg_station_n;

  -- request word
  if !was_req & (WORD_FOLLOWS_PORT | !was_request) & word != fields() then
    word := fields();
    word_changed := true;
  end;

  -- handshake
  if in_reset then
    if port = PORT_BUSY & acked then
      reg_rdata := rac_rdata;
    end;
    if WAKE_CYCLES = 0 then
      port := PORT_DRAIN;
    else
      port := PORT_WAKE;
    end;
  else
    switch port
    case PORT_IDLE:
      assert !acked "acknowledge seen while idle";
      if request then
        assert core = CORE_IDLE "request raised while the core still serves the last one";
        port := PORT_BUSY;
      end;

    case PORT_BUSY:
      assert request | port_resetting() "request withdrawn by the initiator";
      if acked then
        assert !rdata_changed "read data sampled while it changes";
        reg_rdata := rac_rdata;
        port := PORT_DONE;
      end;

    case PORT_DONE:
      if !request then
        port := PORT_DRAIN;
      end;

    case PORT_DRAIN:
      if !acked then
        port := PORT_IDLE;
      end;

    case PORT_WAKE:
      if WAKE_CYCLES = 2 then
        port := PORT_SETTLE;
      else
        port := PORT_DRAIN;
      end;

    case PORT_SETTLE:
      port := PORT_DRAIN;
    end;
  end;
  if in_reset & !WORD_FOLLOWS_PORT then
    request := false;
  else
    request := reg_req();
  end;

  -- register-port reset synchronizer and station
  rst_reg_station_n := rst_reg_sync_n;
  rst_reg_sync_n := stages_set = CLEARED;
  if !port_reset then
    if stages_set < CLEARED then
      stages_set := stages_set + 1;
    end;
  elsif port_reset_edges < PORT_RESET_EDGES then
    port_reset_edges := port_reset_edges + 1;
  end;

  if was_req != rac_req() then
    req_changed := true;
    req_cut := in_reset;
  end;

  -- acknowledge synchronizer, not reset
  ack_seen := ack_meta;
  if ack_changed then
    ack_meta := meta;
  else
    ack_meta := rac_ack();
  end;
  ack_changed := false;
  rdata_changed := false;

  -- initiator, on reg_ack and reg_rdata before this edge
  if !port_reset then
    switch ini
    case INI_IDLE:
      assert !ack_out "acknowledge without a request";
      if act then
        start_request();
      end;

    case INI_REQ:
      if ack_out then
        assert made[0] > 0 "acknowledge before the access";
        assert reg_rdata = 0 "read returns the data of another request";
        if act then
          ini := INI_RELEASE;
        else
          ini := INI_ACKED;
        end;
      end;

    case INI_ACKED:
      if ack_out then
        assert reg_rdata = 0 "read data changed while the acknowledge is high";
      end;
      if act then
        ini := INI_RELEASE;
      end;

    case INI_RELEASE:
      if !ack_out then
        ini := INI_IDLE;
        if act then
          start_request();
        end;
      end;
    end;
  end;

  -- progress while both resets are released
  clk_count := 0;
  if core_reset | in_reset | port_resetting() | ini != was_ini
     | ini = INI_IDLE | ini = INI_ACKED then
    rounds := 0;
  elsif ini = INI_REQ then
    assert rounds < REQUEST_LIMIT "request not acknowledged in time";
    rounds := rounds + 1;
  else
    assert rounds < RELEASE_LIMIT "acknowledge not released in time";
    rounds := rounds + 1;
  end;
end;
end;

liveness "every request completes"
  ini = INI_IDLE;
