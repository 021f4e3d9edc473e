-- Forecourt-HFG message model

const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  TRACKER_COUNT: 1;
  IFT_COUNT: 2;
  QUEUE_CREDITS: 2;
  GRANT_SLOTS: 1;
  WB_CREDITS: 1;
  TX_DEPTH: 2;
  MAX_VERSION: 1;
  RESET_LIMIT: 1;

  RX_DEPTH: QUEUE_CREDITS + TRACKER_COUNT;
  CMP_DEPTH: TRACKER_COUNT + GRANT_SLOTS + 1;

  -- Protocol rules (1 keeps the rule, 0 drops it to see the model fail)
  KEEP_D1: 1;
  KEEP_D2: 1;
  KEEP_D3: 1;
  KEEP_D4_USE: 1;
  KEEP_SNOOP_AFTER_REPORT: 1;
  KEEP_D5: 1;
  KEEP_H1: 1;
  KEEP_H2: 1;
  KEEP_D7: 1;
  KEEP_HOME_FILL_RULE: 1;
  KEEP_ACKED_NO_MATCH: 1;
  KEEP_ENTRY_AT_ACCEPT: 1;
  KEEP_ACK_BYPASS: 1;
  KEEP_DROP_AFTER_WB: 1;
  KEEP_WB_FIRST: 1;
  KEEP_RECOVERY: 1;
  KEEP_D9: 1;
  KEEP_D9_EXCLUSIVE: 1;
  KEEP_OLD_EPOCH_IDLE: 1;
  KEEP_KEPT_PRESENT: 1;
  KEEP_H6: 1;
  KEEP_G2: 1;

  -- Device variant (0 in the normal check)
  DEVICE_WAITS_ON_REQUEST: 0;

  -- Snoop hold of G1 (0 behind reports of its own line, 1 behind every earlier report of its set)
  HOLD_PER_SET: 0;

type
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  TrackerId: scalarset(TRACKER_COUNT);
  IftId: scalarset(IFT_COUNT);
  Version: 0..MAX_VERSION;
  Op: enum { RdShared, RdOwn };
  Grant: enum { GrantShared, GrantExclusive };

  RxKind: enum { RxForward, RxGrant, RxAck };
  RxMessage: record
    kind: RxKind;
    line: Line;
    op: Op;
    grant: Grant;
    version: Version;
    entry: TrackerId;
  end;
  RxIndex: 0..RX_DEPTH - 1;

  TxKind: enum { TxWriteback, TxData, TxCompletion };
  TxMessage: record
    kind: TxKind;
    line: Line;
    version: Version;
    drop: boolean;
    entry: TrackerId;
    copy: boolean;
  end;
  TxIndex: 0..TX_DEPTH - 1;

  CmpKind: enum { CmpWritebackDone, CmpGrantInstalled, CmpResetDone };
  CmpMessage: record
    kind: CmpKind;
    entry: TrackerId;
    line: Line;
    grant: Grant;
    version: Version;
  end;
  CmpIndex: 0..CMP_DEPTH - 1;

  Tag: record
    valid: boolean;
    line: Line;
    exclusive: boolean;
  end;

  TrackerEntry: record
    valid: boolean;
    line: Line;
    version: Version;
    acknowledged: boolean;
    sent: boolean;
    before_l0: boolean;
    readers: 0..IFT_COUNT;
    reporting: boolean;
    copy: boolean;
  end;

  IftState: enum { IftFree, IftSnoop, IftParked, IftData, IftCompletion };
  IftEntry: record
    state: IftState;
    line: Line;
    op: Op;
    version: Version;
    drop: boolean;
    entry: TrackerId;
    reports_ahead: 0..GRANT_SLOTS;
  end;

  DeviceState: enum { DevInvalid, DevShared, DevExclusive, DevFill, DevUpgrade };
  DeviceLine: record
    state: DeviceState;
    version: Version;
    before_reset: boolean;
    writeback_open: boolean;
    written: Version;
    written_copy: boolean;
    rewrite: boolean;
    kept: boolean;
    kept_version: Version;
    kept_entry: IftId;
    kept_old: boolean;
  end;

  -- A copy is a writeback that D8 sends again or that carries a line kept under D9
  Writeback: record
    valid: boolean;
    marker: boolean;
    line: Line;
    version: Version;
    copy: boolean;
  end;

  -- Data response whose in-flight entry was freed at the answer (only without G2)
  EarlyResponse: record
    valid: boolean;
    version: Version;
  end;

  OldSnoop: record
    valid: boolean;
    line: Line;
    op: Op;
  end;

  Directory: enum { HomeOwned, DeviceShared, DeviceExclusive };
  HomeLine: record
    directory: Directory;
    memory: Version;
    latest: Version;
    forward: boolean;
    op: Op;
    writeback: boolean;
    wb_version: Version;
    wb_entry: TrackerId;
    wb_waits: boolean;
    wb_drop: boolean;
    wb_take: boolean;
    request: boolean;
    want: Grant;
    upgrade: boolean;
    grant_lost: boolean;
    lost_grant: Grant;
    resend: boolean;
  end;

