const
  -- 4 in the block, and the interlock and forwarding distances follow it
  ALU_LATENCY: 1;
  DISTANCE: ALU_LATENCY + 2;
  -- 8 in the block
  FORCE_WAIT: 2;

  REGS: 4;
  COMPS: 2;
  CONSTS: 2;
  PAIRS: 7;

  LOADS: true;
  -- banks that a REG read may name, from the even one
  REG_READS: 2;
  -- constants that a CONST read may name, from 0
  CONST_READS: 1;

  -- cycles that a pair waits, a load stays in the buffer, an access waits
  PAIR_LIMIT: 4;
  LOAD_LIMIT: 5;
  ACCESS_LIMIT: 6;

type
  reg_t: 0..REGS - 1;
  comp_t: 0..COMPS - 1;
  const_t: 0..CONSTS - 1;
  pair_t: 0..PAIRS - 1;
  step_t: 0..3;
  -- a source: 0 none, 1 to REGS register r + 1, then constant c + REGS + 1
  src_t: 0..REGS + CONSTS;
  -- the one value 1 of a register file: component r * COMPS + c, or none
  cell_t: 0..REGS * COMPS;
  port_t: enum { PORT_EVEN, PORT_ODD, PORT_CONST, PORT_NONE };
  access_t: enum { ACC_NONE, ACC_REG, ACC_CONST };
  phase_t: enum { ISSUE, MARK, EDGE };

  -- source 0 is the vec3 operation's and source 1 the scalar operation's,
  -- with the components that its slots name
  pair_rec: record
    vec_en: boolean;
    sca_en: boolean;
    src: array [0..1] of src_t;
    swizzle: array [0..1] of array [0..1] of comp_t;
    step: array [0..1] of step_t;
    reads: step_t;
    cycles: step_t;
    vdst: 0..REGS;
    vmask: array [comp_t] of boolean;
    sdst: 0..REGS;
    scomp: comp_t;
  end;

var
  -- issue and skid registers, PAIRS when empty
  ir_pair: 0..PAIRS;
  ir_step: step_t;
  ir_tag: boolean;
  ir_consts: 0..CONSTS;
  ir_wait: 0..PAIR_LIMIT;
  skid_pair: 0..PAIRS;
  skid_tag: boolean;
  skid_consts: 0..CONSTS;
  accept_tag: boolean;
  seq_stall: boolean;
  -- The pair input register is kept as the stall that it captured, and the
  -- pair is chosen as it leaves, since nothing reads it before.
  pair_open: boolean;

  -- issue history, entry d for issue cycle t-1-d: the writes, and which of
  -- them carries the mark (vec3 component 1 + c, or scalar 3)
  h_vreg: array [0..DISTANCE] of 0..REGS;
  h_vmask: array [0..DISTANCE] of array [comp_t] of boolean;
  h_sreg: array [0..DISTANCE] of 0..REGS;
  h_scomp: array [0..DISTANCE] of comp_t;
  h_mark: array [0..DISTANCE] of 0..3;
  bank: cell_t;

  -- constant file, load input registers of the top and the allocator, and
  -- load buffer (oldest first)
  -- The top's register is kept as the ready that it captured, in the same way.
  consts: 0..CONSTS;
  top_open: boolean;
  in_addr: 0..CONSTS;
  in_data: boolean;
  in_tag: boolean;
  lb_addr: array [0..1] of 0..CONSTS;
  lb_data: array [0..1] of boolean;
  lb_tag: array [0..1] of boolean;
  lb_older_ir: array [0..1] of boolean;
  lb_older_skid: array [0..1] of boolean;
  lb_age: array [0..1] of 0..LOAD_LIMIT;
  cload_ready: boolean;
  load_tag: boolean;

  -- register-port access on the core side
  access: access_t;
  access_bank: 0..1;
  access_const: const_t;
  access_ahead: 0..2;
  access_expect: boolean;
  access_age: 0..ACCESS_LIMIT;

  -- architectural state: registers in delivery order, constants in entry order
  shadow: cell_t;
  shadow_consts: 0..CONSTS;
  -- Every register, constant and result is 0 but one, given by the mark to
  -- one written component or one load. The cells above point to it.
  marked: boolean;

  -- the three steps of one clock cycle, and what the issue step decided
  phase: phase_t;
  issued: boolean;
  left: boolean;

