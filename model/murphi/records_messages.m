-- Record write-back and reload, message model

const
  SLOTS: 2;
  ONUS: 2;
  FIFO_DEPTH: 5;
  TRANSFERS: 3;

  -- part checked: records (bursts, records and record commands) or crossing
  -- (register port handshake with both resets, records without bursts)
  CHECK_RECORDS: true;

  -- rules as specified, each turned off in one counterexample run
  -- record rules
  OWNER_FROM_RELOAD: true;
  STALE_NO_WRITE_BACK: true;
  FORWARD_RELEASED: true;
  MISS_ON_BUSY_TRACKER: true;
  RESET_RECORD_PIPE: true;

  -- register crossing rules
  ACK_FALLS_WITH_REQUEST: true;
  REG_RESET_DRAINS_CROSSING: true;
  RST_OUTLASTS_PORT_CLEAR: true;

type
  Slot: scalarset(SLOTS);
  Onu: scalarset(ONUS);
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;
  Tag: 0..TRANSFERS;

  AcqState: enum { ACQ_EMPTY, ACQ_DETECTED };
  PreState: enum { PRE_NONE, PRE_WAIT, PRE_READ, PRE_LOADED };
  TrkState: enum { TRK_FREE, TRK_LIVE, TRK_ENDING, TRK_RELEASED };
  LaneState: enum { LANE_IDLE, LANE_TRACKING, LANE_DRAINING };
  Access: enum { ACCESS_READ, ACCESS_WRITE };
  Requester: enum { BY_SLOT, BY_REGS };
  CommandState: enum { CMD_IDLE, CMD_WAIT, CMD_ISSUED };
  HostOp: enum { HOST_CMD_READ, HOST_CMD_WRITE, HOST_STATUS };
  HostState: enum { HOST_IDLE, HOST_REQ, HOST_RELEASE };
  PortState: enum { PORT_IDLE, PORT_BUSY, PORT_DONE };

  AcqStage: record
    state: AcqState;
    onu: Onu;
    late: boolean;
  end;

  Preload: record
    state: PreState;
    stale: boolean;
    dirty: boolean;
    reg_dirty: boolean;
  end;

  TrkStage: record
    state: TrkState;
    onu: Onu;
    stale: boolean;
    dirty: boolean;
    reg_dirty: boolean;
  end;

  Command: record
    access: Access;
    requester: Requester;
    onu: Onu;
    slot: Slot;
    -- ghost: a write-back that still carries the ONU's state
    current: boolean;
  end;

  Transfer: record
    op: HostOp;
    onu: Onu;
    tag: Tag;
  end;

var
  -- clk domain, controller tables
  acq: array [Slot] of AcqStage;
  pre: array [Slot] of Preload;
  trk: array [Slot] of TrkStage;
  lane: array [Slot] of LaneState;
  wb_event: array [Slot] of boolean;

  -- record bank requests and responses, in order
  requests: array [FifoIndex] of Command;
  request_count: FifoCount;
  responses: array [FifoIndex] of Command;
  response_count: FifoCount;

  -- record command of the register block
  cmd_state: CommandState;
  cmd_onu: Onu;
  cmd_write: boolean;
  cmd_claimed: boolean;
  cmd_done: boolean;

  -- ghost: the record holds the ONU's state
  record_current: array [Onu] of boolean;

  -- resets
  clk_reset: boolean;
  reg_reset: boolean;
  clk_cleared: boolean;
  reg_cleared: boolean;

  -- host
  host_state: HostState;
  host_transfer: Transfer;
  host_started: Tag;

  -- register side of the crossing
  port_state: PortState;
  port_req: boolean;
  port_ack: boolean;
  port_rdata: Tag;
  held: Transfer;
  ack_seen: boolean;

  -- clk side of the crossing
  req_seen: boolean;
  clk_ack: boolean;
  clk_rdata: Tag;
  last_executed: Tag;

-- holders and waiting requests

