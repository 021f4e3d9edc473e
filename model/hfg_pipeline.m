-- Forecourt-HFG lookup pipeline model

const
  BANK_COUNT: 2;
  ROW_COUNT: 1;
  WAY_COUNT: 1;
  TAG_COUNT: 1;
  TRACKER_COUNT: 1;
  IFT_COUNT: 2;
  SNOOP_SLOTS: 2;
  COMPLETION_SLOTS: 2;
  REPORT_SLOTS: 1;
  RX_DEPTH: 1;

  -- Pipeline rules (1 keeps the rule, 0 drops it to see the model fail)
  KEEP_FIRST_CANDIDATE: 1;
  KEEP_WB_FIRST: 1;
  KEEP_RESERVE_AT_L0: 1;
  KEEP_COMPARE_AT_L0: 1;
  KEEP_LOOKUP_FIRST: 1;
  KEEP_WAIT_WHEN_FULL: 1;
  KEEP_ADD_IN_SELECT: 1;
  KEEP_ROW_MATCH: 1;
  KEEP_BYPASS_L3: 1;
  KEEP_BYPASS_BUFFER: 1;
  KEEP_FOLD: 1;
  KEEP_ROW_AHEAD: 1;
  KEEP_MERGE: 1;

type
  Bank: scalarset(BANK_COUNT);
  Row: scalarset(ROW_COUNT);
  Way: 0..WAY_COUNT - 1;
  TagId: scalarset(TAG_COUNT);
  TrackerId: 0..TRACKER_COUNT - 1;
  IftId: scalarset(IFT_COUNT);
  RxIndex: 0..RX_DEPTH - 1;
  Slot: 0..1;

  Op: enum { RdShared, RdOwn };
  Kind: enum { KindWriteback, KindAbsent, KindForward, KindGrant };
  Source: enum { SourceWriteback, SourceAbsent, SourceHead };
  Outcome: enum { OutNone, OutSnoop, OutCompletion, OutSlotData, OutReport };

  WayEntry: record
    valid: boolean;
    tag: TagId;
    exclusive: boolean;
  end;
  Image: array[Way] of WayEntry;

  Message: record
    kind: Kind;
    bank: Bank;
    row: Row;
    tag: TagId;
    op: Op;
    exclusive: boolean;
  end;

  -- L1: the row selects were found in L0
  Lookup: record
    valid: boolean;
    message: Message;
    ift: IftId;
    match: boolean;
    entry: TrackerId;
    expected_match: boolean;
    bypass: boolean;
    slot_hit: array[Slot] of boolean;
  end;

  -- L2: the way results (view) and the row copy they came from
  Decision: record
    valid: boolean;
    message: Message;
    ift: IftId;
    match: boolean;
    entry: TrackerId;
    view: Image;
    row: Image;
    row_ahead: boolean;
  end;

  -- L3: the new row
  Change: record
    valid: boolean;
    bank: Bank;
    row: Row;
    image: Image;
  end;

  BufferSlot: record
    valid: boolean;
    row: Row;
    image: Image;
  end;
  Buffer: record
    slot: array[Slot] of BufferSlot;
    oldest: Slot;
  end;

  Tracker: record
    valid: boolean;
    bank: Bank;
    row: Row;
    tag: TagId;
    before_l0: boolean;
    acknowledged: boolean;
  end;

  IftState: enum { IftFree, IftPipe, IftSnoop, IftParked, IftRespond };
  IftEntry: record
    state: IftState;
    bank: Bank;
    row: Row;
    tag: TagId;
    entry: TrackerId;
    snoop_slot: boolean;
  end;

var
  sram: array[Bank] of array[Row] of Image;
  rdata: array[Bank] of Image;
  buffer: array[Bank] of Buffer;
  reference: array[Bank] of array[Row] of Image;

  rx: array[RxIndex] of Message;
  rx_count: 0..RX_DEPTH;
  tracker: array[TrackerId] of Tracker;
  ift: array[IftId] of IftEntry;
  snoop_slots_used: 0..SNOOP_SLOTS;
  completion_slots_used: 0..COMPLETION_SLOTS;
  report_slots_used: 0..REPORT_SLOTS;

  l1: Lookup;
  l2: Decision;
  l3: Change;