-- alphabet
procedure set_pair(var p: pair_rec;
                   vsrc: src_t; v0: comp_t; v1: comp_t; vdst: 0..REGS; m0: boolean; m1: boolean;
                   ssrc: src_t; s0: comp_t; sdst: 0..REGS; sc: comp_t);
begin
  p.vec_en := vsrc != 0 | vdst != REGS;
  p.sca_en := ssrc != 0 | sdst != REGS;
  p.src[0] := vsrc;
  p.swizzle[0][0] := v0;
  p.swizzle[0][1] := v1;
  p.vdst := vdst;
  p.vmask[0] := m0;
  p.vmask[1] := m1;
  p.src[1] := ssrc;
  p.swizzle[1][0] := s0;
  p.swizzle[1][1] := s0;
  p.sdst := sdst;
  p.scomp := sc;
end;

function port_of(s: src_t): port_t;
begin
  if s = 0 then
    return PORT_NONE;
  elsif s > REGS then
    return PORT_CONST;
  elsif (s - 1) % 2 = 0 then
    return PORT_EVEN;
  else
    return PORT_ODD;
  end;
end;

function memory(c: comp_t): comp_t;
begin
  return c;
end;

procedure decode(k: pair_t; var p: pair_rec);
var
  conflict: boolean;
begin
  -- registers 0 and 2 are even and 1 and 3 odd, constants are REGS + 1 and REGS + 2
  switch k
  case 0:
    -- r0.x = f(r0.xz)
    set_pair(p, 1, 0, 1, 0, true, false, 0, 0, REGS, 0);
  case 1:
    -- r0.xz = f(r2.zx), r2.z = g(r0.z): two even reads, and a write-port conflict
    set_pair(p, 3, 1, 0, 0, true, true, 1, 1, 2, 1);
  case 2:
    -- r1.xz = f(r1.xz), r1.z = g(r0.x): both banks, the scalar wins r1.z
    set_pair(p, 2, 0, 1, 1, true, true, 1, 0, 1, 1);
  case 3:
    -- r2.x = f(c0), r0.z = g(c1): two constant reads, one bank at two rows
    set_pair(p, REGS + 1, 0, 1, 2, true, false, REGS + 2, 1, 0, 1);
  case 4:
    -- r3.z = f(r2.xz), r2.x = g(r2.z): one shared read
    set_pair(p, 3, 0, 1, 3, false, true, 3, 1, 2, 0);
  case 5:
    -- r1.x = f(c0), r3.x = g(r3.x): a constant, the odd bank, a conflict in one read cycle
    set_pair(p, REGS + 1, 0, 1, 1, true, false, 4, 0, 3, 0);
  case 6:
    -- r0.x = g(c1), scalar operation only
    set_pair(p, 0, 0, 0, REGS, false, false, REGS + 2, 0, 0, 0);
  else
    -- neither operation enabled
    set_pair(p, 0, 0, 0, REGS, false, false, 0, 0, REGS, 0);
  end;

  -- The n-th distinct read of each port is made in the n-th issue cycle, and
  -- two sources that name one register or constant share a read.
  p.step[0] := 0;
  p.step[1] := 0;
  p.reads := 1;
  if p.src[0] != 0 & p.src[1] != 0 & p.src[0] != p.src[1] & port_of(p.src[0]) = port_of(p.src[1]) then
    p.step[1] := 1;
    p.reads := 2;
  end;

  -- both results in one memory of one bank at two rows
  conflict := p.vdst != REGS & p.sdst != REGS
              & p.vdst % 2 = p.sdst % 2 & p.vdst / 2 != p.sdst / 2
              & exists c: comp_t do p.vmask[c] & memory(c) = memory(p.scomp) end;
  p.cycles := p.reads;
  if conflict then
    p.cycles := p.reads + 1;
  end;
end;

-- reads of constant a from issue cycle n on
function const_left(var p: pair_rec; a: const_t; n: step_t): boolean;
begin
  return (p.src[0] = REGS + 1 + a & p.step[0] >= n) | (p.src[1] = REGS + 1 + a & p.step[1] >= n);
end;

procedure store(var cell: cell_t; r: reg_t; c: comp_t; value: boolean);
begin
  if value then
    cell := r * COMPS + c;
  elsif cell = r * COMPS + c then
    cell := REGS * COMPS;
  end;