var
  home: array[Line] of HomeLine;
  wb_credits: 0..WB_CREDITS;
  rx: array[RxIndex] of RxMessage;
  rx_count: 0..RX_DEPTH;
  tags: array[Way] of Tag;
  tracker: array[TrackerId] of TrackerEntry;
  ift: array[IftId] of IftEntry;
  snoop_order: array[0..IFT_COUNT - 1] of IftId;
  snoop_count: 0..IFT_COUNT;
  old_snoops: array[IftId] of OldSnoop;
  skid: Writeback;
  recovery: boolean;
  credit_wait: boolean;
  resets: 0..RESET_LIMIT;
  tx: array[TxIndex] of TxMessage;
  tx_count: 0..TX_DEPTH;
  cmp: array[CmpIndex] of CmpMessage;
  cmp_count: 0..CMP_DEPTH;
  device: array[Line] of DeviceLine;
  wb: Writeback;
  marker_owed: boolean;
  early_responses: array[Line] of EarlyResponse;

-- Queue helpers

procedure rx_remove(k: RxIndex);
begin
  for j: RxIndex do
    if j >= k & j < rx_count - 1 then
      rx[j] := rx[j + 1];
    end;
  end;
  undefine rx[rx_count - 1];
  rx_count := rx_count - 1;
end;

procedure tx_push(kind: TxKind; line: Line; version: Version; drop: boolean);
begin
  assert tx_count < TX_DEPTH "TX overflow";
  undefine tx[tx_count];
  tx[tx_count].kind := kind;
  tx[tx_count].line := line;
  if kind != TxCompletion then
    tx[tx_count].version := version;
  end;
  if kind = TxData then
    tx[tx_count].drop := drop;
  end;
  tx_count := tx_count + 1;
end;

procedure tx_pop();
begin
  for j: TxIndex do
    if j < tx_count - 1 then
      tx[j] := tx[j + 1];
    end;
  end;
  undefine tx[tx_count - 1];
  tx_count := tx_count - 1;
end;

procedure cmp_pop();
begin
  for j: CmpIndex do
    if j < cmp_count - 1 then
      cmp[j] := cmp[j + 1];
    end;
  end;
  undefine cmp[cmp_count - 1];
  cmp_count := cmp_count - 1;
end;

procedure snoop_order_remove(i: IftId);
var found: boolean;
begin
  if KEEP_D1 = 0 then
    found := false;
    for k: 0..IFT_COUNT - 1 do
      if k < snoop_count then
        if snoop_order[k] = i then
          found := true;
        end;
        if found & k < snoop_count - 1 then
          snoop_order[k] := snoop_order[k + 1];
        end;
      end;
    end;
    assert found "snoop missing from its order";
    undefine snoop_order[snoop_count - 1];
    snoop_count := snoop_count - 1;
  end;
end;

procedure snoop_order_add(i: IftId);
begin
  if KEEP_D1 = 0 then
    snoop_order[snoop_count] := i;
    snoop_count := snoop_count + 1;
  end;
end;

-- Gateway lookups

function tracker_matches(t: TrackerId; l: Line): boolean;
begin
  return tracker[t].valid & tracker[t].line = l
         & (KEEP_ACKED_NO_MATCH = 0 | !tracker[t].acknowledged);
end;

function tag_hit(l: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].line = l end;
end;

function forward_credits_used(): 0..RX_DEPTH;
var n: 0..RX_DEPTH;
begin
  n := 0;
  for k: RxIndex do
    if k < rx_count then
      if rx[k].kind != RxAck then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function grant_reports(): 0..CMP_DEPTH;
var n: 0..CMP_DEPTH;
begin
  n := 0;
  for k: CmpIndex do
    if k < cmp_count then
      if cmp[k].kind = CmpGrantInstalled then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure hold_snoop(i: IftId);
begin
  if HOLD_PER_SET = 1 then
    ift[i].reports_ahead := grant_reports();
  end;
end;

function report_pending(l: Line): boolean;
var found: boolean;
begin
  found := false;
  for k: CmpIndex do
    if k < cmp_count then
      if cmp[k].kind = CmpGrantInstalled then
        if cmp[k].line = l then
          found := true;
        end;
      end;
    end;
  end;
  return found;
end;

function staging_busy(): boolean;
begin
  return exists t: TrackerId do tracker[t].valid & tracker[t].before_l0 end;
end;

function writeback_for_l0(): boolean;
begin
  if KEEP_ENTRY_AT_ACCEPT = 1 then
    return staging_busy();
  else
    return skid.valid & exists t: TrackerId do !tracker[t].valid end;
  end;
end;

function l0_taken_by_writeback(): boolean;
begin
  return KEEP_WB_FIRST = 1 & writeback_for_l0();
end;

function absent_parked(): boolean;
begin
  return exists i: IftId do ift[i].state = IftParked end;
end;

function snoop_outstanding(l: Line): boolean;
begin
  return exists i: IftId do ift[i].state = IftSnoop & ift[i].line = l end;
end;

