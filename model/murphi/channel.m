const
  READS: 2;                       -- slot ring of the read data buffer
  ENTRIES: 4;                     -- release order, two halves per slot
  EB_DEPTH: 2;                    -- bursts per elastic buffer
  INSTANCES: 3;                   -- reads alive in the DRAM or the channel
  LAT_SHORT: 1;                   -- set point 0, odd offset 4
  LAT_LONG: 5;                    -- set point 1, odd offset 2
  FAULTS: 1;
  DISPLACE: true;                 -- an extra burst can push the later bursts of its lane back by a half
  QUIET_MARGIN: 6;                -- 4 in the interface as first written
  QUIET: LAT_LONG + 2 + 1 + QUIET_MARGIN;

type
  Id: 0..INSTANCES - 1;
  Slot: 0..READS - 1;
  Position: 0..ENTRIES - 1;
  Count: 0..ENTRIES;
  Lane: 0..1;
  Half: 0..1;
  Time: -6..LAT_LONG + 7;
  Send: enum { Waiting, Late, Sent, Lost };
  Stage: enum { Scheduled, Popped, Flushed };

  DramRead: record
    live: boolean;
    due: array [Half] of Time;
    send: array [Half] of array [Lane] of Send;
    dropped: boolean;                     -- its data will never be returned
  end;

  Entry: record
    slot: Slot;
    half: Half;
    due: Time;
    stage: Stage;
    ok: boolean;
    excused: boolean;
  end;

  Burst: record
    spurious: boolean;
    id: Id;
    half: Half;
  end;

  Expect: record
    id: Id;
    half: Half;
  end;

  Transfer: record
    id: Id;
    beat: 0..3;
    err: boolean;
    ok: boolean;
    excused: boolean;
  end;

var
  -- DRAM and host
  dram: array [Id] of DramRead;
  hostq: array [Position] of Expect;
  hostn: Count;
  host_second: boolean;                   -- first transfer of the oldest expected half taken
  faults: 0..FAULTS;
  suspect: array [Lane] of boolean;

  -- slot ring and release order
  slot_id: array [Slot] of Id;            -- read held by each slot
  slot_head: Slot;
  slot_count: 0..READS;
  order: array [Position] of Entry;
  order_head: Position;                   -- oldest half not yet sent to the return port
  done: Count;                            -- popped or flushed, not yet sent to the return port
  scheduled: Count;                       -- waiting for bursts

  -- arrival windows and elastic buffers
  arrived: array [Lane] of Count;         -- scheduled halves whose burst of the lane is counted
  eb: array [Lane] of array [0..EB_DEPTH - 1] of Burst;

  -- order check, drain and issue port
  prev_even: Time;
  prev_odd: Time;
  drain: boolean;
  offender: Slot;
  offender_valid: boolean;
  quiet: 0..QUIET;
  ri_ready: boolean;

  -- return port
  first_sent: boolean;                    -- first transfer of the half at order_head sent
  rr_valid: boolean;
  port: Transfer;
  skid_valid: boolean;
  skid: Transfer;
  returned: boolean;                      -- registered handshake of beat 3

-- SET POINTS AND LANES
function Latency(s: 0..1): Time;
begin
  if s = 0 then return LAT_SHORT; else return LAT_LONG; endif;
end;

function Odd(s: 0..1): Time;
begin
  if s = 0 then return 4; else return 2; endif;
end;

function Offset(l: Lane): Time;
begin
  if l = 0 then return 0; else return 1; endif;
end;

function At(k: Count): Position;
begin
  return (order_head + k) % ENTRIES;
end;

-- DRAM
function AllSent(i: Id): boolean;
begin
  return forall h: Half do forall l: Lane do
           dram[i].send[h][l] = Sent | dram[i].send[h][l] = Lost
         endforall endforall;
end;

function Held(i: Id): boolean;
begin
  return exists s: Slot do (s - slot_head + READS) % READS < slot_count & slot_id[s] = i endexists;
end;