end;

function load_count(): 0..2;
begin
  if lb_addr[1] != CONSTS then
    return 2;
  elsif lb_addr[0] != CONSTS then
    return 1;
  else
    return 0;
  end;
end;

procedure no_load(e: 0..1);
begin
  lb_addr[e] := CONSTS;
  undefine lb_data[e];
  undefine lb_tag[e];
  undefine lb_older_ir[e];
  undefine lb_older_skid[e];
  undefine lb_age[e];
end;

procedure no_write(d: 0..DISTANCE);
begin
  h_vreg[d] := REGS;
  undefine h_vmask[d];
  h_sreg[d] := REGS;
  undefine h_scomp[d];
  undefine h_mark[d];
end;

startstate "reset"
begin
  ir_pair := PAIRS;
  undefine ir_step;
  undefine ir_tag;
  undefine ir_consts;
  ir_wait := 0;
  skid_pair := PAIRS;
  undefine skid_tag;
  undefine skid_consts;
  accept_tag := false;
  seq_stall := false;
  pair_open := false;

  for d: 0..DISTANCE do
    no_write(d);
  end;
  bank := REGS * COMPS;

  consts := CONSTS;
  top_open := false;
  in_addr := CONSTS;
  undefine in_data;
  undefine in_tag;
  for e: 0..1 do
    no_load(e);
  end;
  cload_ready := LOADS;
  load_tag := false;

  access := ACC_NONE;
  undefine access_bank;
  undefine access_const;
  undefine access_ahead;
  undefine access_expect;
  undefine access_age;

  shadow := REGS * COMPS;
  shadow_consts := CONSTS;
  marked := false;

  phase := ISSUE;
  undefine issued;
  undefine left;
end;

-- Issue step of a clock cycle: forced cycle or issue decision, reads,
-- deliveries, the requests on the free ports, and the bank write.
rule "issue"
  phase = ISSUE
==>
var
  p: pair_rec;
  q: pair_rec;
  held: array [0..1] of boolean;
  head_ok: boolean;
  const_ok: boolean;
  force: boolean;
  hazard: boolean;
  waits: boolean;
  issue: boolean;
  leave: boolean;
  used: array [port_t] of boolean;
  vec: boolean;
  sca: boolean;
  r: reg_t;
  a: const_t;
  value: boolean;