function reserved(t: Slot; o: Onu): boolean;
begin
  return acq[t].state = ACQ_DETECTED
       & acq[t].onu = o
       & (pre[t].state = PRE_READ | pre[t].state = PRE_LOADED)
       & !pre[t].stale;
end;

function tracking(t: Slot; o: Onu): boolean;
begin
  return (trk[t].state = TRK_LIVE | trk[t].state = TRK_ENDING) & trk[t].onu = o;
end;

function tracking_holder(t: Slot; o: Onu): boolean;
begin
  return tracking(t, o) & !(STALE_NO_WRITE_BACK & trk[t].stale);
end;

function holder(t: Slot; o: Onu): boolean;
begin
  return reserved(t, o) | tracking_holder(t, o);
end;

function write_back_waiting(t: Slot; o: Onu): boolean;
begin
  return trk[t].state = TRK_RELEASED & trk[t].onu = o;
end;

-- another burst than the one in slot t's acquisition stage holds the record
function held_by_other(t: Slot; o: Onu): boolean;
begin
  if OWNER_FROM_RELOAD then
    return exists u: Slot do (u != t & reserved(u, o)) | tracking_holder(u, o) endexists;
  else
    return exists u: Slot do tracking(u, o) endexists;
  endif;
end;

function record_held(o: Onu): boolean;
begin
  if OWNER_FROM_RELOAD then
    return exists u: Slot do holder(u, o) endexists;
  else
    return exists u: Slot do tracking(u, o) endexists;
  endif;
end;

function pending(t: Slot; o: Onu): boolean;
begin
  return acq[t].state = ACQ_DETECTED & acq[t].onu = o & pre[t].state = PRE_WAIT;
end;

function write_back_left(o: Onu): boolean;
begin
  return exists u: Slot do write_back_waiting(u, o) endexists;
end;

function claimed(o: Onu): boolean;
begin
  return cmd_state != CMD_IDLE & cmd_claimed & cmd_onu = o;
end;

function request_queued(t: Slot): boolean;
begin
  return exists i: FifoIndex do
    i < request_count
    & requests[i].requester = BY_SLOT
    & requests[i].slot = t
    & requests[i].access = ACCESS_READ
  endexists;
end;

-- queues

procedure push_request(access: Access; o: Onu; t: Slot);
begin
  assert request_count < FIFO_DEPTH "request queue overrun";
  requests[request_count].access := access;
  requests[request_count].requester := BY_SLOT;
  requests[request_count].onu := o;
  requests[request_count].slot := t;
  if access = ACCESS_WRITE then
    requests[request_count].current := true;
  else
    undefine requests[request_count].current;
  endif;
  request_count := request_count + 1;
end;

procedure push_command(access: Access; o: Onu);
begin
  assert request_count < FIFO_DEPTH "request queue overrun";
  requests[request_count].access := access;
  requests[request_count].requester := BY_REGS;
  requests[request_count].onu := o;
  undefine requests[request_count].slot;
  undefine requests[request_count].current;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: FifoIndex do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure push_response(c: Command);
begin
  assert response_count < FIFO_DEPTH "response queue overrun";
  responses[response_count] := c;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: FifoIndex do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    endif;
  endfor;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- stage helpers

procedure clear_acq(t: Slot);
begin
  acq[t].state := ACQ_EMPTY;
  undefine acq[t].onu;
  undefine acq[t].late;
  pre[t].state := PRE_NONE;
  undefine pre[t].stale;
  undefine pre[t].dirty;
  undefine pre[t].reg_dirty;
end;

procedure clear_trk(t: Slot);
begin
  trk[t].state := TRK_FREE;
  undefine trk[t].onu;
  undefine trk[t].stale;
  undefine trk[t].dirty;
  undefine trk[t].reg_dirty;
end;

procedure clear_command();
begin
  cmd_state := CMD_IDLE;
  undefine cmd_onu;
  undefine cmd_write;
  cmd_claimed := false;
end;