procedure Retire(i: Id);
begin
  if dram[i].live then
    for h: Half do
      if forall l: Lane do dram[i].send[h][l] = Sent | dram[i].send[h][l] = Lost endforall then
        undefine dram[i].due[h];
      endif;
    end;
    if AllSent(i) & !Held(i) then
      undefine dram[i];
      dram[i].live := false;
    endif;
  endif;
end;

-- HOST
procedure HostAppend(i: Id);
begin
  for h: Half do
    assert hostn < ENTRIES "host queue overflow";
    hostq[hostn].id := i;
    hostq[hostn].half := h;
    hostn := hostn + 1;
  end;
end;

procedure HostInsert(i: Id);
var position: Count; earlier: boolean;
begin
  for h: Half do
    position := 0;
    for k: Position do
      if k < hostn then
        earlier := true;
        if !isundefined(dram[hostq[k].id].due[hostq[k].half]) then
          earlier := dram[hostq[k].id].due[hostq[k].half] < dram[i].due[h];
        endif;
        if earlier & position = k then position := k + 1; endif;
      endif;
    end;
    assert hostn < ENTRIES "host queue overflow";
    for k := ENTRIES - 1 to 1 by -1 do
      if k > position & k <= hostn then hostq[k] := hostq[k - 1]; endif;
    end;
    hostq[position].id := i;
    hostq[position].half := h;
    hostn := hostn + 1;
  end;
end;

procedure HostTake(t: Transfer);
begin
  if hostn = 0 then error "transfer with no read outstanding"; endif;
  if hostq[0].id != t.id | hostq[0].half != t.beat / 2 then error "half returned out of due order"; endif;
  if t.beat % 2 != (host_second ? 1 : 0) then error "transfer of a half lost or repeated"; endif;
  if !t.err & !t.ok & !t.excused then error "half returned with rr_err low and data of another half"; endif;
end;

procedure HostDone();
begin
  for k: Position do
    if k + 1 < hostn then hostq[k] := hostq[k + 1]; endif;
  end;
  hostn := hostn - 1;
  undefine hostq[hostn];
end;

function Outstanding(i: Id): boolean;
begin
  return exists k: Position do k < hostn & hostq[k].id = i endexists;
end;

function Expected(t: Transfer; k: Count; second: boolean): boolean;
begin
  return k < hostn & hostq[k].id = t.id & hostq[k].half = t.beat / 2 & t.beat % 2 = (second ? 1 : 0);
end;

-- half at order_head against the host queue, behind the halves whose second transfer waits at the port
function SendingExpected(): boolean;
var k: Count;
begin
  k := 0;
  if rr_valid & port.beat % 2 = 1 then k := k + 1; endif;
  if skid_valid & skid.beat % 2 = 1 then k := k + 1; endif;
  return k < hostn & hostq[k].id = slot_id[order[order_head].slot] & hostq[k].half = order[order_head].half;
end;

-- RELEASE ORDER
procedure Place(k: Count; s: Slot; h: Half; due: Time; stage: Stage);
begin
  order[At(k)].slot := s;
  order[At(k)].half := h;
  order[At(k)].due := due;
  order[At(k)].stage := stage;
  undefine order[At(k)].ok;
  undefine order[At(k)].excused;
end;

function OrderError(even: Time; odd: Time): boolean;
begin
  if !isundefined(prev_even) then
    if even < prev_even + 2 | odd < prev_odd + 2 then return true; endif;
  endif;
  return exists k: Position do
           k < scheduled &
           ((even - order[At(done + k)].due < 2 & order[At(done + k)].due - even < 2) |
            (odd - order[At(done + k)].due < 2 & order[At(done + k)].due - odd < 2))
         endexists;
end;

-- ARRIVAL CHECK
procedure Arrive(l: Lane; b: Burst; var found: boolean);
var k: Count;
begin
  if drain | quiet > 0 then return; endif;
  if !b.spurious then
    if dram[b.id].dropped then error "burst of a dropped read counted after its quiet period"; endif;
  endif;

  if arrived[l] = scheduled | arrived[l] = EB_DEPTH then
    found := true;
    return;
  endif;
  k := done + arrived[l];
  if order[At(k)].due + Offset(l) > 0 then
    found := true;
    return;
  endif;

  eb[l][arrived[l]] := b;
  arrived[l] := arrived[l] + 1;
  if b.spurious then suspect[l] := true; endif;
