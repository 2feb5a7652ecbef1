-- Record write-back and reload, controller pipeline cycle by cycle

const
  SLOTS: 2;
  ONUS: 2;

  -- cycles from detection to takeover, scaled down
  TAKEOVER_DELAY: 9;

  -- reload deadline, cycles before takeover
  RELOAD_LEAD: 7;

  -- last burst sample to the lane's write-back event
  WRITE_BACK_DELAY: 2;

  -- longest waits allowed, in cycles
  WRITE_BACK_WAIT: 1;
  COMMAND_WAIT: 3;

  -- rule as specified, turned off in one counterexample run
  READ_AT_DEADLINE: true;

type
  Slot: 0..SLOTS-1;
  Onu: 0..ONUS-1;
  -- detections come one per cycle, bursts of two lanes can end together
  DetChoice: 0..SLOTS*ONUS;
  LastChoice: 0..3;
  Countdown: 0..TAKEOVER_DELAY;
  DrainCount: 0..WRITE_BACK_DELAY;
  Stage: 0..2;
  CommandAge: 0..COMMAND_WAIT+1;

  PreState: enum { PRE_NONE, PRE_WAIT, PRE_READ, PRE_LOADED };
  TrkState: enum { TRK_FREE, TRK_LIVE, TRK_ENDING, TRK_WB_WAIT };
  Access: enum { ACCESS_READ, ACCESS_WRITE };
  Requester: enum { BY_SLOT, BY_REGS };
  CommandState: enum { CMD_IDLE, CMD_WAIT, CMD_ISSUED };
  HostInput: enum { HOST_NONE, HOST_READ, HOST_WRITE };

  -- acquisition stage and its preload table entry
  AcqEntry: record
    valid: boolean;
    onu: Onu;
    countdown: Countdown;
    pre: PreState;
    stale: boolean;
    dirty: boolean;
  end;

  -- tracking stage
  TrkEntry: record
    state: TrkState;
    onu: Onu;
    drain: DrainCount;
    stale: boolean;
    dirty: boolean;
  end;

  -- one stage of the record bank pipeline
  PipeEntry: record
    valid: boolean;
    access: Access;
    requester: Requester;
    onu: Onu;
    slot: Slot;
  end;

  Controller: record
    acq: array [Slot] of AcqEntry;
    trk: array [Slot] of TrkEntry;
    pipe: array [Stage] of PipeEntry;
    cmd_state: CommandState;
    cmd_onu: Onu;
    cmd_write: boolean;
    cmd_done: boolean;
    cmd_age: CommandAge;
  end;

var
  c: Controller;

-- table queries, on the state at the start of a cycle

function writer(s: Controller; t: Slot; o: Onu): boolean;
begin
  return (s.acq[t].valid & s.acq[t].onu = o & !s.acq[t].stale
          & (s.acq[t].pre = PRE_READ | s.acq[t].pre = PRE_LOADED))
       | (s.trk[t].state != TRK_FREE & s.trk[t].onu = o & !s.trk[t].stale);
end;

function owned(s: Controller; o: Onu): boolean;
begin
  return exists t: Slot do writer(s, t, o) endexists;
end;

function reload_eligible(s: Controller; t: Slot): boolean;
begin
  return s.acq[t].valid
       & s.acq[t].pre = PRE_WAIT
       & !owned(s, s.acq[t].onu)
       & !(s.cmd_state = CMD_WAIT & s.cmd_onu = s.acq[t].onu);
end;

function reload_due(s: Controller; t: Slot): boolean;
begin
  return READ_AT_DEADLINE
       & s.acq[t].valid
       & s.acq[t].pre = PRE_WAIT
       & s.acq[t].countdown <= RELOAD_LEAD;
end;

function reload_request(s: Controller; t: Slot): boolean;
begin
  return reload_eligible(s, t) | reload_due(s, t);
end;

function contention(s: Controller): boolean;
begin
  return (s.trk[0].state = TRK_WB_WAIT & s.trk[1].state = TRK_WB_WAIT)
       | (s.trk[0].state != TRK_WB_WAIT & s.trk[1].state != TRK_WB_WAIT
          & reload_request(s, 0) & reload_request(s, 1));