begin
  if ir_pair != PAIRS then
    decode(ir_pair, p);
  end;
  if skid_pair != PAIRS then
    decode(skid_pair, q);
  end;
  for port: port_t do
    used[port] := false;
  end;
  issue := false;
  leave := false;
  vec := false;
  sca := false;

  -- A load waits for an older pair that has still to read its constant, and
  -- the constant port takes the oldest request that does not wait.
  for e: 0..1 do
    held[e] := false;
    if lb_addr[e] != CONSTS then
      if ir_pair != PAIRS & !lb_older_ir[e] then
        held[e] := const_left(p, lb_addr[e], ir_step);
      end;
      if skid_pair != PAIRS & !lb_older_skid[e] then
        held[e] := held[e] | const_left(q, lb_addr[e], 0);
      end;
    end;
  end;
  const_ok := access = ACC_CONST & access_ahead = 0;
  head_ok := lb_addr[0] != CONSTS & !held[0] & !const_ok;

  -- forced cycle
  force := !(ir_pair != PAIRS & ir_step > 0)
           & ((head_ok & lb_age[0] >= FORCE_WAIT)
              | (const_ok & access_age >= FORCE_WAIT)
              | (access = ACC_REG & access_age >= FORCE_WAIT));

  -- before its first issue cycle a pair waits for the interlock and for
  -- every older load of one of its constants
  if ir_pair != PAIRS then
    if ir_step = 0 then
      hazard := false;
      for d: 0..DISTANCE - 2 do
        for i: 0..1 do
          if p.src[i] != 0 & p.src[i] <= REGS then
            r := p.src[i] - 1;
            for c: comp_t do
              if p.swizzle[i][0] = c | p.swizzle[i][1] = c then
                if h_vreg[d] = r then
                  hazard := hazard | h_vmask[d][c];
                end;
                if h_sreg[d] = r then
                  hazard := hazard | h_scomp[d] = c;
                end;
              end;
            end;
          end;
        end;
      end;
      waits := false;
      for e: 0..1 do
        if lb_addr[e] != CONSTS then
          waits := waits | (lb_older_ir[e] & const_left(p, lb_addr[e], 0));
        end;
      end;
      issue := !force & !hazard & !waits;
    else
      assert !force "forced cycle inside a pair";
      issue := true;
    end;
  end;

  if issue then
    -- reads, against the architectural state
    for i: 0..1 do
      if p.src[i] != 0 & p.step[i] = ir_step then
        used[port_of(p.src[i])] := true;
        if p.src[i] <= REGS then
          r := p.src[i] - 1;
          for s: 0..1 do
            -- forwarding register 1, forwarding register 2, then the bank
            if h_vreg[DISTANCE - 1] = r & h_vmask[DISTANCE - 1][p.swizzle[i][s]]
               | h_sreg[DISTANCE - 1] = r & h_scomp[DISTANCE - 1] = p.swizzle[i][s] then
              if h_sreg[DISTANCE - 1] = r & h_scomp[DISTANCE - 1] = p.swizzle[i][s] then
                value := h_mark[DISTANCE - 1] = 3;
              else
                value := h_mark[DISTANCE - 1] = 1 + p.swizzle[i][s];
              end;
            elsif h_vreg[DISTANCE] = r & h_vmask[DISTANCE][p.swizzle[i][s]]
                  | h_sreg[DISTANCE] = r & h_scomp[DISTANCE] = p.swizzle[i][s] then
              if h_sreg[DISTANCE] = r & h_scomp[DISTANCE] = p.swizzle[i][s] then
                value := h_mark[DISTANCE] = 3;
              else
                value := h_mark[DISTANCE] = 1 + p.swizzle[i][s];
              end;
            else
              value := bank = r * COMPS + p.swizzle[i][s];
            end;
            assert value = (shadow = r * COMPS + p.swizzle[i][s]) "operand is not the newest write";
          end;
        else
          a := p.src[i] - REGS - 1;
          for e: 0..1 do
            assert !(lb_addr[e] = a & lb_older_ir[e]) "constant read with an older load in the buffer";
          end;
          assert (consts = a) = (ir_consts = a) "constant differs from the loads accepted before the pair";
        end;
      end;
    end;

    -- a free constant port inside a pair never comes before one of its constant reads
    if !used[PORT_CONST] & ir_step > 0 then
      for aa: const_t do
        assert !const_left(p, aa, ir_step) "constant port free inside a pair that still reads a constant";
      end;
    end;

    -- deliveries
    vec := p.vec_en & ir_step + 1 = p.reads;
    sca := p.sca_en & ir_step + 1 = p.cycles;
    if vec | sca then
      assert !ir_tag "pair delivered out of acceptance order";
    end;
    vec := vec & p.vdst != REGS;
    sca := sca & p.sdst != REGS;
    leave := ir_step + 1 = p.cycles;
  end;
  assert !(force & issue) "pair issued in a forced cycle";

  -- The RTL registers seq_stall and cload_ready of this cycle from its state,
  -- which it computes a clock ahead.
  seq_stall := ir_pair != PAIRS & !leave;

  -- write port: one row of each memory of each bank
  if vec & sca then
    if p.vdst % 2 = p.sdst % 2 & p.vdst / 2 != p.sdst / 2 then
      for c: comp_t do
        assert !(p.vmask[c] & memory(c) = memory(p.scomp)) "one memory written at two rows";
      end;
    end;
  end;

  -- free ports serve the requests: the constant port the oldest, a bank port a REG read
  if !used[PORT_CONST] then
    if head_ok then
      assert !lb_tag[0] "loads written out of order";
      if lb_data[0] then
        consts := lb_addr[0];
      elsif consts = lb_addr[0] then
        consts := CONSTS;
      end;
      no_load(0);
      if lb_addr[1] != CONSTS then
        lb_addr[0] := lb_addr[1];
        lb_data[0] := lb_data[1];
        lb_tag[0] := !lb_tag[1];
        lb_older_ir[0] := lb_older_ir[1];
        lb_older_skid[0] := lb_older_skid[1];
        lb_age[0] := lb_age[1];
        no_load(1);
      end;
      load_tag := !load_tag;
      if in_addr != CONSTS then
        in_tag := !in_tag;
      end;
      if access = ACC_CONST then
        access_ahead := access_ahead - 1;
      end;
    elsif const_ok then
      assert (consts = access_const) = access_expect "constant read differs from the loads before it";
      access := ACC_NONE;
    end;
  end;
  if access = ACC_REG then
    if (access_bank = 0 & !used[PORT_EVEN]) | (access_bank = 1 & !used[PORT_ODD]) then
      access := ACC_NONE;
    end;
  end;

  -- ready counts a load that may be in the top's input register
  cload_ready := LOADS & load_count() + (in_addr != CONSTS ? 1 : 0) + (top_open ? 1 : 0) <= 1;

  -- bank write of cycle t-DISTANCE-1, then the history moves on
  if h_vreg[DISTANCE] != REGS then
    for c: comp_t do
      if h_vmask[DISTANCE][c] then
        store(bank, h_vreg[DISTANCE], c, h_mark[DISTANCE] = 1 + c);
      end;
    end;
  end;
  if h_sreg[DISTANCE] != REGS then
    store(bank, h_sreg[DISTANCE], h_scomp[DISTANCE], h_mark[DISTANCE] = 3);
  end;
  for d: 0..DISTANCE - 1 do
    no_write(DISTANCE - d);
    if h_vreg[DISTANCE - 1 - d] != REGS then
      h_vreg[DISTANCE - d] := h_vreg[DISTANCE - 1 - d];
      h_vmask[DISTANCE - d] := h_vmask[DISTANCE - 1 - d];
    end;
    if h_sreg[DISTANCE - 1 - d] != REGS then
      h_sreg[DISTANCE - d] := h_sreg[DISTANCE - 1 - d];
      h_scomp[DISTANCE - d] := h_scomp[DISTANCE - 1 - d];
    end;
    if h_vreg[DISTANCE - 1 - d] != REGS | h_sreg[DISTANCE - 1 - d] != REGS then
      h_mark[DISTANCE - d] := h_mark[DISTANCE - 1 - d];
    end;
  end;

  -- this cycle's writes, all 0 until the mark step, into the architectural state
  -- in delivery order with the scalar result last
  no_write(0);
  if vec then
    h_vreg[0] := p.vdst;
    h_vmask[0] := p.vmask;
    for c: comp_t do
      if p.vmask[c] then
        store(shadow, p.vdst, c, false);
      end;
    end;
  end;
  if sca then
    h_sreg[0] := p.sdst;
    h_scomp[0] := p.scomp;
    store(shadow, p.sdst, p.scomp, false);
  end;
  if vec | sca then
    h_mark[0] := 0;
  end;

  issued := issue;
  left := leave;
  if (vec | sca) & !marked then
    phase := MARK;
  else
    phase := EDGE;
  end;