-- a register write lands: every copy of that record made before it is out of date
procedure register_write_landed(o: Onu);
begin
  record_current[o] := true;
  for t: Slot do
    if acq[t].state = ACQ_DETECTED & acq[t].onu = o then
      if pre[t].state = PRE_LOADED | (pre[t].state = PRE_READ & !request_queued(t)) then
        pre[t].dirty := true;
        pre[t].reg_dirty := true;
      endif;
    endif;
    if trk[t].state != TRK_FREE & trk[t].onu = o then
      trk[t].dirty := true;
      trk[t].reg_dirty := true;
    endif;
  endfor;
end;

-- a frozen state is released: it is the ONU's state from now on
procedure state_released(o: Onu; r: Slot);
begin
  record_current[o] := false;
  for t: Slot do
    if acq[t].state = ACQ_DETECTED & acq[t].onu = o
       & (pre[t].state = PRE_READ | pre[t].state = PRE_LOADED) then
      pre[t].dirty := true;
    endif;
    if t != r & trk[t].state != TRK_FREE & trk[t].onu = o then
      trk[t].dirty := true;
    endif;
  endfor;
  for i: FifoIndex do
    if i < request_count then
      if requests[i].requester = BY_SLOT & requests[i].access = ACCESS_WRITE
         & requests[i].onu = o then
        requests[i].current := false;
      endif;
    endif;
  endfor;
end;

procedure drop_idle_transfer();
begin
  if !port_req & !req_seen then
    undefine held;
  endif;
  if !clk_ack & !ack_seen then
    undefine clk_rdata;
  endif;
end;

-- power-up: both resets asserted, the crossing in any state until they act
ruleset garbage_req: boolean; garbage_req_seen: boolean; garbage_ack: boolean;
        garbage_ack_seen: boolean; garbage_onu: Onu do
  startstate
  begin
    for t: Slot do
      clear_acq(t);
      clear_trk(t);
      lane[t] := LANE_IDLE;
      wb_event[t] := false;
    endfor;
    request_count := 0;
    response_count := 0;
    undefine requests;
    undefine responses;
    clear_command();
    cmd_done := false;
    for o: Onu do
      record_current[o] := true;
    endfor;
    host_state := HOST_IDLE;
    undefine host_transfer;
    host_started := 0;
    port_ack := false;
    undefine port_rdata;
    undefine held;
    undefine clk_rdata;
    last_executed := 0;
    if CHECK_RECORDS then
      clk_reset := false;
      reg_reset := false;
      clk_cleared := true;
      reg_cleared := true;
      port_state := PORT_IDLE;
      port_req := false;
      ack_seen := false;
      req_seen := false;
      clk_ack := false;
    else
      clk_reset := true;
      reg_reset := false;
      clk_cleared := false;
      reg_cleared := false;
      port_req := garbage_req;
      req_seen := garbage_req_seen;
      clk_ack := garbage_ack;
      ack_seen := garbage_ack_seen;
      if garbage_req then
        port_state := PORT_BUSY;
      else
        port_state := PORT_IDLE;
      endif;
      if garbage_req | garbage_req_seen then
        held.op := HOST_CMD_WRITE;
        held.onu := garbage_onu;
        held.tag := 0;
      endif;
      if garbage_ack | garbage_ack_seen then
        clk_rdata := 0;
      endif;
    endif;
  end;
end;

-- bursts

ruleset t: Slot; o: Onu do
  rule "detection"
    CHECK_RECORDS & !clk_reset & acq[t].state = ACQ_EMPTY
  ==>
  begin
    acq[t].state := ACQ_DETECTED;
    acq[t].onu := o;
    acq[t].late := false;
    pre[t].state := PRE_WAIT;
  end;
end;