-- Helpers

procedure clear_image(var image: Image);
begin
  undefine image;
  for w: Way do
    image[w].valid := false;
  end;
end;

function same_line(t: TrackerId; b: Bank; r: Row; g: TagId): boolean;
begin
  return tracker[t].valid & tracker[t].bank = b & tracker[t].row = r
         & tracker[t].tag = g;
end;

function tracker_hit(b: Bank; r: Row; g: TagId): boolean;
begin
  return exists t: TrackerId do same_line(t, b, r, g) & !tracker[t].acknowledged end;
end;

function tracker_hit_entry(b: Bank; r: Row; g: TagId): TrackerId;
var e: TrackerId;
begin
  e := 0;
  for t: TrackerId do
    if same_line(t, b, r, g) & !tracker[t].acknowledged then
      e := t;
    end;
  end;
  return e;
end;

function row_matches(a: Row; b: Row): boolean;
begin
  return a = b | KEEP_ROW_MATCH = 0;
end;

function buffer_full(b: Bank): boolean;
begin
  return buffer[b].slot[0].valid & buffer[b].slot[1].valid;
end;

function bank_blocked(b: Bank): boolean;
begin
  return KEEP_WAIT_WHEN_FULL = 1 & buffer_full(b) & l3.valid & l3.bank = b;
end;

function free_ift(): boolean;
begin
  return exists i: IftId do ift[i].state = IftFree end;
end;

function line_busy(b: Bank; r: Row; g: TagId): boolean;
begin
  return (exists k: RxIndex do
            k < rx_count & rx[k].kind = KindForward
            & rx[k].bank = b & rx[k].row = r & rx[k].tag = g end)
         | (exists i: IftId do
              ift[i].state != IftFree
              & ift[i].bank = b & ift[i].row = r & ift[i].tag = g end);
end;

function writeback_waiting_for(b: Bank; r: Row): boolean;
begin
  return exists t: TrackerId do
    tracker[t].valid & tracker[t].before_l0 & tracker[t].bank = b & tracker[t].row = r
  end;
end;

function writeback_waiting(): boolean;
begin
  return exists t: TrackerId do tracker[t].valid & tracker[t].before_l0 end;
end;

function absent_waiting(): boolean;
begin
  return exists i: IftId do ift[i].state = IftParked end;
end;

function source_present(s: Source): boolean;
begin
  switch s
  case SourceWriteback: return writeback_waiting();
  case SourceAbsent: return absent_waiting();
  else return rx_count > 0;
  end;
end;

-- The bank that a source reads, valid only for a writeback or the RX head
function source_bank(s: Source): Bank;
var b: Bank;
begin
  undefine b;
  if s = SourceWriteback then
    for t: TrackerId do
      if tracker[t].valid & tracker[t].before_l0 then
        b := tracker[t].bank;
      end;
    end;
  else
    b := rx[0].bank;
  end;
  return b;
end;

function source_ready(s: Source): boolean;
begin
  switch s
  case SourceWriteback:
    return !bank_blocked(source_bank(s));
  case SourceAbsent:
    return KEEP_RESERVE_AT_L0 = 0 | completion_slots_used < COMPLETION_SLOTS;
  else
    if bank_blocked(rx[0].bank) then
      return false;
    end;
    if KEEP_RESERVE_AT_L0 = 0 then
      return true;
    end;
    if rx[0].kind = KindForward then
      return free_ift() & snoop_slots_used < SNOOP_SLOTS
             & completion_slots_used < COMPLETION_SLOTS;
    end;
    return report_slots_used < REPORT_SLOTS;
  end;
end;

-- Sources in arbitration order
function source_at(k: 0..2): Source;
begin
  if KEEP_WB_FIRST = 1 then
    switch k
    case 0: return SourceWriteback;
    case 1: return SourceAbsent;
    else return SourceHead;
    end;
  end;
  switch k
  case 0: return SourceAbsent;
  case 1: return SourceHead;
  else return SourceWriteback;
  end;
