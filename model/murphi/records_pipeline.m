-- Record write-back and reload, controller pipeline cycle by cycle

const
  SLOTS: 2;
  ONUS: 2;

  -- cycles per frame, scaled down
  FRAME: 2;

  -- slot 0 is lane 0 at position 0, slot 1 is placed here
  SECOND_LANE: 1;
  SECOND_POSITION: 0;

  -- cycles from detection to takeover, scaled down
  TAKEOVER_DELAY: 15;

  -- reload deadline, cycles before takeover
  RELOAD_LEAD: 5;

  -- last burst sample to the frozen state
  FREEZE_DELAY: 1;

  -- the release edge, common to all slots: the first cycle of this phase at least
  -- RELEASE_GUARD cycles after the freeze
  RELEASE_GUARD: 2;
  RELEASE_PHASE: 0;

  -- longest waits allowed, in cycles
  WRITE_BACK_WAIT: 5;
  COMMAND_WAIT: 6;

  -- rules as specified, each turned off in one counterexample run
  READ_AT_DEADLINE: true;
  DECIDE_AT_DEADLINE: true;
  RELEASE_AT_COMMON_EDGE: true;
  WRITE_BACK_AFTER_RELEASE: true;
  FORWARD_RELEASED: true;
  EARLY_WAITS_FOR_PENDING: true;
  EARLY_WAITS_FOR_WRITE_BACK: true;
  COMMAND_CLAIMS: true;
  ONLY_CLAIM_BLOCKS_RELOAD: true;
  TIE_TO_LOWEST_LANE: true;

type
  Slot: 0..SLOTS-1;
  Onu: 0..ONUS-1;
  Phase: 0..FRAME-1;
  -- per slot: 0 no detection, else ONU + 1
  DetChoice: 0..(ONUS+1)*(ONUS+1)-1;
  -- 0 no command, else 2 ONU + 1 for a read, 2 ONU + 2 for a write
  HostChoice: 0..2*ONUS;
  -- bursts of two lanes can end together
  LastChoice: 0..3;
  -- Arbiter choice. With two requests of one class, the slot served first. With the bank
  -- free, 0 nothing, t + 1 the early reload of slot t, SLOTS + 1 the record command.
  OrderChoice: 0..SLOTS+1;
  Countdown: 0..TAKEOVER_DELAY;
  DrainCount: 0..FREEZE_DELAY+RELEASE_GUARD;
  WaitCount: 0..WRITE_BACK_WAIT+1;
  Stage: 0..2;
  CommandAge: 0..COMMAND_WAIT+1;

  PreState: enum { PRE_NONE, PRE_WAIT, PRE_LATE, PRE_READ, PRE_LOADED };
  SpecState: enum { SPEC_PENDING, SPEC_FRESH, SPEC_STALE };
  TrkState: enum { TRK_FREE, TRK_LIVE, TRK_ENDING, TRK_FROZEN, TRK_WRITTEN, TRK_RELEASED };
  Access: enum { ACCESS_READ, ACCESS_WRITE };
  Requester: enum { BY_SLOT, BY_REGS };
  CommandState: enum { CMD_IDLE, CMD_WAIT, CMD_ISSUED };

  -- acquisition stage and its preload table entry
  AcqEntry: record
    valid: boolean;
    onu: Onu;
    countdown: Countdown;
    pre: PreState;
    decided: boolean;
    stale: boolean;
    -- ghosts: copy out of date, outcome from the rules, copy older than a claimed write
    dirty: boolean;
    spec: SpecState;
    before_command: boolean;
  end;

  -- tracking stage
  TrkEntry: record
    state: TrkState;
    onu: Onu;
    drain: DrainCount;
    wait: WaitCount;
    stale: boolean;
    -- ghost: the released state is still the ONU's state
    current: boolean;
  end;

  -- one stage of the record bank pipeline
  PipeEntry: record
    valid: boolean;
    access: Access;
    requester: Requester;
    onu: Onu;
    slot: Slot;
  end;

  -- ghost: a tracked burst holding the record as the rules give it
  SpecHold: record
    active: boolean;
    onu: Onu;
    frozen: boolean;
    guard: DrainCount;
  end;

  Controller: record
    phase: Phase;
    acq: array [Slot] of AcqEntry;
    trk: array [Slot] of TrkEntry;
    pipe: array [Stage] of PipeEntry;
    cmd_state: CommandState;
    cmd_onu: Onu;
    cmd_write: boolean;
    cmd_claimed: boolean;
    cmd_done: boolean;
    cmd_age: CommandAge;
    -- ghosts: the record holds the ONU's state, the record holds a state not yet
    -- released, the claim as the rules give it, a state released since the claim
    record_current: array [Onu] of boolean;
    record_unreleased: array [Onu] of boolean;
    spec_claimed: boolean;
    claim_broken: boolean;
    spec_hold: array [Slot] of SpecHold;
  end;