ruleset t: Slot do
  -- a reload served before its deadline starts fresh
  rule "reload"
    !clk_reset
    & acq[t].state = ACQ_DETECTED
    & pre[t].state = PRE_WAIT
    & !held_by_other(t, acq[t].onu)
    & !(exists u: Slot do u != t & pending(u, acq[t].onu) endexists)
    & !write_back_left(acq[t].onu)
    & !claimed(acq[t].onu)
    & (OWNER_FROM_RELOAD | trk[t].state = TRK_FREE)
    & request_count < FIFO_DEPTH
  ==>
  begin
    push_request(ACCESS_READ, acq[t].onu, t);
    pre[t].state := PRE_READ;
    pre[t].stale := false;
    pre[t].dirty := false;
    pre[t].reg_dirty := false;
  end;

  -- the outcome is decided at the deadline
  rule "reload deadline"
    !clk_reset
    & acq[t].state = ACQ_DETECTED
    & pre[t].state = PRE_WAIT
    & request_count < FIFO_DEPTH
  ==>
  var
    o: Onu;
  begin
    o := acq[t].onu;
    acq[t].late := true;
    pre[t].stale := held_by_other(t, o) | claimed(o);
    pre[t].dirty := false;
    pre[t].reg_dirty := false;
    if FORWARD_RELEASED & !pre[t].stale & write_back_left(o) then
      -- the released state goes straight to the preload table
      for u: Slot do
        if write_back_waiting(u, o) then
          pre[t].dirty := trk[u].dirty;
          pre[t].reg_dirty := trk[u].reg_dirty;
        endif;
      endfor;
      pre[t].state := PRE_LOADED;
    else
      push_request(ACCESS_READ, o, t);
      pre[t].state := PRE_READ;
    endif;
  end;

  -- a read issued by the deadline is back before takeover
  rule "takeover"
    !clk_reset
    & acq[t].state = ACQ_DETECTED
    & acq[t].late
    & pre[t].state = PRE_LOADED
  ==>
  begin
    if trk[t].state != TRK_FREE then
      if MISS_ON_BUSY_TRACKER then
        clear_acq(t);
      else
        error "takeover while the tracking stage holds the previous burst";
      endif;
    else
      if !pre[t].stale then
        assert !pre[t].reg_dirty "status 0 burst starts from a record that a register write has changed";
        assert !pre[t].dirty "status 0 burst starts from a record that a write-back has changed";
      endif;
      trk[t].state := TRK_LIVE;
      trk[t].onu := acq[t].onu;
      trk[t].stale := pre[t].stale;
      trk[t].dirty := pre[t].dirty;
      trk[t].reg_dirty := pre[t].reg_dirty;
      assert lane[t] = LANE_IDLE "lane takes a burst while busy";
      lane[t] := LANE_TRACKING;
      clear_acq(t);
    endif;
  end;

  rule "last burst sample"
    !clk_reset & trk[t].state = TRK_LIVE
  ==>
  begin
    assert lane[t] = LANE_TRACKING "lane not tracking at the end of a burst";
    trk[t].state := TRK_ENDING;
    lane[t] := LANE_DRAINING;
  end;

  rule "lane sends frozen state"
    !clk_reset & lane[t] = LANE_DRAINING & !wb_event[t]
  ==>
  begin
    lane[t] := LANE_IDLE;
    wb_event[t] := true;
  end;

  -- The controller takes the frozen state at the release edge, which comes at any time
  -- after the freeze here. An earlier write-back of the same ONU has issued by then, as
  -- the pipeline model shows.
  rule "release"
    !clk_reset & wb_event[t]
    & !(trk[t].state = TRK_ENDING & write_back_left(trk[t].onu))
  ==>
  begin
    wb_event[t] := false;
    switch trk[t].state
    case TRK_ENDING:
      if STALE_NO_WRITE_BACK & trk[t].stale then
        clear_trk(t);
      else
        trk[t].state := TRK_RELEASED;
        state_released(trk[t].onu, t);
      endif;
    else
      error "unexpected write-back event";
    endswitch;
  end;

  rule "write-back"
    !clk_reset & trk[t].state = TRK_RELEASED & request_count < FIFO_DEPTH
  ==>
  begin
    assert !trk[t].reg_dirty "write-back overwrites a register write";
    if !trk[t].stale then
      assert !trk[t].dirty "write-back of a status 0 burst overwrites a newer write-back";
    endif;
    push_request(ACCESS_WRITE, trk[t].onu, t);
    clear_trk(t);
  end;