end;

-- one written component may take the mark: vec3 component 1 + c or scalar 3
ruleset mark: 1..3 do
rule "mark"
  phase = MARK
  & (mark = 3 & h_sreg[0] != REGS
     | mark < 3 & h_vreg[0] != REGS & h_vmask[0][mark - 1]
       & !(h_sreg[0] = h_vreg[0] & h_scomp[0] = mark - 1))
==>
begin
  h_mark[0] := mark;
  if mark = 3 then
    store(shadow, h_sreg[0], h_scomp[0], true);
  else
    store(shadow, h_vreg[0], mark - 1, true);
  end;
  marked := true;
  phase := EDGE;
end;
end;

rule "no mark"
  phase = MARK
==>
begin
  phase := EDGE;
end;

-- Edge at the end of the cycle. The pair input register may hold a pair,
-- and either the top's load input register a load (data 1 is the mark) or
-- the register port a REG read (by bank) or a CONST read.
ruleset offer: 0..PAIRS; side: 0..2 * CONSTS + REG_READS + CONST_READS do
rule "edge"
  phase = EDGE
  & (offer = PAIRS | pair_open)
  & (side = 0
     | (side <= CONSTS & LOADS & top_open)
     | (side > CONSTS & side <= 2 * CONSTS & LOADS & top_open & !marked)
     | (side > 2 * CONSTS & access = ACC_NONE))
==>
var
  n: 0..2;
  accepted: boolean;