var
  c: Controller;

-- slot placement

function lane(t: Slot): 0..3;
begin
  if t = 0 then return 0; else return SECOND_LANE; endif;
end;

function position(t: Slot): Phase;
begin
  if t = 0 then return 0; else return SECOND_POSITION; endif;
end;

-- table queries, on the state at the start of a cycle

function releasing(t: Slot): boolean;
begin
  if RELEASE_AT_COMMON_EDGE then
    return c.phase = RELEASE_PHASE
         & (c.trk[t].state = TRK_FROZEN | c.trk[t].state = TRK_WRITTEN)
         & c.trk[t].drain = 0;
  else
    return c.trk[t].state = TRK_ENDING & c.trk[t].drain = 0 & !c.trk[t].stale;
  endif;
end;

function pending(t: Slot; o: Onu): boolean;
begin
  return c.acq[t].valid & c.acq[t].onu = o
       & (c.acq[t].pre = PRE_WAIT | (c.acq[t].pre = PRE_LATE & !c.acq[t].decided));
end;

function acq_holds(t: Slot; o: Onu): boolean;
begin
  return c.acq[t].valid & c.acq[t].onu = o & c.acq[t].decided & !c.acq[t].stale
       & (c.acq[t].pre = PRE_LATE | c.acq[t].pre = PRE_READ | c.acq[t].pre = PRE_LOADED);
end;

function trk_holds(t: Slot; o: Onu): boolean;
begin
  return (c.trk[t].state = TRK_LIVE | c.trk[t].state = TRK_ENDING
          | c.trk[t].state = TRK_FROZEN | c.trk[t].state = TRK_WRITTEN)
       & c.trk[t].onu = o & !c.trk[t].stale;
end;

function holds(t: Slot; o: Onu): boolean;
begin
  return acq_holds(t, o) | trk_holds(t, o);
end;

-- holder at an edge, where a release at the same edge counts as done
function holds_at_edge(t: Slot; o: Onu): boolean;
begin
  return acq_holds(t, o) | (trk_holds(t, o) & !releasing(t));
end;

-- another burst than the one in slot t's acquisition stage, its own tracked burst included
function other_holds(t: Slot; o: Onu): boolean;
begin
  return exists u: Slot do (u != t & acq_holds(u, o)) | trk_holds(u, o) endexists;
end;

function other_holds_at_edge(t: Slot; o: Onu): boolean;
begin
  return exists u: Slot do
    (u != t & acq_holds(u, o)) | (trk_holds(u, o) & !releasing(u))
  endexists;
end;

function write_back_waiting(t: Slot; o: Onu): boolean;
begin
  return c.trk[t].state = TRK_RELEASED & c.trk[t].onu = o;
end;

function claimed(o: Onu): boolean;
begin
  return c.cmd_state != CMD_IDLE & c.cmd_onu = o & (c.cmd_claimed | !ONLY_CLAIM_BLOCKS_RELOAD);
end;

function deadline_now(t: Slot): boolean;
begin
  return c.acq[t].valid & c.acq[t].pre = PRE_WAIT & c.acq[t].countdown = RELOAD_LEAD;
end;

