const
  ENTRIES: 3;
  LINES: 2;
  CREDITS: 2;
  BEATS: 2;
  WAYS: 1;
  CHANNEL: CREDITS + LINES;     -- grants and snoops on the way

  -- Each switch set to true brings back a rule that the checker refuted.
  HOLDOFF_ON_CREDITS: false;    -- after a core reset, wait for the credits only
  RESET_CLEARS_FILL: false;     -- a core reset empties the fill register

  -- Each switch set to true breaks one of the L2's rules, so that the check
  -- that depends on it fails.
  REPLACE_WITHOUT_SNOOP: false; -- the L2 frees the way of an owned line
  REFILL_OWNED_LINE: false;     -- the L2 fills a line that the block owns

type
  EntryIndex: 0 .. ENTRIES - 1;
  Occupancy: 0 .. ENTRIES;
  Line: 0 .. LINES - 1;
  Beat: 0 .. BEATS - 1;
  BeatCount: 0 .. BEATS;
  Way: 0 .. WAYS - 1;
  CreditCount: 0 .. CREDITS;
  RequestCount: 0 .. ENTRIES + CREDITS;
  ChannelCount: 0 .. CHANNEL;
  SnoopCount: 0 .. LINES;

  EntryState: enum { Free, Idle, Requested, Granted, Owned, Claimed };

  Entry: record
    state: EntryState;
    line: Line;
    generation: boolean;        -- of the request out
    way: Way;                   -- named by the grant
  end;

  Request: record
    entry: EntryIndex;
    generation: boolean;
    line: Line;
    stale: boolean;             -- sent before a core reset
  end;

  MessageKind: enum { Grant, Snoop };

  Message: record
    kind: MessageKind;
    entry: EntryIndex;
    generation: boolean;
    line: Line;
    way: Way;
    stale: boolean;
  end;

  FillBeat: record
    valid: boolean;
    line: Line;
    way: Way;
    beat: Beat;
    fresh: boolean;             -- holds the latest data of its line
  end;

  ArrayBeat: record
    valid: boolean;
    line: Line;
    fresh: boolean;
  end;

  Directory: enum { Home, Filling, Core, Revoking };

  Service: record
    active: boolean;
    request: Request;
    filling: boolean;
    nextBeat: BeatCount;
  end;

var
  -- BLOCK
  entries: array [EntryIndex] of Entry;
  head: EntryIndex;
  tail: EntryIndex;
  occupancy: Occupancy;
  generation: boolean;
  outstanding: CreditCount;     -- credits not yet returned
  unanswered: RequestCount;     -- requests not yet granted
  holdoff: boolean;
  inReset: boolean;
  held: FillBeat;
  dataArray: array [Way] of array [Beat] of ArrayBeat;

  -- LINK
  requests: array [0 .. CREDITS - 1] of Request;
  requestCount: CreditCount;
  messages: array [0 .. CHANNEL - 1] of Message;
  messageCount: ChannelCount;
  acknowledgments: array [0 .. LINES - 1] of Line;
  acknowledgmentCount: SnoopCount;
  creditsOwed: CreditCount;
  offered: FillBeat;

  -- L2
  directory: array [Line] of Directory;
  homeFresh: array [Line] of boolean;
  placed: array [Line] of boolean;  -- has a way in the data array
  wayOf: array [Line] of Way;
  service: Service;

  -- Once set, resets, snoops and writes of other cores stop, and progress is
  -- checked on the paths that follow.
  quiet: boolean;

-- HELPERS

function isOwner(state: EntryState): boolean;
begin
  return state = Granted | state = Owned | state = Claimed;
end;

function age(entry: EntryIndex): Occupancy;
begin
  return (entry + ENTRIES - head) % ENTRIES;
end;

procedure clearEntry(var entry: Entry);
begin
  entry.state := Free;
  undefine entry.line;
  undefine entry.generation;
  undefine entry.way;
end;