function grant_queued(l: Line): boolean;
var found: boolean;
begin
  found := false;
  for k: RxIndex do
    if k < rx_count then
      if rx[k].kind = RxGrant then
        if rx[k].line = l then
          found := true;
        end;
      end;
    end;
  end;
  return found;
end;

function writeback_pending_l0(l: Line): boolean;
begin
  return (exists t: TrackerId do
            tracker[t].valid & tracker[t].before_l0 & tracker[t].line = l end)
         | (skid.valid & skid.line = l);
end;

procedure try_free(t: TrackerId);
begin
  if tracker[t].valid & tracker[t].acknowledged & tracker[t].sent
     & tracker[t].readers = 0 & !tracker[t].reporting then
    undefine tracker[t];
    tracker[t].valid := false;
  end;
end;

procedure invalidate_tag(l: Line);
begin
  for w: Way do
    if tags[w].valid then
      if tags[w].line = l then
        undefine tags[w];
        tags[w].valid := false;
      end;
    end;
  end;
end;

-- Device lookups

function device_holds(l: Line): boolean;
begin
  return device[l].state = DevShared | device[l].state = DevExclusive
         | device[l].state = DevUpgrade;
end;

function device_occupancy(): 0..LINE_COUNT + 1;
var n: 0..LINE_COUNT + 1;
begin
  n := 0;
  for l: Line do
    if device[l].state != DevInvalid then
      n := n + 1;
    end;
  end;
  if KEEP_D3 = 1 & wb.valid & !wb.marker & !wb.copy then
    n := n + 1;
  end;
  return n;
end;

-- The gateway holds a snoop until the grant reports that it waits for have left on cmp_*
function snoop_presented(i: IftId): boolean;
begin
  if KEEP_SNOOP_AFTER_REPORT = 1 then
    if HOLD_PER_SET = 1 then
      return ift[i].reports_ahead = 0;
    else
      return !report_pending(ift[i].line);
    end;
  end;
  return true;
end;

function device_has_data(l: Line): boolean;
begin
  return device_holds(l) | device[l].rewrite | (device[l].kept & KEEP_KEPT_PRESENT = 1);
end;

function device_may_answer_line(l: Line): boolean;
begin
  if DEVICE_WAITS_ON_REQUEST = 1
     & (device[l].state = DevFill | device[l].state = DevUpgrade) then
    return false;
  end;
  if KEEP_D2 = 1 & !device_has_data(l) & wb.valid & !wb.marker then
    if wb.line = l then
      return false;
    end;
  end;
  return true;
end;

function device_may_answer(i: IftId): boolean;
begin
  return snoop_presented(i) & device_may_answer_line(ift[i].line);
end;

procedure device_drop(l: Line; next: DeviceState);
begin
  device[l].state := next;
  undefine device[l].version;
  device[l].before_reset := false;
end;

procedure end_keep(l: Line);
begin
  device[l].kept := false;
  undefine device[l].kept_version;
  undefine device[l].kept_entry;
  undefine device[l].kept_old;
end;

-- Keep nothing for a snoop of the last epoch, which no later reset can follow
procedure keep_line(l: Line; v: Version; i: IftId; old: boolean);
begin
  if KEEP_D9 = 1 & (old | resets < RESET_LIMIT) then
    device[l].kept := true;
    device[l].kept_version := v;
    device[l].kept_entry := i;
    device[l].kept_old := old;
  end;
end;

procedure end_writeback(l: Line);
begin
  device[l].writeback_open := false;
  device[l].rewrite := false;
  undefine device[l].written;
  undefine device[l].written_copy;
end;

-- Release the line kept for the earlier snoop of this entry and epoch
procedure release_kept(i: IftId; old: boolean);
begin
  for k: Line do
    if device[k].kept then
      if device[k].kept_entry = i & device[k].kept_old = old then
        end_keep(k);
      end;
    end;
  end;
end;

-- Answer a snoop of entry i (old is its epoch) and return the data of a present answer
procedure device_answer(i: IftId; l: Line; op: Op; old: boolean;
                        var present: boolean; var version: Version);
begin
  release_kept(i, old);
  present := true;
  if device_holds(l) then
    version := device[l].version;
    if op = RdOwn then

      -- Keep only a line given up from Exclusive, because home's memory holds a Shared copy and
      -- a kept copy of a line under upgrade would be written back across its own grant.
      if device[l].state = DevExclusive | KEEP_D9_EXCLUSIVE = 0 then
        keep_line(l, version, i, old);
      end;
      if device[l].state = DevUpgrade then
        device_drop(l, DevFill);
      else
        device_drop(l, DevInvalid);
      end;
    elsif device[l].state = DevExclusive then
      device[l].state := DevShared;
    end;

  -- A writeback that D8 still owes is queued inside the device (D2)
  elsif device[l].rewrite then
    version := device[l].written;
    if op = RdOwn then
      end_writeback(l);
      keep_line(l, version, i, old);
    end;

  -- Answer a kept line from its kept data, as D2 answers a queued writeback
  elsif device[l].kept & KEEP_KEPT_PRESENT = 1 then
    version := device[l].kept_version;
    if op = RdOwn then
      keep_line(l, version, i, old);
    end;

  else
    present := false;
  end;