-- deadline decision of slot t, where first is the slot decided first in a tie
function decided_stale(t: Slot; first: Slot): boolean;
var o: Onu;
begin
  o := c.acq[t].onu;
  if other_holds_at_edge(t, o) then
    return true;
  endif;
  if claimed(o) then
    return true;
  endif;
  return exists u: Slot do
    u != t & u = first & deadline_now(u) & c.acq[u].onu = o
  endexists;
end;

function early_eligible(t: Slot): boolean;
var o: Onu;
begin
  if !(c.acq[t].valid & c.acq[t].pre = PRE_WAIT & c.acq[t].countdown > RELOAD_LEAD) then
    return false;
  endif;
  o := c.acq[t].onu;
  return !other_holds(t, o)
       & !(EARLY_WAITS_FOR_PENDING & exists u: Slot do u != t & pending(u, o) endexists)
       & !(EARLY_WAITS_FOR_WRITE_BACK & exists u: Slot do write_back_waiting(u, o) endexists)
       & !claimed(o);
end;

function late_request(t: Slot): boolean;
begin
  return READ_AT_DEADLINE
       & c.acq[t].valid
       & (c.acq[t].pre = PRE_LATE | deadline_now(t));
end;

function write_back_turn(t: Slot): boolean;
begin
  return c.phase = position(t)
       & (c.trk[t].state = TRK_RELEASED
          | (!WRITE_BACK_AFTER_RELEASE & c.trk[t].state = TRK_FROZEN));
end;

function command_eligible(): boolean;
begin
  if c.cmd_state != CMD_WAIT then
    return false;
  endif;
  if COMMAND_CLAIMS then
    return c.cmd_claimed
         & !exists u: Slot do write_back_waiting(u, c.cmd_onu) endexists;
  else
    return !exists u: Slot do
      holds(u, c.cmd_onu) | write_back_waiting(u, c.cmd_onu)
    endexists;
  endif;
end;

-- the bank is taken by a deadline read or a write-back at its turn
function bank_taken(): boolean;
begin
  return (exists t: Slot do late_request(t) endexists)
       | (exists t: Slot do write_back_turn(t) endexists);
end;

-- two requests of one class, served in either order
function contention(): boolean;
begin
  return (late_request(0) & late_request(1))
       | (!late_request(0) & !late_request(1)
          & write_back_turn(0) & write_back_turn(1));
end;

function order_allowed(pick: OrderChoice): boolean;
begin
  if bank_taken() then
    return pick = 0 | (pick = 1 & contention());
  endif;
  if pick = 0 then
    return !command_eligible();
  elsif pick = SLOTS + 1 then
    return command_eligible();
  else
    return early_eligible(pick - 1)
         | (!READ_AT_DEADLINE & c.acq[pick - 1].valid & c.acq[pick - 1].pre = PRE_LATE);
  endif;
end;

-- the outcome the rules give, from the slots' events alone
function spec_releasing(t: Slot): boolean;
begin
  return c.spec_hold[t].active & c.spec_hold[t].frozen
       & c.spec_hold[t].guard = 0 & c.phase = RELEASE_PHASE;
end;

function spec_holds(t: Slot; o: Onu): boolean;
begin
  return (c.acq[t].valid & c.acq[t].onu = o & c.acq[t].spec = SPEC_FRESH)
       | (c.spec_hold[t].active & c.spec_hold[t].onu = o & !spec_releasing(t));
end;

function spec_busy(o: Onu): boolean;
begin
  return exists t: Slot do
    spec_holds(t, o)
    | (c.acq[t].valid & c.acq[t].onu = o & c.acq[t].spec = SPEC_PENDING)
  endexists;
end;

function spec_stale(t: Slot): boolean;
var o: Onu;
begin
  o := c.acq[t].onu;
  return exists u: Slot do
    (c.spec_hold[u].active & c.spec_hold[u].onu = o & !spec_releasing(u))
    | (u != t & c.acq[u].valid & c.acq[u].onu = o
       & (c.acq[u].spec = SPEC_FRESH
          | (c.acq[u].spec = SPEC_PENDING & c.acq[u].countdown = RELOAD_LEAD & lane(u) < lane(t))))
  endexists;