procedure clearBeat(var beat: FillBeat);
begin
  beat.valid := false;
  undefine beat.line;
  undefine beat.way;
  undefine beat.beat;
  undefine beat.fresh;
end;

procedure clearService();
begin
  service.active := false;
  undefine service.request;
  undefine service.filling;
  undefine service.nextBeat;
end;

procedure pushMessage(message: Message);
begin
  assert messageCount < CHANNEL "channel overflow";
  messages[messageCount] := message;
  messageCount := messageCount + 1;
end;

procedure popMessage();
begin
  for i: 0 .. CHANNEL - 2 do
    if i + 1 < messageCount then
      messages[i] := messages[i + 1];
    end;
  end;
  messageCount := messageCount - 1;
  undefine messages[messageCount];
end;

function requestsOut(entry: EntryIndex): CreditCount;
var count: CreditCount;
begin
  count := 0;
  for i: 0 .. CREDITS - 1 do
    if i < requestCount then
      if requests[i].entry = entry & !requests[i].stale then
        count := count + 1;
      end;
    end;
  end;
  if service.active then
    if service.request.entry = entry & !service.request.stale then
      count := count + 1;
    end;
  end;
  for i: 0 .. CHANNEL - 1 do
    if i < messageCount then
      if messages[i].kind = Grant then
        if messages[i].entry = entry & !messages[i].stale then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function grantsOnTheWay(): ChannelCount;
var count: ChannelCount;
begin
  count := 0;
  for i: 0 .. CHANNEL - 1 do
    if i < messageCount then
      if messages[i].kind = Grant then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function snoopOnTheWay(line: Line): boolean;
begin
  return exists i: 0 .. CHANNEL - 1 do
    i < messageCount & messages[i].kind = Snoop & messages[i].line = line
  end;
end;

function wayFree(way: Way): boolean;
begin
  return !exists line: Line do
    placed[line] & wayOf[line] = way
  end;
end;

function wayHolds(way: Way; line: Line): boolean;
begin
  return forall beat: Beat do
    dataArray[way][beat].valid & dataArray[way][beat].line = line
  end;
end;

function wayFresh(way: Way; line: Line): boolean;
begin
  return forall beat: Beat do
    dataArray[way][beat].valid & dataArray[way][beat].line = line & dataArray[way][beat].fresh
  end;
end;

-- The L2 serves a line that has no way, and every way is taken.
function wayNeeded(): boolean;
begin
  return service.active & !service.filling
    & directory[service.request.line] = Home & !placed[service.request.line]
    & !exists way: Way do wayFree(way) end;
end;

-- RESET

startstate "power-on reset"
begin
  for entry: EntryIndex do
    clearEntry(entries[entry]);
  end;
  head := 0;
  tail := 0;
  occupancy := 0;
  generation := false;
  outstanding := 0;
  unanswered := 0;
  holdoff := false;
  inReset := false;
  clearBeat(held);
  for way: Way do
    for beat: Beat do
      dataArray[way][beat].valid := false;
      undefine dataArray[way][beat].line;
      undefine dataArray[way][beat].fresh;
    end;
  end;

  for i: 0 .. CREDITS - 1 do
    undefine requests[i];
  end;
  requestCount := 0;
  for i: 0 .. CHANNEL - 1 do
    undefine messages[i];
  end;
  messageCount := 0;
  for i: 0 .. LINES - 1 do
    undefine acknowledgments[i];
  end;
  acknowledgmentCount := 0;
  creditsOwed := 0;
  clearBeat(offered);

  for line: Line do
    directory[line] := Home;
    homeFresh[line] := true;
    placed[line] := false;
    undefine wayOf[line];
  end;
  clearService();
  quiet := false;
end;

-- STORES AND DRAIN

ruleset line: Line do
  rule "store opens entry"
    !inReset & occupancy < ENTRIES
  ==>
  begin
    assert entries[tail].state = Free "tail entry in use";
    entries[tail].state := Idle;
    entries[tail].line := line;
    tail := (tail + 1) % ENTRIES;
    occupancy := occupancy + 1;
  end;