end;

procedure clear_acq(var e: AcqEntry);
begin
  e.valid := false;
  undefine e.onu;
  undefine e.countdown;
  e.pre := PRE_NONE;
  undefine e.stale;
  undefine e.dirty;
end;

procedure clear_trk(var e: TrkEntry);
begin
  e.state := TRK_FREE;
  undefine e.onu;
  undefine e.drain;
  undefine e.stale;
  undefine e.dirty;
end;

procedure clear_pipe(var e: PipeEntry);
begin
  e.valid := false;
  undefine e.access;
  undefine e.requester;
  undefine e.onu;
  undefine e.slot;
end;

procedure reset_state(var n: Controller);
begin
  for t: Slot do
    clear_acq(n.acq[t]);
    clear_trk(n.trk[t]);
  endfor;
  for i: Stage do
    clear_pipe(n.pipe[i]);
  endfor;
  n.cmd_state := CMD_IDLE;
  undefine n.cmd_onu;
  undefine n.cmd_write;
  n.cmd_done := false;
  n.cmd_age := 0;
end;

startstate
begin
  reset_state(c);
end;

-- one clk cycle

ruleset det: DetChoice; last: LastChoice; host: HostInput; host_onu: Onu;
        rst: boolean; prefer: Slot do
  rule "cycle"
    (det = 0 | !c.acq[(det - 1) / ONUS].valid)
    & (last % 2 = 0 | c.trk[0].state = TRK_LIVE)
    & (last / 2 = 0 | c.trk[1].state = TRK_LIVE)
    & (host = HOST_NONE | c.cmd_state = CMD_IDLE)
    & (host != HOST_NONE | host_onu = 0)
    & (prefer = 0 | (!rst & contention(c)))
    & (!rst | (det = 0 & last = 0 & host = HOST_NONE))
  ==>
  var
    n: Controller;
    issued: PipeEntry;
    written: boolean;
    written_onu: Onu;
    winner: Slot;
    found: boolean;
  begin
    n := c;

    -- synchronous reset, the records keep their contents
    if rst then
      reset_state(n);
    else

    -- record bank: a write lands at the end of this cycle
    written := c.pipe[0].valid & c.pipe[0].access = ACCESS_WRITE;
    if written then
      written_onu := c.pipe[0].onu;
    else
      undefine written_onu;
    endif;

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
          n.cmd_state := CMD_IDLE;
          undefine n.cmd_onu;
          undefine n.cmd_write;
          n.cmd_done := true;
        else
          error "unexpected record command response";
        endswitch;
      endif;
    endif;

    -- arbitration: write-backs, then reloads, then the register command
    clear_pipe(issued);
    found := false;
    undefine winner;
    for t: Slot do
      if c.trk[t].state = TRK_WB_WAIT & (!found | t = prefer) then
        winner := t;
        found := true;
      endif;
    endfor;
    if found then
      assert !c.trk[winner].dirty "write-back overwrites a newer record write";
      issued.valid := true;
      issued.access := ACCESS_WRITE;
      issued.requester := BY_SLOT;
      issued.onu := c.trk[winner].onu;
      issued.slot := winner;
      clear_trk(n.trk[winner]);
    else
      for t: Slot do
        if reload_request(c, t) & (!found | t = prefer) then
          winner := t;
          found := true;
        endif;
      endfor;
      if found then
        issued.valid := true;
        issued.access := ACCESS_READ;
        issued.requester := BY_SLOT;
        issued.onu := c.acq[winner].onu;
        issued.slot := winner;
        n.acq[winner].pre := PRE_READ;
        n.acq[winner].stale := !reload_eligible(c, winner);
        n.acq[winner].dirty := false;
      elsif c.cmd_state = CMD_WAIT & !owned(c, c.cmd_onu) then
        issued.valid := true;
        issued.requester := BY_REGS;
        issued.onu := c.cmd_onu;
        if c.cmd_write then
          issued.access := ACCESS_WRITE;
        else
          issued.access := ACCESS_READ;
        endif;
        n.cmd_state := CMD_ISSUED;
      endif;
    endif;

    -- pipeline advance
    n.pipe[2] := c.pipe[1];
    n.pipe[1] := c.pipe[0];
    n.pipe[0] := issued;

    -- acquisition stages: countdown, takeover, detection
    for t: Slot do
      if c.acq[t].valid then
        if c.acq[t].countdown = 0 then
          assert c.acq[t].pre = PRE_LOADED "takeover without record data";
          if c.trk[t].state != TRK_FREE then
            -- missed, the loaded copy is dropped
            clear_acq(n.acq[t]);
          else
            if !c.acq[t].stale then
              assert !c.acq[t].dirty "status 0 burst starts from an out-of-date record";
            endif;
            n.trk[t].state := TRK_LIVE;
            n.trk[t].onu := c.acq[t].onu;
            n.trk[t].stale := c.acq[t].stale;
            n.trk[t].dirty := c.acq[t].dirty;
            undefine n.trk[t].drain;
            clear_acq(n.acq[t]);
          endif;
        else
          n.acq[t].countdown := c.acq[t].countdown - 1;
        endif;
      endif;
    endfor;

    if det > 0 then
      alias e: n.acq[(det - 1) / ONUS] do
        e.valid := true;
        e.onu := (det - 1) % ONUS;
        e.countdown := TAKEOVER_DELAY;
        e.pre := PRE_WAIT;
        e.stale := false;
        e.dirty := false;
      endalias;
    endif;

    -- tracking stages: last sample, drain, write-back event
    for t: Slot do
      switch c.trk[t].state
      case TRK_LIVE:
        if (t = 0 & last % 2 = 1) | (t = 1 & last / 2 = 1) then
          n.trk[t].state := TRK_ENDING;
          n.trk[t].drain := WRITE_BACK_DELAY;
        endif;
      case TRK_ENDING:
        if c.trk[t].drain = 0 then
          if c.trk[t].stale then
            clear_trk(n.trk[t]);
          else
            n.trk[t].state := TRK_WB_WAIT;
            n.trk[t].drain := 0;
          endif;
        else
          n.trk[t].drain := c.trk[t].drain - 1;
        endif;
      case TRK_WB_WAIT:
        if n.trk[t].state = TRK_WB_WAIT then
          assert c.trk[t].drain < WRITE_BACK_WAIT "write-back waits too long";
          n.trk[t].drain := c.trk[t].drain + 1;
        endif;
      else
      endswitch;
    endfor;

    -- record command written through the registers
    if host != HOST_NONE then
      n.cmd_state := CMD_WAIT;
      n.cmd_onu := host_onu;
      n.cmd_write := host = HOST_WRITE;
      n.cmd_done := false;
    endif;

    -- every copy read before a write of the same record is now out of date
    if written then
      for t: Slot do
        if n.acq[t].valid & n.acq[t].onu = written_onu
           & (n.acq[t].pre = PRE_LOADED
              | (n.acq[t].pre = PRE_READ & !(n.pipe[0].valid & n.pipe[0].requester = BY_SLOT & n.pipe[0].slot = t))) then
          n.acq[t].dirty := true;
        endif;
        if n.trk[t].state != TRK_FREE & n.trk[t].onu = written_onu then
          n.trk[t].dirty := true;
        endif;
      endfor;
    endif;

    -- a record command whose ONU has no writer issues within a bounded time
    if n.cmd_state = CMD_WAIT & c.cmd_state = CMD_WAIT & !owned(c, c.cmd_onu) then
      assert c.cmd_age < COMMAND_WAIT "record command waits too long";
      n.cmd_age := c.cmd_age + 1;
    else
      n.cmd_age := 0;
    endif;

    if n.cmd_state = CMD_ISSUED & c.cmd_state = CMD_WAIT & n.cmd_write then
      assert !exists t: Slot do writer(c, t, n.cmd_onu) endexists "register write to a record that a slot will write back";
    endif;
    endif;

    c := n;
  end;
end;

-- properties

invariant "one writer per record"
  forall o: Onu do
    forall t: Slot do
      forall u: Slot do
        (writer(c, t, o) & writer(c, u, o)) -> t = u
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