end;

procedure Deliver(l: Lane; late: boolean; lose: boolean; extra: boolean; var found: boolean);
var b: Burst; window: Time;
begin
  if extra then
    b.spurious := true;
    undefine b.id;
    undefine b.half;
    Arrive(l, b, found);
    if DISPLACE then
      for i: Id do
        if dram[i].live then
          for h: Half do
            if dram[i].send[h][l] = Waiting then dram[i].send[h][l] := Late; endif;
          end;
        endif;
      end;
    endif;
  endif;

  for i: Id do
    if dram[i].live then
      for h: Half do
        if dram[i].send[h][l] = Waiting | dram[i].send[h][l] = Late then
          window := dram[i].due[h] + Offset(l);
          if dram[i].send[h][l] = Late then window := window + 2; endif;
          if window = -1 | (window = 0 & !late) then
            if lose then
              dram[i].send[h][l] := Lost;
            else
              dram[i].send[h][l] := Sent;
              b.spurious := false;
              b.id := i;
              b.half := h;
              Arrive(l, b, found);
            endif;
          endif;
        endif;
      end;
    endif;
  end;
end;

-- START
startstate "idle"
begin
  for i: Id do
    undefine dram[i];
    dram[i].live := false;
  end;
  undefine hostq;
  hostn := 0;
  host_second := false;
  faults := FAULTS;
  for l: Lane do suspect[l] := false; end;
  undefine slot_id;
  slot_head := 0;
  slot_count := 0;
  undefine order;
  order_head := 0;
  done := 0;
  scheduled := 0;
  for l: Lane do arrived[l] := 0; end;
  undefine eb;
  undefine prev_even;
  undefine prev_odd;
  drain := false;
  undefine offender;
  offender_valid := false;
  quiet := 0;
  ri_ready := true;
  first_sent := false;
  rr_valid := false;
  undefine port;
  skid_valid := false;
  undefine skid;
  returned := false;
end;