end;

rule "drain claims head"
  !inReset & entries[head].state = Owned
==>
begin
  entries[head].state := Claimed;
end;

rule "drain writes head"
  !inReset & entries[head].state = Claimed
==>
var line: Line;
var way: Way;
begin
  line := entries[head].line;
  way := entries[head].way;
  assert directory[line] = Core | directory[line] = Revoking "drain writes a line it does not own";
  assert wayHolds(way, line) "drain writes a way of another line";
  assert wayFresh(way, line) "drain merges over a stale line";
  homeFresh[line] := false;
  clearEntry(entries[head]);
  head := (head + 1) % ENTRIES;
  occupancy := occupancy - 1;
end;

-- OWNERSHIP REQUESTS

ruleset entry: EntryIndex do
  rule "block requests ownership"
    !inReset & !holdoff & outstanding < CREDITS
    & entries[entry].state = Idle
    & !exists other: EntryIndex do
         entries[other].state = Idle & age(other) < age(entry)
       end
  ==>
  var request: Request;
  begin
    entries[entry].state := Requested;
    entries[entry].generation := generation;
    request.entry := entry;
    request.generation := generation;
    request.line := entries[entry].line;
    request.stale := false;
    requests[requestCount] := request;
    requestCount := requestCount + 1;
    outstanding := outstanding + 1;
    unanswered := unanswered + 1;
  end;
end;

-- The L2 may return a credit before or after its grant.
rule "L2 returns credit"
  creditsOwed > 0
==>
begin
  creditsOwed := creditsOwed - 1;
  assert outstanding > 0 "credit with no request outstanding";
  outstanding := outstanding - 1;
  if HOLDOFF_ON_CREDITS & outstanding = 0 then
    holdoff := false;
  end;
end;

-- GRANTS AND SNOOPS

rule "block takes grant"
  messageCount > 0 & messages[0].kind = Grant
==>
var message: Message;
var applies: boolean;
begin
  message := messages[0];
  popMessage();

  applies := false;
  if entries[message.entry].state = Requested then
    applies := entries[message.entry].generation = message.generation;
  end;

  if applies then
    assert !message.stale "grant applied to a reused entry";
    assert entries[message.entry].line = message.line "grant for another line";
    cover "second entry of an owned line granted" exists other: EntryIndex do
      other != message.entry & isOwner(entries[other].state) & entries[other].line = message.line
    end;
    undefine entries[message.entry].generation;
    entries[message.entry].way := message.way;
    if held.valid then
      cover "grant waits for the held fill beat" true;
      entries[message.entry].state := Granted;
    else
      entries[message.entry].state := Owned;
    end;
  else
    assert message.stale "grant with no request out";
    cover "old grant dropped" true;
  end;

  assert unanswered > 0 "grant with no request unanswered";
  unanswered := unanswered - 1;
  if !HOLDOFF_ON_CREDITS & unanswered = 0 then
    holdoff := false;
  end;
end;

rule "block takes snoop"
  messageCount > 0 & messages[0].kind = Snoop
==>
var line: Line;
begin
  line := messages[0].line;
  popMessage();
  cover "snoop acknowledged in reset" inReset;
  for entry: EntryIndex do
    if isOwner(entries[entry].state) then
      if entries[entry].line = line then
        cover "snoop cancels a claimed drain" entries[entry].state = Claimed;
        cover "snoop revokes an entry granted behind its last fill beat"
          entries[entry].state = Granted & held.valid & held.line = line & held.beat = BEATS - 1;
        entries[entry].state := Idle;
        undefine entries[entry].way;
      end;
    elsif entries[entry].state = Requested then
      cover "snoop leaves a requested entry alone" entries[entry].line = line;
    end;
  end;
  acknowledgments[acknowledgmentCount] := line;
  acknowledgmentCount := acknowledgmentCount + 1;
end;

-- FILL

rule "block accepts fill beat"
  offered.valid & !held.valid & !inReset