end;

startstate
begin
  undefine home;
  for l: Line do
    home[l].directory := HomeOwned;
    home[l].memory := 0;
    home[l].latest := 0;
    home[l].forward := false;
    home[l].writeback := false;
    home[l].request := false;
    home[l].grant_lost := false;
    home[l].resend := false;
    undefine device[l];
    device[l].state := DevInvalid;
    device[l].before_reset := false;
    device[l].writeback_open := false;
    device[l].rewrite := false;
    device[l].kept := false;
  end;
  wb_credits := WB_CREDITS;
  undefine rx;
  rx_count := 0;
  undefine tags;
  for w: Way do
    tags[w].valid := false;
  end;
  undefine tracker;
  for t: TrackerId do
    tracker[t].valid := false;
  end;
  undefine ift;
  for i: IftId do
    ift[i].state := IftFree;
  end;
  undefine snoop_order;
  snoop_count := 0;
  undefine old_snoops;
  for i: IftId do
    old_snoops[i].valid := false;
  end;
  undefine skid;
  skid.valid := false;
  recovery := false;
  credit_wait := false;
  resets := 0;
  undefine tx;
  tx_count := 0;
  undefine cmp;
  cmp_count := 0;
  undefine wb;
  wb.valid := false;
  marker_owed := false;
  undefine early_responses;
  for l: Line do
    early_responses[l].valid := false;
  end;
end;

procedure present_writeback(l: Line; v: Version; copy: boolean);
begin
  wb.valid := true;
  wb.marker := false;
  wb.line := l;
  wb.version := v;
  wb.copy := copy;
  device[l].writeback_open := true;

  -- Record the data for D8 only while a reset can still follow, and the kind only for D7
  if resets < RESET_LIMIT then
    device[l].written := v;
  end;
  if KEEP_D7 = 0 then
    device[l].written_copy := copy;
  end;
end;

-- Home

procedure close_writeback(l: Line);
begin
  if !home[l].wb_drop & (KEEP_H6 = 0 | home[l].wb_take) then
    assert home[l].wb_version = home[l].latest "stale writeback applied over newer data";
    home[l].memory := home[l].wb_version;
  end;
  home[l].writeback := false;
  undefine home[l].wb_version;
  undefine home[l].wb_waits;
  undefine home[l].wb_drop;
  undefine home[l].wb_take;
end;

ruleset l: Line; op: Op do
  rule "home sends forward"
    !home[l].forward & !home[l].writeback & !credit_wait & !home[l].grant_lost
    & forward_credits_used() < QUEUE_CREDITS
    & (home[l].directory = DeviceExclusive
       | (home[l].directory = DeviceShared & op = RdOwn))
  ==>
  begin
    assert rx_count < RX_DEPTH "RX overflow";
    undefine rx[rx_count];
    rx[rx_count].kind := RxForward;
    rx[rx_count].line := l;
    rx[rx_count].op := op;
    rx_count := rx_count + 1;
    home[l].forward := true;
    home[l].op := op;
  end;
end;

ruleset l: Line do
  rule "home grants"
    home[l].request & !home[l].forward & !credit_wait
    & (KEEP_H2 = 0 | !home[l].writeback)
    & forward_credits_used() < QUEUE_CREDITS
    & (home[l].directory = HomeOwned
       | (home[l].directory = DeviceShared & (home[l].upgrade | KEEP_HOME_FILL_RULE = 0)))
  ==>
  begin
    assert home[l].memory = home[l].latest "grant carries stale data";
    assert rx_count < RX_DEPTH "RX overflow";
    undefine rx[rx_count];
    rx[rx_count].kind := RxGrant;
    rx[rx_count].line := l;
    rx[rx_count].grant := home[l].want;
    rx[rx_count].version := home[l].memory;
    rx_count := rx_count + 1;
    if home[l].want = GrantExclusive then
      home[l].directory := DeviceExclusive;
    else
      home[l].directory := DeviceShared;
    end;

    -- Without D4 the device takes the line as soon as home grants it
    if KEEP_D4_USE = 0 then
      if home[l].want = GrantExclusive then
        device[l].state := DevExclusive;
      else
        device[l].state := DevShared;
      end;
      device[l].version := home[l].memory;
    end;

    home[l].request := false;
    undefine home[l].want;
    undefine home[l].upgrade;
  end;

  rule "home writes"
    home[l].directory = HomeOwned & !home[l].forward & !home[l].writeback
    & home[l].latest < MAX_VERSION
  ==>
  begin
    home[l].latest := home[l].latest + 1;
    home[l].memory := home[l].latest;
  end;

  rule "home acknowledges writeback"
    home[l].writeback & (KEEP_H1 = 0 | !home[l].wb_waits)
    & rx_count < RX_DEPTH & !credit_wait
  ==>
  begin
    close_writeback(l);
    undefine rx[rx_count];
    rx[rx_count].kind := RxAck;
    rx[rx_count].entry := home[l].wb_entry;
    rx_count := rx_count + 1;
    undefine home[l].wb_entry;
    wb_credits := wb_credits + 1;
  end;

  rule "home re-issues grant"
    home[l].grant_lost & !credit_wait
    & forward_credits_used() < QUEUE_CREDITS
  ==>
  begin
    assert home[l].memory = home[l].latest "grant carries stale data";
    assert rx_count < RX_DEPTH "RX overflow";
    undefine rx[rx_count];
    rx[rx_count].kind := RxGrant;
    rx[rx_count].line := l;
    rx[rx_count].grant := home[l].lost_grant;
    rx[rx_count].version := home[l].memory;
    rx_count := rx_count + 1;
    home[l].grant_lost := false;
    undefine home[l].lost_grant;
  end;

  rule "home re-issues forward"
    home[l].resend & !home[l].grant_lost & !credit_wait
    & forward_credits_used() < QUEUE_CREDITS
  ==>
  begin
    assert rx_count < RX_DEPTH "RX overflow";
    undefine rx[rx_count];
    rx[rx_count].kind := RxForward;
    rx[rx_count].line := l;
    rx[rx_count].op := home[l].op;
    rx_count := rx_count + 1;
    home[l].resend := false;
  end;