end;

procedure clear_acq(var e: AcqEntry);
begin
  e.valid := false;
  undefine e.onu;
  undefine e.countdown;
  e.pre := PRE_NONE;
  undefine e.decided;
  undefine e.stale;
  undefine e.dirty;
  undefine e.spec;
  undefine e.before_command;
end;

procedure clear_trk(var e: TrkEntry);
begin
  e.state := TRK_FREE;
  undefine e.onu;
  undefine e.drain;
  undefine e.wait;
  undefine e.stale;
  undefine e.current;
end;

procedure clear_pipe(var e: PipeEntry);
begin
  e.valid := false;
  undefine e.access;
  undefine e.requester;
  undefine e.onu;
  undefine e.slot;
end;

procedure clear_command(var n: Controller);
begin
  n.cmd_state := CMD_IDLE;
  undefine n.cmd_onu;
  undefine n.cmd_write;
  n.cmd_claimed := false;
  n.cmd_age := 0;
  n.spec_claimed := false;
  n.claim_broken := false;
end;

-- every copy of the ONU's state made before now is out of date
procedure state_replaced(var n: Controller; o: Onu; keep: Slot; keep_valid: boolean);
begin
  for t: Slot do
    if n.acq[t].valid & n.acq[t].onu = o
       & (n.acq[t].pre = PRE_READ | n.acq[t].pre = PRE_LOADED) then
      n.acq[t].dirty := true;
    endif;
    if !(keep_valid & t = keep) & n.trk[t].state = TRK_RELEASED & n.trk[t].onu = o then
      n.trk[t].current := false;
    endif;
  endfor;
end;

procedure clear_hold(var e: SpecHold);
begin
  e.active := false;
  undefine e.onu;
  undefine e.frozen;
  undefine e.guard;
end;

procedure reset_state(var n: Controller);
begin
  n.phase := 0;
  for t: Slot do
    clear_acq(n.acq[t]);
    clear_trk(n.trk[t]);
    clear_hold(n.spec_hold[t]);
  endfor;
  for i: Stage do
    clear_pipe(n.pipe[i]);
  endfor;
  clear_command(n);
  n.cmd_done := false;
  -- a burst in progress is dropped, so the records hold every ONU's state
  for o: Onu do
    n.record_current[o] := true;
    n.record_unreleased[o] := false;
  endfor;
end;

startstate
begin
  reset_state(c);
end;

-- one clk cycle