==>
begin
  held := offered;
  clearBeat(offered);
end;

rule "block writes fill beat"
  held.valid & !inReset
==>
begin
  dataArray[held.way][held.beat].valid := true;
  dataArray[held.way][held.beat].line := held.line;
  dataArray[held.way][held.beat].fresh := held.fresh;
  clearBeat(held);
  for entry: EntryIndex do
    if entries[entry].state = Granted then
      entries[entry].state := Owned;
    end;
  end;
end;

-- CORE RESET

rule "core reset begins"
  !inReset & !quiet
==>
begin
  for entry: EntryIndex do
    clearEntry(entries[entry]);
  end;
  head := 0;
  tail := 0;
  occupancy := 0;
  generation := !generation;
  if HOLDOFF_ON_CREDITS then
    holdoff := outstanding > 0;
  else
    holdoff := unanswered > 0;
  end;
  inReset := true;
  if RESET_CLEARS_FILL then
    clearBeat(held);
  end;

  -- every request and grant on the way now answers a lost entry
  for i: 0 .. CREDITS - 1 do
    if i < requestCount then
      requests[i].stale := true;
    end;
  end;
  if service.active then
    service.request.stale := true;
  end;
  for i: 0 .. CHANNEL - 1 do
    if i < messageCount then
      if messages[i].kind = Grant then
        messages[i].stale := true;
      end;
    end;
  end;
end;

rule "core reset ends"
  inReset
==>
begin
  inReset := false;
  cover "requests held back after reset" holdoff;
end;

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

-- L2

rule "L2 takes request"
  !service.active & requestCount > 0
==>
begin
  service.active := true;
  service.request := requests[0];
  service.filling := false;
  service.nextBeat := 0;
  for i: 0 .. CREDITS - 2 do
    if i + 1 < requestCount then
      requests[i] := requests[i + 1];
    end;
  end;
  requestCount := requestCount - 1;
  undefine requests[requestCount];
  creditsOwed := creditsOwed + 1;
end;

-- A line keeps its way until the L2 frees it, and a new line takes a free way.
ruleset way: Way do
  rule "L2 starts fill"
    service.active & !service.filling
    & (directory[service.request.line] = Home
       | REFILL_OWNED_LINE & directory[service.request.line] = Core)
    & (placed[service.request.line] ? wayOf[service.request.line] = way : wayFree(way))
  ==>
  var line: Line;
  begin
    line := service.request.line;
    cover "way of another line reused" !placed[line]
      & exists beat: Beat do dataArray[way][beat].valid & dataArray[way][beat].line != line end;
    if directory[line] = Home then
      directory[line] := Filling;
    end;
    placed[line] := true;
    wayOf[line] := way;
    service.filling := true;
  end;
end;

rule "L2 offers fill beat"
  service.active & service.filling & !offered.valid & service.nextBeat < BEATS
==>
begin
  offered.valid := true;
  offered.line := service.request.line;
  offered.way := wayOf[service.request.line];
  offered.beat := service.nextBeat;
  offered.fresh := homeFresh[service.request.line];
  service.nextBeat := service.nextBeat + 1;
end;

rule "L2 sends grant"
  service.active & messageCount < CHANNEL
  & (service.filling & service.nextBeat = BEATS & !offered.valid
     | !service.filling & directory[service.request.line] = Core & placed[service.request.line])
==>
var message: Message;
begin
  cover "grant without fill beats for a drained line" !service.filling & !homeFresh[service.request.line];
  message.kind := Grant;
  message.entry := service.request.entry;
  message.generation := service.request.generation;
  message.line := service.request.line;
  message.way := wayOf[service.request.line];
  message.stale := service.request.stale;
  pushMessage(message);
  directory[service.request.line] := Core;
  clearService();
end;