end;

-- Home retires each writeback that it received before the gateway's credit initialization without an
-- acknowledgment, taking its data by H6. The device sends every such writeback again by D8. Home takes
-- the initialization as soon as the old TX messages have arrived, because a later take only delays
-- the states that follow it.
procedure take_credit_initialization();
begin
  for l: Line do
    if home[l].writeback then
      close_writeback(l);
      undefine home[l].wb_entry;
    end;
    if home[l].forward then
      home[l].resend := true;
    end;
  end;
  wb_credits := WB_CREDITS;
  credit_wait := false;
end;

rule "home receives from TX"
  tx_count > 0
==>
var m: TxMessage;
    l: Line;
begin
  m := tx[0];
  l := m.line;
  tx_pop();
  switch m.kind
  case TxWriteback:
    if (home[l].directory = HomeOwned & !m.copy) | home[l].writeback then
      error "writeback of a line that home does not give to the device";
    end;
    home[l].writeback := true;
    home[l].wb_version := m.version;
    home[l].wb_entry := m.entry;
    home[l].wb_waits := home[l].forward;
    home[l].wb_drop := false;
    home[l].wb_take := home[l].directory != HomeOwned;
    home[l].directory := HomeOwned;

  case TxData:
    if !home[l].forward then
      error "data response without a forward";
    end;
    assert m.version = home[l].latest "requester received stale data";
    if m.drop then
      if !home[l].writeback then
        error "drop flag with no writeback to drop";
      end;
      home[l].wb_drop := true;
    end;
    home[l].memory := m.version;
    if home[l].op = RdShared & !home[l].writeback then
      home[l].directory := DeviceShared;
    else
      home[l].directory := HomeOwned;
    end;
    if home[l].writeback then
      home[l].wb_waits := false;
      home[l].wb_take := home[l].wb_take & home[l].op = RdShared;
    end;
    home[l].forward := false;
    undefine home[l].op;

  case TxCompletion:
    if !home[l].forward then
      error "completion without a forward";
    end;
    assert home[l].memory = home[l].latest "requester read stale memory";
    home[l].directory := HomeOwned;
    home[l].forward := false;
    undefine home[l].op;
    if home[l].writeback then
      home[l].wb_waits := false;
      home[l].wb_take := false;
    end;
  end;

  if credit_wait & tx_count = 0 then
    take_credit_initialization();
  end;
end;

-- Gateway: writeback port

ruleset t: TrackerId do
  rule "gateway accepts writeback"
    KEEP_ENTRY_AT_ACCEPT = 1 & wb.valid & !wb.marker
    & !tracker[t].valid & !staging_busy()
  ==>
  begin
    tracker[t].valid := true;
    tracker[t].line := wb.line;
    tracker[t].version := wb.version;
    tracker[t].acknowledged := false;
    tracker[t].sent := false;
    tracker[t].before_l0 := true;
    tracker[t].readers := 0;
    tracker[t].reporting := false;
    tracker[t].copy := wb.copy;
    undefine wb;
    wb.valid := false;
  end;
end;

rule "gateway accepts writeback into wb_if"
  KEEP_ENTRY_AT_ACCEPT = 0 & wb.valid & !wb.marker & !skid.valid
==>
begin
  skid := wb;
  undefine wb;
  wb.valid := false;
end;

rule "gateway accepts flush marker"
  wb.valid & wb.marker & (KEEP_ENTRY_AT_ACCEPT = 1 | !skid.valid)
==>
begin
  recovery := false;
  undefine wb;
  wb.valid := false;
end;

-- Gateway: L0 by priority (writeback, absent answer, RX queue head)