ruleset rst: boolean; det: DetChoice; last: LastChoice; host: HostChoice; order: OrderChoice do
  rule "cycle"
    (!rst | (det = 0 & last = 0 & host = 0 & order = 0))
    & (det % (ONUS + 1) = 0 | (!c.acq[0].valid & c.phase = position(0)))
    & (det / (ONUS + 1) = 0 | (!c.acq[1].valid & c.phase = position(1)))
    & (last % 2 = 0 | (c.trk[0].state = TRK_LIVE & c.phase = position(0)))
    & (last / 2 = 0 | (c.trk[1].state = TRK_LIVE & c.phase = position(1)))
    & (host = 0 | c.cmd_state = CMD_IDLE)
    & (rst | order_allowed(order))
  ==>
  var
    prefer: Slot;
    pick: OrderChoice;
    n: Controller;
    issued: PipeEntry;
    winner: Slot;
    found: boolean;
    first: Slot;
    forward: boolean;
    source: Slot;
    o: Onu;
  begin
    n := c;
    if bank_taken() then
      prefer := order;
      pick := 0;
    else
      prefer := 0;
      pick := order;
    endif;

    -- synchronous reset, the records keep their contents
    if rst then
      reset_state(n);
    else

    n.phase := (c.phase + 1) % FRAME;

    -- response from the return register, write-backs give none
    if c.pipe[2].valid & !(c.pipe[2].requester = BY_SLOT & c.pipe[2].access = ACCESS_WRITE) then
      if c.pipe[2].requester = BY_SLOT then
        switch c.acq[c.pipe[2].slot].pre
        case PRE_READ:
          n.acq[c.pipe[2].slot].pre := PRE_LOADED;
        else
          error "unexpected record read response";
        endswitch;
      else
        switch c.cmd_state
        case CMD_ISSUED:
          clear_command(n);
          n.cmd_done := true;
        else
          error "unexpected record command response";
        endswitch;
      endif;
    endif;

    -- release edge, common to all slots
    for t: Slot do
      if releasing(t) then
        o := c.trk[t].onu;
        if c.trk[t].state = TRK_WRITTEN & RELEASE_AT_COMMON_EDGE then
          n.record_current[o] := true;
          n.record_unreleased[o] := false;
          clear_trk(n.trk[t]);
        else
          n.record_current[o] := false;
          n.trk[t].state := TRK_RELEASED;
          n.trk[t].wait := 0;
          n.trk[t].current := true;
        endif;
        state_replaced(n, o, t, true);
        if c.spec_claimed & c.cmd_onu = o then
          n.claim_broken := true;
        endif;
      endif;
    endfor;

    -- deadline decisions, the lowest lane first in a tie
    if TIE_TO_LOWEST_LANE then
      if lane(1) < lane(0) then first := 1; else first := 0; endif;
    else
      first := prefer;
    endif;
    for t: Slot do
      if deadline_now(t) then
        n.acq[t].pre := PRE_LATE;
        if DECIDE_AT_DEADLINE then
          n.acq[t].decided := true;
          n.acq[t].stale := decided_stale(t, first);
        else
          n.acq[t].decided := false;
        endif;
      endif;
    endfor;

    -- arbitration: deadline reads, write-backs at their turn, then reloads or the command
    clear_pipe(issued);
    found := false;
    undefine winner;
    for t: Slot do
      if late_request(t) & (!found | t = prefer) then
        winner := t;
        found := true;
      endif;
    endfor;
    if found then
      o := c.acq[winner].onu;
      issued.valid := true;
      issued.access := ACCESS_READ;
      issued.requester := BY_SLOT;
      issued.onu := o;
      issued.slot := winner;
      if !n.acq[winner].decided then
        -- outcome taken at the check, on the state of this cycle
        n.acq[winner].decided := true;
        n.acq[winner].stale := other_holds_at_edge(winner, o) | claimed(o);
      endif;
      n.acq[winner].pre := PRE_READ;
      forward := false;
      undefine source;
      for u: Slot do
        if FORWARD_RELEASED & !n.acq[winner].stale & n.trk[u].state = TRK_RELEASED & n.trk[u].onu = o then
          forward := true;
          source := u;
        endif;
      endfor;
      if forward then
        n.acq[winner].dirty := !n.trk[source].current;
      else
        n.acq[winner].dirty := !n.record_current[o];
        if n.acq[winner].stale then
          assert !n.record_unreleased[o] "status 1 burst starts from the state of a burst that holds the record";
        endif;
      endif;
    else
      for t: Slot do
        if write_back_turn(t) & (!found | t = prefer) then
          winner := t;
          found := true;
        endif;
      endfor;
      if found then
        o := c.trk[winner].onu;
        issued.valid := true;
        issued.access := ACCESS_WRITE;
        issued.requester := BY_SLOT;
        issued.onu := o;
        issued.slot := winner;
        if n.trk[winner].state = TRK_RELEASED then
          assert n.trk[winner].current "write-back overwrites a newer record write";
          n.record_current[o] := true;
          clear_trk(n.trk[winner]);
        else
          -- written before its release, only with the rule turned off
          n.record_current[o] := false;
          n.record_unreleased[o] := true;
          n.trk[winner].state := TRK_WRITTEN;
        endif;
      elsif pick = SLOTS + 1 then
        o := c.cmd_onu;
        issued.valid := true;
        issued.requester := BY_REGS;
        issued.onu := o;
        n.cmd_state := CMD_ISSUED;
        if c.cmd_write then
          issued.access := ACCESS_WRITE;
          assert !exists u: Slot do holds(u, o) | write_back_waiting(u, o) endexists
            "register write to a record that a slot will write back";
          n.record_current[o] := true;
          n.record_unreleased[o] := false;
          state_replaced(n, o, 0, false);
          -- bursts that wait for the command read after it
          for t: Slot do
            if n.acq[t].valid & n.acq[t].onu = o
               & (n.acq[t].pre = PRE_WAIT | n.acq[t].pre = PRE_LATE) then
              n.acq[t].before_command := false;
            endif;
          endfor;
        else
          issued.access := ACCESS_READ;
          assert n.record_current[o] "record command reads an out-of-date record";
        endif;
        if c.spec_claimed then
          assert !n.claim_broken "record command served after a burst detected after its claim";
        endif;
      elsif pick > 0 then
        winner := pick - 1;
        o := c.acq[winner].onu;
        issued.valid := true;
        issued.access := ACCESS_READ;
        issued.requester := BY_SLOT;
        issued.onu := o;
        issued.slot := winner;
        n.acq[winner].pre := PRE_READ;
        if c.acq[winner].pre = PRE_WAIT then
          n.acq[winner].decided := true;
          n.acq[winner].stale := false;
        endif;
        n.acq[winner].dirty := !n.record_current[o];
      endif;
    endif;

    -- pipeline advance
    n.pipe[2] := c.pipe[1];
    n.pipe[1] := c.pipe[0];
    n.pipe[0] := issued;

    -- outcome from the rules at each deadline
    for t: Slot do
      if c.acq[t].valid & c.acq[t].spec = SPEC_PENDING & c.acq[t].countdown = RELOAD_LEAD then
        if spec_stale(t) then
          n.acq[t].spec := SPEC_STALE;
        else
          n.acq[t].spec := SPEC_FRESH;
        endif;
      endif;
    endfor;

    -- release edge as the rules give it
    for t: Slot do
      if spec_releasing(t) then
        clear_hold(n.spec_hold[t]);
      elsif c.spec_hold[t].active & c.spec_hold[t].frozen & c.spec_hold[t].guard > 0 then
        n.spec_hold[t].guard := c.spec_hold[t].guard - 1;
      endif;
    endfor;

    -- record command claim, on the bursts of the start of the cycle
    if COMMAND_CLAIMS & c.cmd_state = CMD_WAIT & !c.cmd_claimed
       & !exists u: Slot do pending(u, c.cmd_onu) | holds_at_edge(u, c.cmd_onu) endexists then
      n.cmd_claimed := true;
    endif;
    if c.cmd_state != CMD_IDLE & !c.spec_claimed & !spec_busy(c.cmd_onu) then
      n.spec_claimed := true;
      n.claim_broken := false;
    endif;

    -- acquisition stages: countdown, takeover, detection
    for t: Slot do
      if c.acq[t].valid then
        if c.acq[t].countdown = 0 then
          assert c.acq[t].pre = PRE_LOADED "takeover without record data";
          assert c.acq[t].stale = (c.acq[t].spec = SPEC_STALE) "burst outcome differs from the specified one";
          if c.trk[t].state != TRK_FREE then
            -- missed, the loaded copy is dropped
            clear_acq(n.acq[t]);
          else
            if !c.acq[t].stale then
              assert !n.acq[t].dirty "status 0 burst starts from an out-of-date record";
            endif;
            assert !n.acq[t].before_command "burst detected after the claim starts from pre-command data";
            if c.acq[t].spec = SPEC_FRESH then
              n.spec_hold[t].active := true;
              n.spec_hold[t].onu := c.acq[t].onu;
              n.spec_hold[t].frozen := false;
              undefine n.spec_hold[t].guard;
            endif;
            n.trk[t].state := TRK_LIVE;
            n.trk[t].onu := c.acq[t].onu;
            n.trk[t].stale := c.acq[t].stale;
            undefine n.trk[t].drain;
            undefine n.trk[t].wait;
            undefine n.trk[t].current;
            clear_acq(n.acq[t]);
          endif;
        else
          n.acq[t].countdown := c.acq[t].countdown - 1;
        endif;
      endif;
    endfor;

    for t: Slot do
      if (t = 0 & det % (ONUS + 1) > 0) | (t = 1 & det / (ONUS + 1) > 0) then
        alias e: n.acq[t] do
          e.valid := true;
          if t = 0 then e.onu := det % (ONUS + 1) - 1; else e.onu := det / (ONUS + 1) - 1; endif;
          e.countdown := TAKEOVER_DELAY;
          e.pre := PRE_WAIT;
          e.decided := false;
          e.stale := false;
          e.dirty := false;
          e.spec := SPEC_PENDING;
          e.before_command := false;
          if n.cmd_state = CMD_WAIT then
            e.before_command := c.cmd_write & c.cmd_onu = e.onu & n.spec_claimed;
          endif;
        endalias;
      endif;
    endfor;

    -- tracking stages: last sample, freeze, write-back wait
    for t: Slot do
      switch c.trk[t].state
      case TRK_LIVE:
        if (t = 0 & last % 2 = 1) | (t = 1 & last / 2 = 1) then
          n.trk[t].state := TRK_ENDING;
          n.trk[t].drain := FREEZE_DELAY;
        endif;
      case TRK_ENDING:
        if c.trk[t].drain = 0 then
          if c.spec_hold[t].active then
            n.spec_hold[t].frozen := true;
            n.spec_hold[t].guard := RELEASE_GUARD;
          endif;
          if c.trk[t].stale then
            clear_trk(n.trk[t]);
          elsif RELEASE_AT_COMMON_EDGE then
            n.trk[t].state := TRK_FROZEN;
            n.trk[t].drain := RELEASE_GUARD;
          endif;
        else
          n.trk[t].drain := c.trk[t].drain - 1;
        endif;
      case TRK_FROZEN, TRK_WRITTEN:
        if (n.trk[t].state = TRK_FROZEN | n.trk[t].state = TRK_WRITTEN) & c.trk[t].drain > 0 then
          n.trk[t].drain := c.trk[t].drain - 1;
        endif;
      case TRK_RELEASED:
        if n.trk[t].state = TRK_RELEASED then
          assert c.trk[t].wait < WRITE_BACK_WAIT "write-back waits too long";
          n.trk[t].wait := c.trk[t].wait + 1;
        endif;
      else
      endswitch;
    endfor;

    -- record command written through the registers
    if host != 0 then
      n.cmd_state := CMD_WAIT;
      n.cmd_onu := (host - 1) / 2;
      n.cmd_write := (host - 1) % 2 = 1;
      n.cmd_claimed := false;
      n.cmd_done := false;
      n.spec_claimed := false;
      n.claim_broken := false;
    endif;

    -- a claimed command completes within a bounded time once the ONU's last write-back has issued
    if n.cmd_state != CMD_IDLE & c.cmd_state != CMD_IDLE
       & (c.cmd_state = CMD_ISSUED | command_eligible()) then
      assert c.cmd_age < COMMAND_WAIT "record command waits too long";
      n.cmd_age := c.cmd_age + 1;
    elsif n.cmd_state != CMD_IDLE then
      n.cmd_age := 0;
    endif;
    endif;

    c := n;
  end;
end;

-- properties

invariant "one holder per record"
  forall o: Onu do
    forall t: Slot do
      forall u: Slot do
        (holds(t, o) & holds(u, o)) -> t = u
      endforall
    endforall
  endforall;

invariant "one write-back per record waiting"
  forall o: Onu do
    forall t: Slot do
      forall u: Slot do
        (write_back_waiting(t, o) & write_back_waiting(u, o)) -> t = u
      endforall
    endforall
  endforall;

invariant "one request per slot in the bank pipeline"
  forall t: Slot do
    forall i: Stage do
      forall j: Stage do
        (c.pipe[i].valid & c.pipe[j].valid
         & c.pipe[i].requester = BY_SLOT & c.pipe[j].requester = BY_SLOT
         & c.pipe[i].access = ACCESS_READ & c.pipe[j].access = ACCESS_READ
         & c.pipe[i].slot = t & c.pipe[j].slot = t) -> i = j
      endforall
    endforall
  endforall;