end;

function can_pass(): boolean;
var first_seen: boolean;
begin
  first_seen := false;
  for k: 0..2 do
    if !first_seen & source_present(source_at(k)) then
      if source_ready(source_at(k)) then
        return true;
      end;
      first_seen := KEEP_FIRST_CANDIDATE = 1;
    end;
  end;
  return false;
end;

-- Slot that a row from L3 takes in a bank that writes no row in this cycle
function add_target(b: Bank): Slot;
begin
  if KEEP_MERGE = 1 & buffer[b].slot[1].valid & buffer[b].slot[1].row = l3.row then
    return 1;
  end;
  if KEEP_MERGE = 1 & buffer[b].slot[0].valid & buffer[b].slot[0].row = l3.row then
    return 0;
  end;
  if buffer[b].slot[0].valid then
    return 1;
  end;
  return 0;
end;

-- Newest copy of a row: L3, the newer buffer slot holding it, then the SRAM
function newest_is_sequential(b: Bank; r: Row): boolean;
var image: Image;
    found: boolean;
begin
  image := sram[b][r];
  if l3.valid & l3.bank = b & l3.row = r then
    image := l3.image;
  else
    found := false;
    for k: Slot do
      if buffer[b].slot[k].valid & buffer[b].slot[k].row = r then
        if !found | k != buffer[b].oldest then
          image := buffer[b].slot[k].image;
        end;
        found := true;
      end;
    end;
  end;
  return image = reference[b][r];
end;

startstate
begin
  for b: Bank do
    for r: Row do
      clear_image(sram[b][r]);
      clear_image(reference[b][r]);
    end;
    undefine rdata[b];
    undefine buffer[b];
    for k: Slot do
      buffer[b].slot[k].valid := false;
    end;
    buffer[b].oldest := 0;
  end;
  undefine rx;
  rx_count := 0;
  undefine tracker;
  for t: TrackerId do
    tracker[t].valid := false;
  end;
  undefine ift;
  for i: IftId do
    ift[i].state := IftFree;
  end;
  snoop_slots_used := 0;
  completion_slots_used := 0;
  report_slots_used := 0;
  undefine l1;
  l1.valid := false;
  undefine l2;
  l2.valid := false;
  undefine l3;
  l3.valid := false;
end;

-- Environment: RX queue, east ports, home and TX

ruleset b: Bank; r: Row; g: TagId; op: Op do
  rule "forward arrives"
    rx_count < RX_DEPTH
  ==>
  begin
    undefine rx[rx_count];
    rx[rx_count].kind := KindForward;
    rx[rx_count].bank := b;
    rx[rx_count].row := r;
    rx[rx_count].tag := g;
    rx[rx_count].op := op;
    rx_count := rx_count + 1;
  end;
end;

ruleset b: Bank; r: Row; g: TagId; exclusive: boolean do
  rule "grant arrives"
    rx_count < RX_DEPTH
  ==>
  begin
    undefine rx[rx_count];
    rx[rx_count].kind := KindGrant;
    rx[rx_count].bank := b;
    rx[rx_count].row := r;
    rx[rx_count].tag := g;
    rx[rx_count].exclusive := exclusive;
    rx_count := rx_count + 1;
  end;
end;

ruleset t: TrackerId; b: Bank; r: Row; g: TagId do
  rule "writeback accepted"
    !tracker[t].valid & !tracker_hit(b, r, g) & !writeback_waiting()
  ==>
  begin
    tracker[t].valid := true;
    tracker[t].bank := b;
    tracker[t].row := r;
    tracker[t].tag := g;
    tracker[t].before_l0 := true;
    tracker[t].acknowledged := false;
  end;
end;