ruleset line: Line do
  -- Once the traffic stops, the L2 still snoops a line whose way it needs.
  rule "L2 snoops"
    (!quiet | wayNeeded() & placed[line]) & directory[line] = Core & messageCount < CHANNEL
    & !(service.active & service.request.line = line)
  ==>
  var message: Message;
  begin
    message.kind := Snoop;
    undefine message.entry;
    undefine message.generation;
    message.line := line;
    undefine message.way;
    undefine message.stale;
    pushMessage(message);
    directory[line] := Revoking;
  end;

  -- A line at home has had its snoop acknowledged since its last grant, so
  -- its way may go to another line. The broken L2 also takes the way of a
  -- line that the block owns when it needs the way, reads the line back and
  -- leaves the block its owner.
  rule "L2 frees way"
    placed[line]
    & (directory[line] = Home | REPLACE_WITHOUT_SNOOP & directory[line] = Core & wayNeeded())
    & !(service.active & service.request.line = line)
  ==>
  begin
    if !homeFresh[line] then
      assert wayFresh(wayOf[line], line) "stores lost when the L2 takes the line back";
      homeFresh[line] := true;
    end;
    placed[line] := false;
    undefine wayOf[line];
  end;

  rule "other core writes"
    !quiet & directory[line] = Home
    & (exists way: Way do exists beat: Beat do
         dataArray[way][beat].valid & dataArray[way][beat].line = line & dataArray[way][beat].fresh
       end end
       | held.valid & held.line = line & held.fresh)
  ==>
  begin
    for way: Way do
      for beat: Beat do
        if dataArray[way][beat].valid then
          if dataArray[way][beat].line = line then
            dataArray[way][beat].fresh := false;
          end;
        end;
      end;
    end;
    if held.valid then
      if held.line = line then
        held.fresh := false;
      end;
    end;
  end;
end;

rule "L2 takes acknowledgment"
  acknowledgmentCount > 0
==>
var line: Line;
begin
  line := acknowledgments[0];
  for i: 0 .. LINES - 2 do
    if i + 1 < acknowledgmentCount then
      acknowledgments[i] := acknowledgments[i + 1];
    end;
  end;
  acknowledgmentCount := acknowledgmentCount - 1;
  undefine acknowledgments[acknowledgmentCount];

  assert directory[line] = Revoking "acknowledgment with no snoop out";
  for entry: EntryIndex do
    if isOwner(entries[entry].state) then
      assert entries[entry].line != line "block kept a snooped line";
    end;
  end;

  -- eviction read of the line the core gives up
  if !homeFresh[line] & placed[line] then
    assert wayFresh(wayOf[line], line) "stores lost when the L2 takes the line back";
    homeFresh[line] := true;
  end;
  directory[line] := Home;
end;

-- OWNERSHIP

invariant "one owner per line"
  forall entry: EntryIndex do
    isOwner(entries[entry].state)
    -> directory[entries[entry].line] = Core | directory[entries[entry].line] = Revoking
  end;

invariant "snooped line given up"
  forall entry: EntryIndex do
    isOwner(entries[entry].state)
    -> !(directory[entries[entry].line] = Revoking & !snoopOnTheWay(entries[entry].line))
  end;

invariant "one request per entry"
  forall entry: EntryIndex do
    requestsOut(entry) = (entries[entry].state = Requested ? 1 : 0)
  end;

-- DATA

invariant "drain writes only a way of its line"
  forall entry: EntryIndex do
    entries[entry].state = Owned | entries[entry].state = Claimed
    -> wayHolds(entries[entry].way, entries[entry].line)
  end;

invariant "no drained store lost"
  forall line: Line do
    !homeFresh[line] -> exists way: Way do wayFresh(way, line) end
  end;

-- LINK

invariant "credits counted"
  outstanding = requestCount + creditsOwed;

invariant "grants counted"
  unanswered = requestCount + (service.active ? 1 : 0) + grantsOnTheWay();

-- PROGRESS

-- Every state can stop the traffic, so progress is checked from the stopped
-- states only.

liveness "every request answered"
  !quiet | outstanding = 0 & unanswered = 0 & acknowledgmentCount = 0;

liveness "every store drains"
  !quiet | occupancy = 0;