end;

-- record banks

rule "bank access"
  (!clk_reset | !RESET_RECORD_PIPE) & request_count > 0 & response_count < FIFO_DEPTH
==>
var
  c: Command;
begin
  c := requests[0];
  pop_request();
  if c.access = ACCESS_WRITE then
    if c.requester = BY_REGS then
      register_write_landed(c.onu);
    else
      record_current[c.onu] := c.current;
    endif;
  elsif c.requester = BY_SLOT & !record_current[c.onu] then
    if pre[c.slot].state = PRE_READ then
      pre[c.slot].dirty := true;
    endif;
  endif;
  if c.access = ACCESS_READ | c.requester = BY_REGS then
    undefine c.current;
    push_response(c);
  endif;
end;

rule "response"
  !clk_reset & response_count > 0
==>
var
  c: Command;
begin
  c := responses[0];
  pop_response();
  if c.requester = BY_SLOT then
    switch pre[c.slot].state
    case PRE_READ:
      pre[c.slot].state := PRE_LOADED;
    else
      error "unexpected record read response";
    endswitch;
  else
    switch cmd_state
    case CMD_ISSUED:
      clear_command();
      cmd_done := true;
    else
      error "unexpected record command response";
    endswitch;
  endif;
end;

-- record command from the registers

-- the claim comes once no burst of the ONU is pending or holds the record
rule "record command claim"
  !clk_reset & cmd_state = CMD_WAIT & !cmd_claimed
  & !record_held(cmd_onu)
  & !(exists u: Slot do pending(u, cmd_onu) endexists)
==>
begin
  cmd_claimed := true;
end;

rule "record command issue"
  !clk_reset & cmd_state = CMD_WAIT
  & cmd_claimed
  & !write_back_left(cmd_onu)
  & request_count < FIFO_DEPTH
==>
begin
  if cmd_write then
    assert !exists t: Slot do holder(t, cmd_onu) | write_back_waiting(t, cmd_onu) endexists
      "register write to a record that a slot will write back";
    push_command(ACCESS_WRITE, cmd_onu);
  else
    push_command(ACCESS_READ, cmd_onu);
  endif;
  cmd_state := CMD_ISSUED;
end;

-- record command written without the crossing
ruleset o: Onu; w: boolean do
  rule "record command written"
    CHECK_RECORDS & !clk_reset & cmd_state = CMD_IDLE
  ==>
  begin
    cmd_state := CMD_WAIT;
    cmd_onu := o;
    cmd_write := w;
    cmd_claimed := false;
    cmd_done := false;
  end;
end;

-- host

ruleset o: Onu; op: HostOp do
  rule "host request"
    !CHECK_RECORDS & reg_cleared & host_state = HOST_IDLE & host_started < TRANSFERS & !port_ack
  ==>
  begin
    host_started := host_started + 1;
    host_transfer.op := op;
    host_transfer.onu := o;
    host_transfer.tag := host_started;
    host_state := HOST_REQ;
  end;
end;

rule "host sees acknowledge"
  host_state = HOST_REQ & port_ack
==>
begin
  assert port_rdata = host_transfer.tag "host receives the result of another transfer";
  host_state := HOST_RELEASE;
end;

rule "host sees acknowledge fall"
  host_state = HOST_RELEASE & !port_ack
==>
begin
  host_state := HOST_IDLE;
  undefine host_transfer;
end;

-- register side of the crossing

rule "port accepts"
  reg_cleared & !reg_reset & port_state = PORT_IDLE & host_state = HOST_REQ & !ack_seen
==>
begin
  held := host_transfer;
  port_req := true;
  port_state := PORT_BUSY;
end;

rule "port completes"
  reg_cleared & !reg_reset & port_state = PORT_BUSY & ack_seen