ruleset t: TrackerId do
  rule "L0 writeback"
    KEEP_ENTRY_AT_ACCEPT = 1 & tracker[t].valid & tracker[t].before_l0
  ==>
  begin
    invalidate_tag(tracker[t].line);
    tracker[t].before_l0 := false;
  end;

  rule "L0 writeback from wb_if"
    KEEP_ENTRY_AT_ACCEPT = 0 & skid.valid & !tracker[t].valid
  ==>
  begin
    tracker[t].valid := true;
    tracker[t].line := skid.line;
    tracker[t].version := skid.version;
    tracker[t].acknowledged := false;
    tracker[t].sent := false;
    tracker[t].before_l0 := false;
    tracker[t].readers := 0;
    tracker[t].reporting := false;
    tracker[t].copy := skid.copy;
    invalidate_tag(skid.line);
    undefine skid;
    skid.valid := false;
  end;
end;

ruleset i: IftId do
  rule "L0 absent answer"
    ift[i].state = IftParked & !l0_taken_by_writeback()
  ==>
  var hit: boolean;
  begin
    hit := false;
    for t: TrackerId do
      if !hit & tracker_matches(t, ift[i].line) then
        hit := true;
        ift[i].state := IftData;
        ift[i].drop := true;
        ift[i].entry := t;
        tracker[t].readers := tracker[t].readers + 1;
      end;
    end;
    if !hit then
      ift[i].state := IftCompletion;
    end;
  end;

  rule "L0 forward"
    rx_count > 0 & rx[0].kind = RxForward & ift[i].state = IftFree
    & !absent_parked() & !l0_taken_by_writeback()
  ==>
  var l: Line;
      op: Op;
      hit: boolean;
  begin
    l := rx[0].line;
    op := rx[0].op;
    rx_remove(0);
    ift[i].line := l;
    ift[i].op := op;

    -- Compare with the tracker first
    hit := false;
    for t: TrackerId do
      if !hit & tracker_matches(t, l) then
        hit := true;
        ift[i].state := IftData;
        ift[i].drop := true;
        ift[i].entry := t;
        tracker[t].readers := tracker[t].readers + 1;
      end;
    end;

    -- Then the tags
    if !hit then
      if tag_hit(l) then
        ift[i].state := IftSnoop;
        snoop_order_add(i);
        hold_snoop(i);
        if op = RdOwn then
          invalidate_tag(l);
        else
          for w: Way do
            if tags[w].valid then
              if tags[w].line = l then
                tags[w].exclusive := false;
              end;
            end;
          end;
        end;
      elsif recovery & KEEP_RECOVERY = 1 then
        ift[i].state := IftSnoop;
        snoop_order_add(i);
        hold_snoop(i);
      else
        ift[i].state := IftCompletion;
      end;
    end;
  end;
end;

rule "L0 grant"
  rx_count > 0 & rx[0].kind = RxGrant & grant_reports() < GRANT_SLOTS
  & !absent_parked() & !l0_taken_by_writeback()
==>
var l: Line;
    done: boolean;
begin
  l := rx[0].line;
  done := false;

  -- Set the state of a hit, else install into a free way
  for w: Way do
    if tags[w].valid then
      if tags[w].line = l then
        tags[w].exclusive := rx[0].grant = GrantExclusive;
        done := true;
      end;
    end;
  end;
  for w: Way do
    if !done & !tags[w].valid then
      tags[w].valid := true;
      tags[w].line := l;
      tags[w].exclusive := rx[0].grant = GrantExclusive;
      done := true;
    end;
  end;
  if !done then
    error "grant to a full set";
  end;

  undefine cmp[cmp_count];
  cmp[cmp_count].kind := CmpGrantInstalled;
  cmp[cmp_count].line := l;
  cmp[cmp_count].grant := rx[0].grant;
  cmp[cmp_count].version := rx[0].version;
  cmp_count := cmp_count + 1;
  rx_remove(0);
end;

-- Gateway: decode hands acknowledgments straight to the tracker

ruleset k: RxIndex do
  rule "decode writeback acknowledgment"
    k < rx_count & rx[k].kind = RxAck
    & (KEEP_ACK_BYPASS = 1 | k = 0)
    & forall j: RxIndex do j >= k | rx[j].kind != RxAck end
  ==>
  var t: TrackerId;
  begin
    t := rx[k].entry;
    rx_remove(k);
    if !tracker[t].valid then
      error "acknowledgment for a free tracker entry";
    end;
    if tracker[t].acknowledged then
      error "second acknowledgment for a tracker entry";
    end;
    assert tracker[t].sent "acknowledgment before the writeback was sent";
    tracker[t].acknowledged := true;
    tracker[t].reporting := true;
    assert cmp_count < CMP_DEPTH "cmp overflow";
    undefine cmp[cmp_count];
    cmp[cmp_count].kind := CmpWritebackDone;
    cmp[cmp_count].entry := t;
    cmp[cmp_count].line := tracker[t].line;
    cmp_count := cmp_count + 1;
  end;
end;

-- Gateway: TX scheduler

ruleset t: TrackerId do
  rule "TX sends writeback"
    tracker[t].valid & !tracker[t].sent & !tracker[t].before_l0
    & wb_credits > 0 & tx_count < TX_DEPTH & !credit_wait
  ==>
  begin
    tx_push(TxWriteback, tracker[t].line, tracker[t].version, false);
    tx[tx_count - 1].entry := t;
    tx[tx_count - 1].copy := tracker[t].copy;
    tracker[t].sent := true;
    wb_credits := wb_credits - 1;
  end;