-- ONE CYCLE
-- issue: 0 no read, 1 a read of set point 0, 2 of set point 1
-- fault: 0 none, 1 burst lost, 2 extra burst, 3 extra burst that displaces, on lane fault_lane
ruleset issue: 0..2; late0: boolean; late1: boolean; ready: boolean; fault: 0..3; fault_lane: Lane do
  rule "cycle"
    (fault = 0 | faults > 0) & (fault != 3 | DISPLACE) & (fault != 0 | fault_lane = 0)
  ==>
  var found: boolean; missing: boolean; s: Slot; i: Id; free: boolean; even: Time; odd: Time;
      ok: boolean; p: Position; late: boolean; taken: boolean; port_free: boolean; send: boolean;
      sent: Transfer; offered: boolean; held: Transfer;
  begin
    found := false;
    if fault != 0 then faults := faults - 1; endif;
    taken := rr_valid & ready;
    port_free := !rr_valid | ready;
    offered := rr_valid & !ready;
    if offered then held := port; endif;

    -- SLOT FREE
    -- The beat 3 handshake is registered before the slot count sees it.
    if returned then
      i := slot_id[slot_head];
      undefine slot_id[slot_head];
      slot_head := (slot_head + 1) % READS;
      slot_count := slot_count - 1;
      Retire(i);
      returned := false;
    endif;

    -- HANDSHAKE
    if taken then
      HostTake(port);
      if host_second then
        HostDone();
        host_second := false;
      else
        host_second := true;
      endif;
      if port.beat = 3 then
        if port.id != slot_id[slot_head] then error "slot ring freed out of order"; endif;
        returned := true;
      endif;
    endif;

    -- DRAIN
    if drain then
      for k: Position do
        if k < scheduled then
          order[At(done + k)].stage := Flushed;
          undefine order[At(done + k)].due;
          dram[slot_id[order[At(done + k)].slot]].dropped := true;
        endif;
      end;
      done := done + scheduled;
      scheduled := 0;
      for l: Lane do
        arrived[l] := 0;
        suspect[l] := false;
      end;
      undefine eb;
      if offender_valid then
        Place(done, offender, 0, 0, Flushed);
        Place(done + 1, offender, 1, 0, Flushed);
        undefine order[At(done)].due;
        undefine order[At(done + 1)].due;
        done := done + 2;
        offender_valid := false;
        undefine offender;
      endif;
      quiet := QUIET;
    endif;

    -- ISSUE
    if issue != 0 & ri_ready then
      assert slot_count < READS "read accepted with no free slot";
      free := false;
      for j: Id do
        if !free & !dram[j].live then
          free := true;
          i := j;
        endif;
      end;
      assert free "no free read instance";
      s := (slot_head + slot_count) % READS;
      slot_id[s] := i;
      slot_count := slot_count + 1;
      even := Latency(issue - 1);
      odd := even + Odd(issue - 1);
      undefine dram[i];
      dram[i].live := true;
      dram[i].dropped := false;
      dram[i].due[0] := even;
      dram[i].due[1] := odd;
      for h: Half do for l: Lane do dram[i].send[h][l] := Waiting; end; end;

      if OrderError(even, odd) then
        found := true;
        offender := s;
        offender_valid := true;
        dram[i].dropped := true;
        HostAppend(i);
      else
        if scheduled > 0 & order[At(done + scheduled - 1)].due > even then
          -- the previous odd half is due after this even half
          for l: Lane do
            assert arrived[l] < scheduled "burst counted for a half not yet due";
          end;
          order[At(done + scheduled)] := order[At(done + scheduled - 1)];
          Place(done + scheduled - 1, s, 0, even, Scheduled);
        else
          Place(done + scheduled, s, 0, even, Scheduled);
        endif;
        Place(done + scheduled + 1, s, 1, odd, Scheduled);
        scheduled := scheduled + 2;
        prev_even := even;
        prev_odd := odd;
        HostInsert(i);
      endif;
    endif;

    -- ARRIVALS
    for l: Lane do
      late := (l = 0 ? late0 : late1);
      Deliver(l, late, fault = 1 & fault_lane = l, fault >= 2 & fault_lane = l, found);
    end;

    -- POP
    if scheduled > 0 & arrived[0] > 0 & arrived[1] > 0 then
      p := At(done);
      ok := true;
      for l: Lane do
        if eb[l][0].spurious then
          ok := false;
        elsif eb[l][0].id != slot_id[order[p].slot] | eb[l][0].half != order[p].half then
          ok := false;
        endif;
        for k := 0 to EB_DEPTH - 2 do eb[l][k] := eb[l][k + 1]; end;
        undefine eb[l][EB_DEPTH - 1];
        arrived[l] := arrived[l] - 1;
      end;
      order[p].stage := Popped;
      undefine order[p].due;
      order[p].ok := ok;
      order[p].excused := !ok & (suspect[0] | suspect[1]);
      done := done + 1;
      scheduled := scheduled - 1;
    endif;

    -- MISSING
    missing := exists l: Lane do
                 arrived[l] < scheduled & order[At(done + arrived[l])].due + Offset(l) = -1
               endexists;

    -- SEND
    -- The channel side sees only the skid valid bit, never ready.
    send := done > 0 & !skid_valid;
    if send then
      p := order_head;
      sent.id := slot_id[order[p].slot];
      sent.beat := 2 * order[p].half + (first_sent ? 1 : 0);
      sent.err := order[p].stage = Flushed;
      sent.ok := order[p].stage = Popped & order[p].ok;
      sent.excused := order[p].stage = Popped & order[p].excused;
      if first_sent then
        undefine order[p];
        order_head := (order_head + 1) % ENTRIES;
        done := done - 1;
      endif;
      first_sent := !first_sent;
    endif;

    -- PORT REGISTER AND SKID ENTRY
    if port_free then
      if skid_valid then
        port := skid;
        rr_valid := true;
        skid_valid := false;
        undefine skid;
      elsif send then
        port := sent;
        rr_valid := true;
      else
        rr_valid := false;
        undefine port;
      endif;
    elsif send then
      skid := sent;
      skid_valid := true;
    endif;

    if offered then
      if !rr_valid | port.id != held.id | port.beat != held.beat | port.err != held.err |
         port.ok != held.ok | port.excused != held.excused then
        error "port outputs changed while offered";
      endif;
    endif;

    -- NEXT CYCLE
    drain := found | missing;
    for k: Position do
      if k < scheduled then order[At(done + k)].due := order[At(done + k)].due - 1; endif;
    end;
    for j: Id do
      if dram[j].live then
        for h: Half do
          if !isundefined(dram[j].due[h]) then dram[j].due[h] := dram[j].due[h] - 1; endif;
        end;
        Retire(j);
      endif;
    end;
    if !isundefined(prev_even) then
      if prev_even > LAT_SHORT - 2 then prev_even := prev_even - 1; endif;
      if prev_odd > LAT_SHORT - 2 then prev_odd := prev_odd - 1; endif;
    endif;
    if quiet > 0 then quiet := quiet - 1; endif;
    ri_ready := !drain & quiet = 0 & slot_count < READS;
  end;