==>
begin
  assert clk_rdata = held.tag "acknowledge carries the result of another transfer";
  port_rdata := clk_rdata;
  port_ack := true;
  port_req := false;
  port_state := PORT_DONE;
  drop_idle_transfer();
end;

rule "port releases"
  reg_cleared & !reg_reset & port_state = PORT_DONE & host_state != HOST_REQ
==>
begin
  port_ack := false;
  undefine port_rdata;
  port_state := PORT_IDLE;
end;

rule "acknowledge synchronizer"
  ack_seen != clk_ack
==>
begin
  ack_seen := clk_ack;
  drop_idle_transfer();
end;

-- clk side of the crossing

rule "request synchronizer"
  req_seen != port_req
==>
begin
  req_seen := port_req;
  drop_idle_transfer();
end;

rule "clk side performs access"
  !clk_reset & req_seen & !clk_ack
==>
begin
  assert held.tag != 0 "register access performed that no host made";
  assert held.tag >= last_executed "register access performed after a newer one";
  last_executed := held.tag;
  clk_rdata := held.tag;
  clk_ack := true;
  if held.op != HOST_STATUS & cmd_state = CMD_IDLE then
    cmd_state := CMD_WAIT;
    cmd_onu := held.onu;
    cmd_write := held.op = HOST_CMD_WRITE;
    cmd_claimed := false;
    cmd_done := false;
  endif;
end;

rule "clk side releases"
  (!clk_reset | ACK_FALLS_WITH_REQUEST) & !req_seen & clk_ack
==>
begin
  clk_ack := false;
  drop_idle_transfer();
end;

-- resets

rule "clk reset asserted"
  !clk_reset
==>
begin
  clk_reset := true;
  for t: Slot do
    clear_acq(t);
    clear_trk(t);
    lane[t] := LANE_IDLE;
    if RESET_RECORD_PIPE then
      wb_event[t] := false;
    endif;
  endfor;
  if RESET_RECORD_PIPE then
    request_count := 0;
    response_count := 0;
    undefine requests;
    undefine responses;
  endif;
  clear_command();
  cmd_done := false;
  for o: Onu do
    record_current[o] := true;
  endfor;
  if !ACK_FALLS_WITH_REQUEST then
    clk_ack := false;
    drop_idle_transfer();
  endif;
end;

-- at power-up rst_n outlasts the clearing of the register side's request
rule "clk reset released"
  clk_reset
  & (clk_cleared | !RST_OUTLASTS_PORT_CLEAR | (reg_cleared & !req_seen))
==>
begin
  clk_reset := false;
  clk_cleared := true;
end;

rule "reg reset asserted"
  !CHECK_RECORDS & !reg_reset
==>
begin
  reg_reset := true;
  reg_cleared := true;
  port_state := PORT_IDLE;
  port_req := false;
  port_ack := false;
  undefine port_rdata;
  host_state := HOST_IDLE;
  undefine host_transfer;
  drop_idle_transfer();
end;

-- a reg_rst_n of the minimum length outlasts the handshake in flight
rule "reg reset released"
  reg_reset
  & (!REG_RESET_DRAINS_CROSSING | (!req_seen & !clk_ack & !ack_seen))
==>
begin
  reg_reset := false;
end;

-- properties

invariant "one holder per record"
  forall o: Onu do
    forall t: Slot do
      forall u: Slot do
        (holder(t, o) & holder(u, o)) -> t = u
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

invariant "lane and tracking stage agree"
  forall t: Slot do
    (lane[t] = LANE_TRACKING -> trk[t].state = TRK_LIVE)
    & (trk[t].state = TRK_LIVE -> lane[t] = LANE_TRACKING)
  endforall;

invariant "acknowledge only to a waiting host"
  port_ack -> (host_state != HOST_IDLE | reg_reset);

liveness "record command completes"
  cmd_state = CMD_IDLE;

liveness "tracking stages drain"
  forall t: Slot do trk[t].state = TRK_FREE endforall;

liveness "register transfer completes"
  host_state = HOST_IDLE & port_state = PORT_IDLE;