end;

ruleset i: IftId do
  rule "TX sends data response"
    ift[i].state = IftData & tx_count < TX_DEPTH & !credit_wait
    & (!ift[i].drop | KEEP_DROP_AFTER_WB = 0 | tracker[ift[i].entry].sent)
  ==>
  var t: TrackerId;
  begin
    if ift[i].drop then
      t := ift[i].entry;
      assert tracker[t].valid & tracker[t].line = ift[i].line "writeback slot reused under a reader";
      tx_push(TxData, ift[i].line, tracker[t].version, true);
      tracker[t].readers := tracker[t].readers - 1;
      try_free(t);
    else
      tx_push(TxData, ift[i].line, ift[i].version, false);
    end;
    undefine ift[i];
    ift[i].state := IftFree;
  end;

  rule "TX sends completion"
    ift[i].state = IftCompletion & tx_count < TX_DEPTH & !credit_wait
  ==>
  begin
    tx_push(TxCompletion, ift[i].line, 0, false);
    undefine ift[i];
    ift[i].state := IftFree;
  end;
end;

-- Device

ruleset l: Line do
  rule "device writes"
    device[l].state = DevExclusive & home[l].latest < MAX_VERSION
  ==>
  begin
    home[l].latest := home[l].latest + 1;
    device[l].version := home[l].latest;
  end;

  rule "device evicts"
    (device[l].state = DevShared | device[l].state = DevExclusive) & !wb.valid
  ==>
  begin
    present_writeback(l, device[l].version, false);
    device_drop(l, DevInvalid);
  end;

  rule "device writes back kept line"
    device[l].kept & !wb.valid
  ==>
  begin
    present_writeback(l, device[l].kept_version, true);
    end_keep(l);
  end;

  rule "device writes back again"
    device[l].rewrite & marker_owed & !wb.valid
  ==>
  begin
    present_writeback(l, device[l].written, true);
    device[l].rewrite := false;
  end;

  rule "device requests upgrade"
    device[l].state = DevShared & !home[l].request
  ==>
  begin
    device[l].state := DevUpgrade;
    home[l].request := true;
    home[l].want := GrantExclusive;
    home[l].upgrade := true;
  end;
end;

ruleset l: Line; g: Grant do
  rule "device requests line"
    device[l].state = DevInvalid & !home[l].request & !device[l].kept
    & device_occupancy() < WAY_COUNT
    & (!device[l].writeback_open
       | (KEEP_D7 = 0 & !device[l].written_copy))
  ==>
  begin
    device[l].state := DevFill;
    home[l].request := true;
    home[l].want := g;
    home[l].upgrade := false;
  end;
end;

ruleset i: IftId do
  rule "device answers snoop"
    ift[i].state = IftSnoop
    & (KEEP_D1 = 1 | (snoop_count > 0 & snoop_order[0] = i))
    & device_may_answer(i)
  ==>
  var present: boolean;
      version: Version;
  begin
    snoop_order_remove(i);
    device_answer(i, ift[i].line, ift[i].op, false, present, version);
    if present & KEEP_G2 = 0 then
      early_responses[ift[i].line].valid := true;
      early_responses[ift[i].line].version := version;
      undefine ift[i];
      ift[i].state := IftFree;
    elsif present then
      ift[i].state := IftData;
      ift[i].version := version;
      ift[i].drop := false;
    else
      ift[i].state := IftParked;
    end;
  end;

  -- The gateway discards the answer to a snoop of the old epoch
  rule "device answers snoop of the old epoch"
    old_snoops[i].valid & device_may_answer_line(old_snoops[i].line)
  ==>
  var present: boolean;
      version: Version;
  begin
    device_answer(i, old_snoops[i].line, old_snoops[i].op, true, present, version);
    undefine old_snoops[i];
    old_snoops[i].valid := false;
  end;
end;

ruleset l: Line do
  rule "TX sends early data response"
    early_responses[l].valid & tx_count < TX_DEPTH & !credit_wait
  ==>
  begin
    tx_push(TxData, l, early_responses[l].version, false);
    undefine early_responses[l];
    early_responses[l].valid := false;
  end;
end;

rule "device takes cmp report"
  cmp_count > 0
==>
var m: CmpMessage;
    l: Line;
begin
  m := cmp[0];
  cmp_pop();
  switch m.kind
  case CmpWritebackDone:
    tracker[m.entry].reporting := false;
    try_free(m.entry);
    end_writeback(m.line);

  case CmpGrantInstalled:
    if HOLD_PER_SET = 1 then
      for i: IftId do
        if ift[i].state = IftSnoop & ift[i].reports_ahead > 0 then
          ift[i].reports_ahead := ift[i].reports_ahead - 1;
        end;
      end;
    end;
    l := m.line;
    if KEEP_D4_USE = 1 then
      if device[l].state != DevFill & device[l].state != DevUpgrade then
        error "grant report for a line the device did not request";
      end;
      if m.grant = GrantExclusive then
        device[l].state := DevExclusive;
      else
        device[l].state := DevShared;
      end;
      device[l].version := m.version;
    end;

  case CmpResetDone:
    marker_owed := true;

    -- Answer the remaining snoops of the old epoch at once and change no line for them, because
    -- the device may be granted their lines again. Their kept lines wait for the flush.
    if KEEP_OLD_EPOCH_IDLE = 1 then
      undefine old_snoops;
      for i: IftId do
        old_snoops[i].valid := false;
      end;
    end;
  end;