begin
  -- the input registers capture this cycle's stall and ready
  pair_open := !seq_stall;
  top_open := cload_ready;

  -- buffer ages, then the allocator's load input register enters the buffer
  for e: 0..1 do
    if lb_addr[e] != CONSTS then
      assert lb_age[e] < LOAD_LIMIT "load not written in time";
      lb_age[e] := lb_age[e] + 1;
    end;
  end;
  if in_addr != CONSTS then
    assert load_count() < 2 "load buffer overflow";
    n := load_count();
    lb_addr[n] := in_addr;
    lb_data[n] := in_data;
    lb_tag[n] := in_tag;
    lb_older_ir[n] := ir_pair = PAIRS | left;
    lb_older_skid[n] := skid_pair = PAIRS;
    lb_age[n] := 0;
    if in_data then
      shadow_consts := in_addr;
    elsif shadow_consts = in_addr then
      shadow_consts := CONSTS;
    end;
  end;
  in_addr := CONSTS;
  undefine in_data;
  undefine in_tag;
  if side != 0 & side <= 2 * CONSTS then
    in_addr := (side - 1) % CONSTS;
    in_data := side > CONSTS;
    in_tag := load_tag;
    load_tag := !load_tag;
    if in_data then
      marked := true;
    end;
  end;

  -- the access in progress ages, and a new one enters behind the loads already in
  if access != ACC_NONE then
    assert access_age < ACCESS_LIMIT "register-port access not served in time";
    access_age := access_age + 1;
  else
    undefine access_bank;
    undefine access_const;
    undefine access_ahead;
    undefine access_expect;
    undefine access_age;
  end;
  if side > 2 * CONSTS then
    access_age := 0;
    if side <= 2 * CONSTS + REG_READS then
      access := ACC_REG;
      access_bank := side - 2 * CONSTS - 1;
    else
      access := ACC_CONST;
      access_const := side - 2 * CONSTS - REG_READS - 1;
      access_ahead := load_count();
      access_expect := shadow_consts = access_const;
    end;
  end;

  -- a pair that waits in the issue register
  if ir_pair != PAIRS & !issued then
    assert ir_wait < PAIR_LIMIT "pair waits too long";
    ir_wait := ir_wait + 1;
  else
    ir_wait := 0;
  end;

  -- issue and skid registers
  accepted := offer != PAIRS;
  if accepted then
    assert skid_pair = PAIRS "pair accepted with the skid register full";
  end;
  if left then
    ir_pair := PAIRS;
    accept_tag := !accept_tag;
    if skid_pair != PAIRS then
      skid_tag := !skid_tag;
    end;
  elsif issued then
    ir_step := ir_step + 1;
  end;
  if ir_pair = PAIRS & skid_pair != PAIRS then
    ir_pair := skid_pair;
    ir_step := 0;
    ir_tag := skid_tag;
    ir_consts := skid_consts;
    skid_pair := PAIRS;
    for e: 0..1 do
      if lb_addr[e] != CONSTS then
        lb_older_ir[e] := lb_older_skid[e];
      end;
    end;
  end;
  if accepted then
    if ir_pair = PAIRS then
      ir_pair := offer;
      ir_step := 0;
      ir_tag := accept_tag;
      ir_consts := shadow_consts;
      for e: 0..1 do
        if lb_addr[e] != CONSTS then
          lb_older_ir[e] := true;
        end;
      end;
    else
      skid_pair := offer;
      skid_tag := accept_tag;
      skid_consts := shadow_consts;
      for e: 0..1 do
        if lb_addr[e] != CONSTS then
          lb_older_skid[e] := true;
        end;
      end;
    end;
    accept_tag := !accept_tag;
  end;

  -- empty registers, and the order flags that refer to them
  if ir_pair = PAIRS then
    undefine ir_step;
    undefine ir_tag;
    undefine ir_consts;
  end;
  if skid_pair = PAIRS then
    undefine skid_tag;
    undefine skid_consts;
  end;
  for e: 0..1 do
    if lb_addr[e] != CONSTS then
      if ir_pair = PAIRS then
        lb_older_ir[e] := true;
      end;
      if skid_pair = PAIRS then
        lb_older_skid[e] := true;
      end;
    end;
  end;

  phase := ISSUE;
  undefine issued;
  undefine left;
end;
end;