ruleset t: TrackerId do
  -- Home acknowledges only after every forward of the line has completed
  rule "writeback acknowledged"
    tracker[t].valid & !tracker[t].before_l0 & !tracker[t].acknowledged
    & !line_busy(tracker[t].bank, tracker[t].row, tracker[t].tag)
    & !(l1.valid & l1.message.kind = KindWriteback & l1.entry = t)
    & !(l2.valid & l2.message.kind = KindWriteback & l2.entry = t)
  ==>
  begin
    tracker[t].acknowledged := true;
  end;

  rule "tracker entry freed"
    tracker[t].valid & tracker[t].acknowledged
    & !(exists i: IftId do ift[i].state = IftRespond & ift[i].entry = t end)
    & !(l1.valid & l1.match & l1.entry = t)
    & !(l2.valid & l2.match & l2.entry = t)
  ==>
  begin
    undefine tracker[t];
    tracker[t].valid := false;
  end;
end;

ruleset i: IftId do
  rule "device answers present"
    ift[i].state = IftSnoop
  ==>
  begin
    undefine ift[i];
    ift[i].state := IftFree;
    snoop_slots_used := snoop_slots_used - 1;
  end;

  rule "device answers absent"
    ift[i].state = IftSnoop
  ==>
  begin
    ift[i].state := IftParked;
    ift[i].snoop_slot := false;
    snoop_slots_used := snoop_slots_used - 1;
  end;

  rule "response leaves on TX"
    ift[i].state = IftRespond
  ==>
  begin
    undefine ift[i];
    ift[i].state := IftFree;
  end;
end;

rule "device takes report"
  report_slots_used > 0
==>
begin
  report_slots_used := report_slots_used - 1;
end;

-- One core_clk cycle of L0 to L3

function clock_enabled(): boolean;
begin
  return l1.valid | l2.valid | l3.valid
         | (exists b: Bank do buffer[b].slot[0].valid | buffer[b].slot[1].valid end)
         | can_pass();
end;

procedure cycle(absent: IftId);
var hit: boolean;
    hit_way: Way;
    free: boolean;
    free_way: Way;
    way: Way;
    entry: WayEntry;
    changed: boolean;
    outcome: Outcome;
    base: Image;
    new_image: Image;
    sequential: Image;
    next_l3: Change;
    row: Image;
    view: Image;
    match: boolean;
    next_l2: Decision;
    first: Source;
    first_seen: boolean;
    first_reads: boolean;
    first_bank: Bank;
    source: Source;
    picked: boolean;
    pick: Lookup;
    reads: boolean;
    lookup_bank: Bank;
    done: boolean;
    drain: array[Bank] of boolean;
    add: boolean;
    kept: array[Slot] of boolean;
    merged: array[Slot] of boolean;
    target: Slot;
    appended: boolean;
    spare: BufferSlot;
    spare_hit: boolean;
    keep_row: boolean;