end;

rule "device sends flush marker"
  marker_owed & !wb.valid
  & (KEEP_D5 = 0 | forall l: Line do !device[l].before_reset end)
  & (forall l: Line do !device[l].rewrite & !device[l].kept end)
==>
begin
  wb.valid := true;
  wb.marker := true;
  undefine wb.copy;
  marker_owed := false;
end;

-- Core reset (gateway alone, at any time)

rule "core reset"
  resets < RESET_LIMIT
  & (forall i: IftId do !old_snoops[i].valid end)
==>
begin
  -- Mark the grants that home must send again
  for k: RxIndex do
    if k < rx_count then
      if rx[k].kind = RxGrant then
        home[rx[k].line].grant_lost := true;
        home[rx[k].line].lost_grant := rx[k].grant;
      end;
    end;
  end;
  for k: CmpIndex do
    if k < cmp_count then
      if cmp[k].kind = CmpGrantInstalled then
        home[cmp[k].line].grant_lost := true;
        home[cmp[k].line].lost_grant := cmp[k].grant;
      end;
    end;
  end;

  -- Keep the snoops that the device has seen, in the old epoch
  for i: IftId do
    if ift[i].state = IftSnoop & snoop_presented(i) then
      old_snoops[i].valid := true;
      old_snoops[i].line := ift[i].line;
      old_snoops[i].op := ift[i].op;
    end;
  end;

  -- Clear the gateway
  undefine rx;
  rx_count := 0;
  undefine tags;
  for w: Way do
    tags[w].valid := false;
  end;
  undefine tracker;
  for t: TrackerId do
    tracker[t].valid := false;
  end;
  undefine ift;
  for i: IftId do
    ift[i].state := IftFree;
  end;
  undefine snoop_order;
  snoop_count := 0;
  undefine skid;
  skid.valid := false;
  undefine early_responses;
  for l: Line do
    early_responses[l].valid := false;
  end;
  undefine cmp;
  cmp[0].kind := CmpResetDone;
  cmp_count := 1;
  recovery := true;
  credit_wait := true;
  wb_credits := 0;
  resets := resets + 1;
  if tx_count = 0 then
    take_credit_initialization();
  end;

  -- Mark what the device must write back after the reset-done report
  for l: Line do
    if device_holds(l) then
      device[l].before_reset := true;
    end;
    if device[l].kept then
      device[l].kept_old := true;
    end;
    if device[l].writeback_open & !(wb.valid & !wb.marker & wb.line = l) then
      device[l].rewrite := true;
    end;
  end;
end;

-- Ownership

invariant "one owner"
  forall l: Line do
    (device[l].state = DevExclusive -> home[l].directory = DeviceExclusive)
    & (device_holds(l) -> home[l].directory != HomeOwned)
  end;

invariant "one tag per line"
  forall w: Way do forall v: Way do
    (w != v & tags[w].valid & tags[v].valid) -> tags[w].line != tags[v].line
  end end;

invariant "one open tracker entry per line"
  forall t: TrackerId do forall u: TrackerId do
    (t != u & tracker[t].valid & tracker[u].valid
     & !tracker[t].acknowledged & !tracker[u].acknowledged)
    -> tracker[t].line != tracker[u].line
  end end;

invariant "tag implies device line"
  forall l: Line do
    tag_hit(l) ->
      (device_holds(l)
       | (wb.valid & !wb.marker & wb.line = l)
       | writeback_pending_l0(l)
       | (device[l].state = DevFill & report_pending(l)))
  end;

invariant "device line implies tag"
  forall l: Line do
    device_holds(l) ->
      (tag_hit(l) | snoop_outstanding(l) | device[l].before_reset
       | (KEEP_D4_USE = 0 & grant_queued(l)))
  end;

invariant "exclusive device line has exclusive tag"
  forall l: Line do
    device[l].state = DevExclusive ->
      (snoop_outstanding(l) | device[l].before_reset
       | (KEEP_D4_USE = 0 & grant_queued(l))
       | exists w: Way do tags[w].valid & tags[w].line = l & tags[w].exclusive end)
  end;

-- Progress

liveness "gateway and home drain"
  (forall l: Line do
     !home[l].forward & !home[l].writeback & !home[l].request
     & device[l].state != DevFill & device[l].state != DevUpgrade
   end)
  & (forall l: Line do
       !home[l].grant_lost & !home[l].resend & !device[l].rewrite & !early_responses[l].valid
     end)
  & (forall t: TrackerId do !tracker[t].valid end)
  & (forall i: IftId do !old_snoops[i].valid end)
  & !wb.valid & !marker_owed & !credit_wait & rx_count = 0 & tx_count = 0 & cmp_count = 0;