endruleset;

-- PROPERTIES
invariant "release order within the slots"
  done + scheduled <= 2 * slot_count;

invariant "elastic buffer holds the counted bursts"
  forall l: Lane do arrived[l] <= scheduled & arrived[l] <= EB_DEPTH endforall;

invariant "scheduled halves leave by the end of their window"
  forall k: Position do k < scheduled -> order[At(done + k)].due >= -3 endforall;

invariant "every expected half is scheduled, waiting to be sent or in the port or skid entry"
  hostn = done + scheduled + (offender_valid ? 2 : 0) +
          (rr_valid & port.beat % 2 = 1 ? 1 : 0) + (skid_valid & skid.beat % 2 = 1 ? 1 : 0);

invariant "skid entry full only behind a full port register"
  skid_valid -> rr_valid;

invariant "first transfer sent only of a half waiting to be sent"
  first_sent -> done > 0;

invariant "port register holds the next transfer in due order"
  rr_valid -> Expected(port, 0, host_second);

invariant "skid entry holds the transfer after the port register"
  skid_valid -> (port.beat % 2 = 0 ? Expected(skid, 0, true) : Expected(skid, 1, false));

invariant "next transfer sent follows the port register and skid entry"
  (skid_valid ? skid.beat % 2 = 1 : (rr_valid ? port.beat % 2 = 1 : !host_second)) = !first_sent &
  (done > 0 -> SendingExpected());

invariant "every expected half belongs to a held slot"
  forall k: Position do k < hostn -> Held(hostq[k].id) endforall;

invariant "a slot is held until the cycle after its last transfer is taken"
  forall s: Slot do
    (s - slot_head + READS) % READS < slot_count ->
      (Outstanding(slot_id[s]) ? !(returned & s = slot_head) : returned & s = slot_head)
  endforall;

-- REACHED AT LEAST ONCE
cover "halves of two reads interleave"
  scheduled = 4 & order[At(done)].slot = order[At(done + 2)].slot;

cover "popped half returned ahead of flushed halves"
  done >= 2 & order[order_head].stage = Popped & order[At(1)].stage = Flushed;

cover "wrong burst passed before the extra burst is found"
  exists k: Position do k < done & order[At(k)].stage = Popped & order[At(k)].excused endexists;

cover "order error"
  offender_valid;

cover "both slots held while the port and skid entry stall"
  slot_count = READS & skid_valid & done > 0;

cover "skid entry holds the first transfer of the next half"
  skid_valid & skid.beat % 2 = 0;

cover "buffer full in the cycle after the last transfer of a read is taken"
  returned & slot_count = READS;