begin
  -- L2: decide from the way results and build the new row
  undefine next_l3;
  next_l3.valid := false;
  changed := false;
  undefine new_image;
  if l2.valid then
    alias m: l2.message do
      hit := false;
      free := false;
      undefine hit_way;
      undefine free_way;
      if m.kind != KindAbsent then
        for w: Way do
          if l2.view[w].valid & l2.view[w].tag = m.tag then
            hit := true;
            hit_way := w;
          end;
        end;
        for w: Way do
          if !free & !l2.view[w].valid then
            free := true;
            free_way := w;
          end;
        end;
      end;
      undefine way;
      undefine entry;
      outcome := OutNone;

      switch m.kind
      case KindWriteback:
        if hit then
          way := hit_way;
          entry.valid := false;
          changed := true;
        end;

      case KindAbsent:
        if l2.match then
          outcome := OutSlotData;
        else
          outcome := OutCompletion;
        end;

      case KindForward:
        if l2.match then
          outcome := OutSlotData;
        elsif hit then
          outcome := OutSnoop;
          way := hit_way;
          if m.op = RdOwn then
            entry.valid := false;
            changed := true;
          else
            entry := l2.view[hit_way];
            entry.exclusive := false;
            changed := l2.view[hit_way].exclusive;
          end;
        else
          outcome := OutCompletion;
        end;

      case KindGrant:
        outcome := OutReport;
        if hit then
          way := hit_way;
          entry := l2.view[hit_way];
          entry.exclusive := m.exclusive;
          changed := l2.view[hit_way].exclusive != m.exclusive;
        elsif free then
          way := free_way;
          entry.valid := true;
          entry.tag := m.tag;
          entry.exclusive := m.exclusive;
          changed := true;
        else
          error "grant to a full set";
        end;
      end;

      -- Apply the change to the row copy, and to the way results for the sequential order
      if m.kind != KindAbsent then
        base := l2.row;
        if KEEP_ROW_AHEAD = 1 & l2.row_ahead then
          if !l3.valid then
            error "row ahead missing from L3";
          end;
          base := l3.image;
        end;
        new_image := base;
        sequential := l2.view;
        if changed then
          new_image[way] := entry;
          sequential[way] := entry;
        end;
        reference[m.bank][m.row] := sequential;
      end;
      if changed then
        next_l3.valid := true;
        next_l3.bank := m.bank;
        next_l3.row := m.row;
        next_l3.image := new_image;
      end;

      -- In-flight entry and slots, with a completion sent at once
      if m.kind = KindForward | m.kind = KindAbsent then
        alias e: ift[l2.ift] do
          completion_slots_used := completion_slots_used - 1;
          if outcome = OutSnoop then
            if !e.snoop_slot then
              error "snoop reached L2 without a snoop slot";
            end;
            e.state := IftSnoop;
          else
            if e.snoop_slot then
              e.snoop_slot := false;
              snoop_slots_used := snoop_slots_used - 1;
            end;
            if outcome = OutSlotData then
              e.state := IftRespond;
              e.entry := l2.entry;
            else
              undefine e;
              e.state := IftFree;
            end;
          end;
        end;
      end;
    end;
  end;

  -- L1: take the newest copy by the selects from L0, fold in the change that L2 makes now
  undefine next_l2;
  next_l2.valid := false;
  if l1.valid then
    alias m: l1.message do
      next_l2.valid := true;
      next_l2.message := m;
      if m.kind = KindForward | m.kind = KindAbsent then
        next_l2.ift := l1.ift;
      end;

      if KEEP_COMPARE_AT_L0 = 1 | m.kind = KindWriteback then
        match := l1.match;
        if match | m.kind = KindWriteback then
          next_l2.entry := l1.entry;
        end;
      else
        match := tracker_hit(m.bank, m.row, m.tag);
        if match then
          next_l2.entry := tracker_hit_entry(m.bank, m.row, m.tag);
        end;
      end;
      if match != l1.expected_match then
        error "tracker result at L1 differs from sequential execution";
      end;
      next_l2.match := match;

      if m.kind = KindAbsent then
        next_l2.row_ahead := false;
      else
        row := rdata[m.bank];
        if KEEP_BYPASS_L3 = 1 & l1.bypass & l3.valid then
          row := l3.image;
        elsif KEEP_BYPASS_BUFFER = 1 & l1.slot_hit[0] then
          row := buffer[m.bank].slot[0].image;
        elsif KEEP_BYPASS_BUFFER = 1 & l1.slot_hit[1] then
          row := buffer[m.bank].slot[1].image;
        end;
        view := row;
        next_l2.row_ahead := false;
        if KEEP_FOLD = 1 & l2.valid & changed
           & l2.message.bank = m.bank & row_matches(l2.message.row, m.row) then
          view := new_image;
          next_l2.row_ahead := true;
        end;
        if view != reference[m.bank][m.row] then
          error "tag state at L1 differs from sequential execution";
        end;
        next_l2.view := view;
        if KEEP_ROW_AHEAD = 0 | !next_l2.row_ahead then
          next_l2.row := row;
        end;
      end;
    end;
  end;

  -- L0: the first candidate in priority order, and the banks that it leaves free to write
  undefine first;
  undefine first_bank;
  first_seen := false;
  for k: 0..2 do
    if !first_seen & source_present(source_at(k)) then
      first := source_at(k);
      first_seen := true;
    end;
  end;
  first_reads := first_seen & first != SourceAbsent;
  if first_reads then
    first_bank := source_bank(first);
  end;
  for b: Bank do
    drain[b] := buffer[b].slot[buffer[b].oldest].valid
                & (KEEP_LOOKUP_FIRST = 0 | !first_reads | first_bank != b | bank_blocked(b));
  end;

  -- Pass the first candidate, or with a lower one passing, the first ready
  undefine pick;
  pick.valid := false;
  picked := false;
  undefine source;
  first_seen := false;
  for k: 0..2 do
    if !picked & !first_seen & source_present(source_at(k)) then
      if source_ready(source_at(k)) then
        picked := true;
        source := source_at(k);
      else
        first_seen := KEEP_FIRST_CANDIDATE = 1;
      end;
    end;
  end;

  reads := false;
  undefine lookup_bank;
  if picked then
    switch source
    case SourceWriteback:
      for t: TrackerId do
        if tracker[t].valid & tracker[t].before_l0 then
          pick.message.kind := KindWriteback;
          pick.message.bank := tracker[t].bank;
          pick.message.row := tracker[t].row;
          pick.message.tag := tracker[t].tag;
          pick.entry := t;
        end;
      end;
    case SourceAbsent:
      pick.message.kind := KindAbsent;
      pick.message.bank := ift[absent].bank;
      pick.message.row := ift[absent].row;
      pick.message.tag := ift[absent].tag;
      pick.ift := absent;
    else
      pick.message := rx[0];
    end;
    pick.valid := true;

    -- Compare with every tracker entry
    pick.expected_match := tracker_hit(pick.message.bank, pick.message.row, pick.message.tag);
    if pick.message.kind = KindWriteback | pick.message.kind = KindGrant then
      pick.match := false;
      pick.expected_match := false;
      if pick.message.kind = KindWriteback then
        tracker[pick.entry].before_l0 := false;
      end;
    else
      pick.match := pick.expected_match;
      if pick.match then
        pick.entry := tracker_hit_entry(pick.message.bank, pick.message.row, pick.message.tag);
      end;
    end;

    -- Find where the newest copy of the row will be in L1
    if pick.message.kind = KindAbsent then
      pick.bypass := false;
      pick.slot_hit[0] := false;
      pick.slot_hit[1] := false;
    else
      reads := true;
      lookup_bank := pick.message.bank;
      pick.bypass := l2.valid & l2.message.kind != KindAbsent
                     & l2.message.bank = pick.message.bank
                     & row_matches(l2.message.row, pick.message.row);
      for k: Slot do
        alias s: buffer[pick.message.bank].slot[k] do
          pick.slot_hit[k] := s.valid & row_matches(s.row, pick.message.row);
        end;
        if KEEP_ADD_IN_SELECT = 1 & l3.valid & l3.bank = pick.message.bank then
          if add_target(pick.message.bank) = k & row_matches(l3.row, pick.message.row) then
            pick.slot_hit[k] := true;
          end;
        end;
      end;
      if drain[lookup_bank] then
        error "lookup and update in one bank in one cycle";
      end;
    end;

    -- Take the RX head and its reservations
    if source = SourceHead then
      for k: RxIndex do
        if k < rx_count - 1 then
          rx[k] := rx[k + 1];
        end;
      end;
      undefine rx[rx_count - 1];
      rx_count := rx_count - 1;
    end;
    if pick.message.kind = KindForward then
      done := false;
      for i: IftId do
        if !done & ift[i].state = IftFree then
          done := true;
          pick.ift := i;
          ift[i].state := IftPipe;
          ift[i].bank := pick.message.bank;
          ift[i].row := pick.message.row;
          ift[i].tag := pick.message.tag;
          ift[i].snoop_slot := false;
          if snoop_slots_used < SNOOP_SLOTS then
            ift[i].snoop_slot := true;
            snoop_slots_used := snoop_slots_used + 1;
          end;
        end;
      end;
      if !done then
        error "forward passed L0 without an in-flight entry";
      end;
    end;
    if pick.message.kind = KindAbsent then
      ift[pick.ift].state := IftPipe;
    end;
    if pick.message.kind = KindForward | pick.message.kind = KindAbsent then
      if completion_slots_used >= COMPLETION_SLOTS then
        error "forward or absent answer passed L0 without a completion slot";
      end;
      completion_slots_used := completion_slots_used + 1;
    end;
    if pick.message.kind = KindGrant then
      if report_slots_used >= REPORT_SLOTS then
        error "grant passed L0 without a report slot";
      end;
      report_slots_used := report_slots_used + 1;
    end;

    -- A grant never passes a writeback of its own set
    if pick.message.kind = KindGrant
       & writeback_waiting_for(pick.message.bank, pick.message.row) then
      error "grant passed L0 ahead of an accepted writeback of its set";
    end;
  end;

  -- Keep the bypass flag and the SRAM row only where L1 will use them
  keep_row := reads;
  if reads then
    pick.bypass := pick.bypass & changed;
    if (KEEP_BYPASS_L3 = 1 & pick.bypass)
       | (KEEP_BYPASS_BUFFER = 1 & (pick.slot_hit[0] | pick.slot_hit[1])) then
      keep_row := false;
    end;
  end;

  -- Clock edge: SRAM read, oldest row written, L3 row into the buffer
  for b: Bank do
    if keep_row & b = lookup_bank then
      rdata[b] := sram[b][pick.message.row];
    else
      undefine rdata[b];
    end;
  end;
  for b: Bank do
    alias u: buffer[b] do
      if drain[b] then
        sram[b][u.slot[u.oldest].row] := u.slot[u.oldest].image;
      end;
      add := l3.valid & l3.bank = b;
      for k: Slot do
        kept[k] := u.slot[k].valid & !(drain[b] & k = u.oldest);
        merged[k] := KEEP_MERGE = 1 & add & u.slot[k].valid & u.slot[k].row = l3.row;
      end;
      if merged[1] | (!merged[0] & kept[0]) then
        target := 1;
      else
        target := 0;
      end;
      appended := add & !(merged[target] & kept[target]);
      if appended & kept[target] then
        error "update buffer overflow";
      end;
      if add then
        u.slot[target].valid := true;
        u.slot[target].row := l3.row;
        u.slot[target].image := l3.image;
      end;
      if appended then
        if kept[1 - target] then
          u.oldest := 1 - target;
        else
          u.oldest := target;
        end;
      elsif drain[b] then
        u.oldest := 1 - u.oldest;
      end;
      for k: Slot do
        if !kept[k] & !(add & k = target) then
          undefine u.slot[k];
          u.slot[k].valid := false;
        end;
      end;
      if !u.slot[0].valid & !u.slot[1].valid then
        u.oldest := 0;
      end;

      -- Keep the older row in slot 0. Merging leaves at most one slot per set, so the slot
      -- numbers change nothing but the count of states.
      if KEEP_MERGE = 1 & u.oldest = 1 then
        spare := u.slot[0];
        u.slot[0] := u.slot[1];
        u.slot[1] := spare;
        u.oldest := 0;
        if reads & b = lookup_bank then
          spare_hit := pick.slot_hit[0];
          pick.slot_hit[0] := pick.slot_hit[1];
          pick.slot_hit[1] := spare_hit;
        end;
      end;
    end;
  end;

  -- Pipeline registers
  l3 := next_l3;
  l2 := next_l2;
  l1 := pick;
end;

-- The clock stops when no stage has work, so a state with nothing enabled is a deadlock
rule "clock"
  !absent_waiting() & clock_enabled()
==>
var done: boolean;
begin
  done := false;
  for i: IftId do
    if !done then
      done := true;
      cycle(i);
    end;
  end;
end;

-- Any parked absent answer may be the one that L0 takes
ruleset i: IftId do
  rule "clock with absent answer"
    ift[i].state = IftParked & clock_enabled()
  ==>
  begin
    cycle(i);
  end;
end;

-- Checks

invariant "no update lost"
  forall b: Bank do forall r: Row do
    newest_is_sequential(b, r)
  end end;
