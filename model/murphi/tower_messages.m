-- ============================================================================
-- tower_messages.m  Message model of tower event building
-- ============================================================================
--
-- Two sources and two towers run two events. Queues, regions and the copy
-- limit are scaled down as the constants show, and source 0 alone sends
-- clusters, at most three in a run. Each rule moves one message: a word into
-- a source queue, a copy granted into a region, a trailer onto the trailer
-- bus, a broadcast, a timeout, or the emission of one source's clusters. The
-- crossbar and the trailer bus deliver in the rule that sends, and
-- tower_pipeline.m covers their timing.
--
-- Left out: event ID wrap (IDs are compared as plain numbers), SOURCE_ENABLE
-- and TOWER_ENABLE (all enabled), the truncated flag, unrouted clusters,
-- counters and the word formats. Every rule makes progress and a run is
-- finite, so a state from which the end of the run cannot be reached is a
-- deadlock that the checker reports.
--
-- The rule switches are true for the amended rules. Set false, each one
-- selects the rule as first written or, where the specification was silent,
-- the other reading, and the checker must reject it.

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  SOURCES             : 2;
  TOWERS              : 2;
  EVENTS              : 2;
  MAX_CLUSTERS        : 3;
  CLUSTER_BUDGET      : 3;
  CLUSTER_SOURCES     : 1;
  CLUSTER_DEPTH       : 2;
  TRAILER_DEPTH       : 1;
  DESC_DEPTH          : 2;
  REGION_SIZE         : 2;
  COPY_LIMIT          : 2;
  COMPLETE_NEEDS_DATA : true;
  TIMEOUT_AFTER_LATE  : true;
  TAKE_AFTER_READ     : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  source_t  : 0..SOURCES-1;
  tower_t   : scalarset(TOWERS);
  event_t   : 0..EVENTS-1;
  step_t    : 0..EVENTS;
  count_t   : 0..MAX_CLUSTERS;
  slot_t    : 0..REGION_SIZE-1;
  mask_t    : array [tower_t] of boolean;
  tally_t   : array [tower_t] of count_t;

  -- position is checker state, the event's place in its source's sequence
  tag_t : record
    event    : event_t;
    position : event_t;
  end;

  cluster_t : record
    tag      : tag_t;
    mask     : mask_t;
  end;

  trailer_t : record
    filled   : boolean;
    event    : event_t;
    position : event_t;
    ahead    : 0..CLUSTER_DEPTH;
    dropped  : boolean;
    skipped  : boolean;
    overflow : mask_t;
    offered  : tally_t;
  end;

  descriptor_t : record
    event    : event_t;
    position : event_t;
    count    : count_t;
    flagged  : boolean;
    offered  : count_t;
  end;

  source_state_t : record
    position      : step_t;
    open          : boolean;
    accepted      : boolean;
    event         : event_t;
    sent          : count_t;
    stopped       : boolean;
    framed        : array [event_t] of boolean;
    skip          : boolean;
    clusters      : array [0..CLUSTER_DEPTH-1] of cluster_t;
    cluster_count : 0..CLUSTER_DEPTH;
    trailers      : array [0..TRAILER_DEPTH-1] of trailer_t;
    trailer_count : 0..TRAILER_DEPTH;
    copies        : array [tower_t] of count_t;
  end;

  region_t : record
    slots    : array [slot_t] of tag_t;
    read     : slot_t;
    write    : slot_t;
    writes   : count_t;
    credit   : 0..REGION_SIZE;
  end;

  queue_t : record
    entries  : array [0..DESC_DEPTH-1] of descriptor_t;
    count    : 0..DESC_DEPTH;
    credit   : 0..DESC_DEPTH;
  end;

  tower_state_t : record
    started  : boolean;
    current  : step_t;
    emitting : boolean;
    included : array [source_t] of boolean;
    reading  : source_t;
    taken    : boolean;
    held     : descriptor_t;
    absent   : array [source_t] of boolean;
    regions  : array [source_t] of region_t;
    queues   : array [source_t] of queue_t;
  end;

var
  sources   : array [source_t] of source_state_t;
  towers    : array [tower_t] of tower_state_t;
  announced : step_t;
  reordered : boolean;
  finished  : boolean;
  budget    : 0..CLUSTER_BUDGET;

-- ----------------------------------------------------------------------------
-- Event ID comparison and descriptor heads
-- ----------------------------------------------------------------------------

function older(a: step_t; b: step_t): boolean;
begin
  return a < b;
end;

function head_late(t: tower_t; s: source_t): boolean;
begin
  if !towers[t].started | towers[t].queues[s].count = 0 then
    return false;
  end;
  return older(towers[t].queues[s].entries[0].event, towers[t].current);
end;

function head_equal(t: tower_t; s: source_t): boolean;
begin
  if !towers[t].started | towers[t].queues[s].count = 0 then
    return false;
  end;
  return towers[t].queues[s].entries[0].event = towers[t].current;
end;

function head_newer(t: tower_t; s: source_t): boolean;
begin
  if !towers[t].started | towers[t].queues[s].count = 0 then
    return false;
  end;
  return older(towers[t].current, towers[t].queues[s].entries[0].event);
end;

function late_pending(t: tower_t): boolean;
begin
  return exists s: source_t do head_late(t, s) end;
end;

-- A source has delivered the current event when its first descriptor that
-- is not late carries it, wherever that descriptor stands in the queue.
function delivered(t: tower_t; s: source_t): boolean;
begin
  alias queue: towers[t].queues[s] do
    for i := 0 to DESC_DEPTH-1 do
      if i < queue.count then
        if !older(queue.entries[i].event, towers[t].current) then
          return queue.entries[i].event = towers[t].current;
        end;
      end;
    end;
  end;
  return false;
end;

function region_used(t: tower_t; s: source_t): 0..REGION_SIZE;
var used: 0..REGION_SIZE;
begin
  used := 0;
  for i: slot_t do
    if !isundefined(towers[t].regions[s].slots[i].event) then
      used := used + 1;
    end;
  end;
  return used;
end;

-- ----------------------------------------------------------------------------
-- Source queue
-- ----------------------------------------------------------------------------

procedure open_event(s: source_t; id: event_t);
begin
  alias source: sources[s] do
    source.open := true;
    source.event := id;
    source.sent := 0;
    source.framed[id] := true;
    if source.trailer_count < TRAILER_DEPTH then
      alias entry: source.trailers[source.trailer_count] do
        entry.filled := false;
        entry.event := id;
        entry.position := source.position;
        entry.ahead := 0;
        entry.dropped := false;
        entry.skipped := source.skip;
        for t: tower_t do
          entry.overflow[t] := false;
          entry.offered[t] := 0;
        end;
      end;
      source.trailer_count := source.trailer_count + 1;
      source.accepted := true;
      source.skip := false;
    else
      source.accepted := false;
      source.skip := true;
    end;
  end;
end;

procedure take_cluster(s: source_t; mask: mask_t);
begin
  alias source: sources[s] do
    assert source.open "cluster outside an event";
    if source.accepted then
      alias entry: source.trailers[source.trailer_count - 1] do
        assert !entry.filled "cluster after its trailer";
        for t: tower_t do
          if mask[t] then
            entry.offered[t] := entry.offered[t] + 1;
          end;
        end;
        if source.cluster_count < CLUSTER_DEPTH then
          alias cluster: source.clusters[source.cluster_count] do
            cluster.tag.event := source.event;
            cluster.tag.position := source.position;
            cluster.mask := mask;
          end;
          source.cluster_count := source.cluster_count + 1;
          entry.ahead := entry.ahead + 1;
        else
          entry.dropped := true;
        end;
      end;
    end;
    source.sent := source.sent + 1;
    budget := budget - 1;
  end;
end;

procedure close_event(s: source_t);
begin
  alias source: sources[s] do
    if source.accepted then
      source.trailers[source.trailer_count - 1].filled := true;
    end;
    source.open := false;
    source.position := source.position + 1;
    undefine source.accepted;
    undefine source.event;
    undefine source.sent;
  end;
end;

-- The head cluster leaves once no copy is left in its mask.
procedure retire_head(s: source_t);
begin
  alias source: sources[s] do
    if forall t: tower_t do !source.clusters[0].mask[t] end then
      for i := 1 to CLUSTER_DEPTH do
        if i < CLUSTER_DEPTH then
          source.clusters[i-1] := source.clusters[i];
        end;
      end;
      undefine source.clusters[CLUSTER_DEPTH-1];
      source.cluster_count := source.cluster_count - 1;
      source.trailers[0].ahead := source.trailers[0].ahead - 1;
    end;
  end;
end;

function head_requests(s: source_t; t: tower_t): boolean;
begin
  alias source: sources[s] do
    return source.cluster_count > 0
         & source.trailer_count > 0
         & source.trailers[0].ahead > 0
         & source.clusters[0].mask[t];
  end;
end;

-- ----------------------------------------------------------------------------
-- Tower
-- ----------------------------------------------------------------------------

procedure pop_descriptor(t: tower_t; s: source_t);
begin
  alias queue: towers[t].queues[s] do
    assert queue.count > 0 "descriptor taken from an empty queue";
    for i := 1 to DESC_DEPTH do
      if i < DESC_DEPTH then
        queue.entries[i-1] := queue.entries[i];
      end;
    end;
    undefine queue.entries[DESC_DEPTH-1];
    queue.count := queue.count - 1;
    assert queue.credit < DESC_DEPTH "descriptor credit returned twice";
    queue.credit := queue.credit + 1;
  end;
end;

-- Frees the slot at the region's read pointer. The cluster there must
-- belong to the descriptor that frees it, or credits leave ring order.
procedure free_slot(t: tower_t; s: source_t; position: event_t);
begin
  alias region: towers[t].regions[s] do
    assert !isundefined(region.slots[region.read].event) "region slot freed while empty";
    assert region.slots[region.read].position = position "credit returned out of ring order";
    undefine region.slots[region.read];
    region.read := (region.read + 1) % REGION_SIZE;
    assert region.credit < REGION_SIZE "region credit above the region size";
    region.credit := region.credit + 1;
  end;
end;

procedure next_source(t: tower_t; after: source_t; first: boolean);
var found: boolean;
begin
  alias tower: towers[t] do
    found := false;
    for s: source_t do
      if !found & tower.included[s] & (first | s > after) then
        found := true;
        tower.reading := s;
      end;
    end;
    if found then
      tower.taken := false;
    else
      tower.current := tower.current + 1;
      tower.emitting := false;
      undefine tower.included;
      undefine tower.reading;
      undefine tower.taken;
    end;
  end;
end;

-- The tower header goes out with the decision and the tower trailer with
-- the last included source.
procedure decide(t: tower_t; timeout: boolean);
begin
  alias tower: towers[t] do
    assert tower.current < EVENTS "tower emitted an event that never existed";
    assert tower.current < announced
           | exists s: source_t do
               exists e: event_t do
                 e >= tower.current & sources[s].framed[e]
               end
             end
      "tower ran ahead of the broadcast and of every source";
    for s: source_t do
      if timeout & !head_equal(t, s) & !head_newer(t, s) then
        tower.absent[s] := true;
      end;
      tower.included[s] := head_equal(t, s);
      assert !delivered(t, s) | tower.included[s] "delivered event left out of its emission";
    end;
    tower.emitting := true;
    next_source(t, 0, true);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s: source_t do
    alias source: sources[s] do
      undefine source;
      source.position := 0;
      source.open := false;
      source.stopped := false;
      source.skip := false;
      for e: event_t do
        source.framed[e] := false;
      end;
      source.cluster_count := 0;
      source.trailer_count := 0;
      for t: tower_t do
        source.copies[t] := 0;
      end;
    end;
  end;
  for t: tower_t do
    alias tower: towers[t] do
      undefine tower;
      tower.started := false;
      tower.emitting := false;
      for s: source_t do
        tower.absent[s] := false;
        tower.regions[s].read := 0;
        tower.regions[s].write := 0;
        tower.regions[s].writes := 0;
        tower.regions[s].credit := REGION_SIZE;
        tower.queues[s].count := 0;
        tower.queues[s].credit := DESC_DEPTH;
      end;
    end;
  end;
  announced := 0;
  reordered := false;
  finished := false;
  budget := CLUSTER_BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Links and broadcast
-- ----------------------------------------------------------------------------

ruleset s: source_t do

  rule "trailer"
    sources[s].open
  ==>
  begin
    close_event(s);
  end;

  rule "cluster to every tower"
    sources[s].open & sources[s].sent < MAX_CLUSTERS & budget > 0
    & s < CLUSTER_SOURCES
  ==>
  var mask: mask_t;
  begin
    for t: tower_t do
      mask[t] := true;
    end;
    take_cluster(s, mask);
  end;

  rule "link stops"
    !sources[s].open & !sources[s].stopped & sources[s].position < EVENTS
  ==>
  begin
    sources[s].stopped := true;
  end;

end;

-- One source per run may send its events out of order, as a front end with
-- a corrupted event counter would.
ruleset s: source_t; id: event_t do
  rule "header"
    !sources[s].open & !sources[s].stopped & !sources[s].framed[id]
    & (!reordered | forall older_id: event_t do
                      older_id < id -> sources[s].framed[older_id]
                    end)
  ==>
  begin
    if exists older_id: event_t do
         older_id < id & !sources[s].framed[older_id]
       end then
      reordered := true;
    end;
    open_event(s, id);
  end;
end;


ruleset s: source_t; target: tower_t do
  rule "cluster to one tower"
    sources[s].open & sources[s].sent < MAX_CLUSTERS & budget > 0
    & s < CLUSTER_SOURCES
  ==>
  var mask: mask_t;
  begin
    for t: tower_t do
      mask[t] := t = target;
    end;
    take_cluster(s, mask);
  end;
end;

rule "first broadcast"
  announced = 0
==>
begin
  announced := 1;
  for t: tower_t do
    towers[t].started := true;
    towers[t].current := 0;
  end;
end;

rule "broadcast"
  announced > 0 & announced < EVENTS
==>
begin
  announced := announced + 1;
end;

-- ----------------------------------------------------------------------------
-- Allocator and trailer bus
-- ----------------------------------------------------------------------------

ruleset s: source_t; t: tower_t do

  rule "grant"
    head_requests(s, t)
    & sources[s].copies[t] < COPY_LIMIT
    & towers[t].regions[s].credit > 0
  ==>
  begin
    alias source: sources[s]; region: towers[t].regions[s] do
      assert isundefined(region.slots[region.write].event) "region slot written while unread";
      region.slots[region.write] := source.clusters[0].tag;
      region.write := (region.write + 1) % REGION_SIZE;
      region.writes := region.writes + 1;
      region.credit := region.credit - 1;
      source.copies[t] := source.copies[t] + 1;
      source.clusters[0].mask[t] := false;
      retire_head(s);
    end;
  end;

  rule "copy over the limit"
    head_requests(s, t) & sources[s].copies[t] = COPY_LIMIT
  ==>
  begin
    alias source: sources[s] do
      source.clusters[0].mask[t] := false;
      source.trailers[0].overflow[t] := true;
      retire_head(s);
    end;
  end;

end;

ruleset s: source_t do
  rule "trailer leaves"
    sources[s].trailer_count > 0
    & sources[s].trailers[0].filled
    & sources[s].trailers[0].ahead = 0
    & forall t: tower_t do towers[t].queues[s].credit > 0 end
  ==>
  begin
    alias source: sources[s]; entry: sources[s].trailers[0] do
      for t: tower_t do
        alias queue: towers[t].queues[s]; region: towers[t].regions[s] do
          assert queue.count < DESC_DEPTH "descriptor queue overrun";
          queue.entries[queue.count].event := entry.event;
          queue.entries[queue.count].position := entry.position;
          queue.entries[queue.count].count := region.writes;
          queue.entries[queue.count].flagged := entry.dropped | entry.skipped | entry.overflow[t];
          queue.entries[queue.count].offered := entry.offered[t];
          queue.count := queue.count + 1;
          queue.credit := queue.credit - 1;
          region.writes := 0;
          towers[t].absent[s] := false;
        end;
        source.copies[t] := 0;
      end;
      for i := 1 to TRAILER_DEPTH do
        if i < TRAILER_DEPTH then
          source.trailers[i-1] := source.trailers[i];
        end;
      end;
      undefine source.trailers[TRAILER_DEPTH-1];
      source.trailer_count := source.trailer_count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------------

ruleset t: tower_t; s: source_t do
  rule "late descriptor"
    head_late(t, s)
  ==>
  var held: descriptor_t;
  begin
    held := towers[t].queues[s].entries[0];
    for i := 1 to MAX_CLUSTERS do
      if i <= held.count then
        free_slot(t, s, held.position);
      end;
    end;
    pop_descriptor(t, s);
  end;
end;

ruleset t: tower_t do

  rule "event complete"
    towers[t].started & !towers[t].emitting
    & (!COMPLETE_NEEDS_DATA
       | towers[t].current < announced
       | exists s: source_t do towers[t].queues[s].count > 0 end)
    & !late_pending(t)
    & forall s: source_t do
        towers[t].absent[s] | head_equal(t, s) | head_newer(t, s)
      end
  ==>
  begin
    decide(t, false);
  end;

  rule "timeout"
    towers[t].started & !towers[t].emitting
    & towers[t].current < announced
    & (!TIMEOUT_AFTER_LATE | !late_pending(t))
  ==>
  begin
    decide(t, true);
  end;

  rule "take descriptor"
    towers[t].emitting & !towers[t].taken
  ==>
  begin
    alias tower: towers[t] do
      alias queue: tower.queues[tower.reading] do
        assert queue.count > 0 "included source has no descriptor";
        assert queue.entries[0].event = tower.current "included descriptor of another event";
        tower.held := queue.entries[0];
      end;
      tower.taken := true;
      if !TAKE_AFTER_READ then
        pop_descriptor(t, tower.reading);
      end;
    end;
  end;

  rule "emit source"
    towers[t].emitting & towers[t].taken
  ==>
  begin
    alias tower: towers[t] do
      assert tower.held.count <= tower.held.offered "cluster emitted twice";
      for i := 1 to MAX_CLUSTERS do
        if i <= tower.held.count then
          alias region: tower.regions[tower.reading] do
            alias slot: region.slots[region.read] do
              assert !isundefined(slot.event) "emitted cluster was never written";
              assert slot.event = tower.current "cluster emitted in another event";
            end;
          end;
          free_slot(t, tower.reading, tower.held.position);
        end;
      end;
      if TAKE_AFTER_READ then
        pop_descriptor(t, tower.reading);
      end;
      if !tower.held.flagged then
        assert tower.held.count = tower.held.offered "clusters of an unflagged source missing";
      end;
      undefine tower.held;
      next_source(t, tower.reading, false);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- End of a run and checks
-- ----------------------------------------------------------------------------

-- A run may end only with every announced event emitted and every queue,
-- region and credit back at its reset value. The rule flips a checker bit so
-- that the end is not reported as a deadlock.
rule "run complete"
  announced = EVENTS
  & forall s: source_t do
      !sources[s].open
      & (sources[s].position = EVENTS | sources[s].stopped)
      & sources[s].cluster_count = 0
      & sources[s].trailer_count = 0
    end
  & forall t: tower_t do
      !towers[t].emitting
      & towers[t].current = EVENTS
      & forall s: source_t do
          towers[t].queues[s].count = 0
          & towers[t].queues[s].credit = DESC_DEPTH
          & towers[t].regions[s].credit = REGION_SIZE
          & towers[t].regions[s].writes = 0
        end
    end
==>
begin
  finished := !finished;
end;

invariant "region credits match region contents"
  forall t: tower_t do
    forall s: source_t do
      towers[t].regions[s].credit + region_used(t, s) = REGION_SIZE
    end
  end;

invariant "descriptor credits match queue contents"
  forall t: tower_t do
    forall s: source_t do
      towers[t].queues[s].credit + towers[t].queues[s].count = DESC_DEPTH
    end
  end;

-- ----------------------------------------------------------------------------
-- Cases the run must reach
-- ----------------------------------------------------------------------------

cover "event discarded at its header"
  exists s: source_t do sources[s].skip end;

cover "cluster dropped at a full queue"
  exists s: source_t do
    sources[s].trailer_count > 0 & sources[s].trailers[0].dropped
  end;

cover "copy over the limit"
  exists s: source_t do
    sources[s].trailer_count > 0
    & exists t: tower_t do sources[s].trailers[0].overflow[t] end
  end;

cover "late descriptor with clusters"
  exists t: tower_t do
    exists s: source_t do
      head_late(t, s) & towers[t].queues[s].entries[0].count > 0
    end
  end;

cover "absent source"
  exists t: tower_t do
    exists s: source_t do towers[t].absent[s] end
  end;

cover "full region"
  exists t: tower_t do
    exists s: source_t do towers[t].regions[s].credit = 0 end
  end;

cover "full descriptor queue"
  exists t: tower_t do
    exists s: source_t do towers[t].queues[s].credit = 0 end
  end;

cover "two sources in one event"
  exists t: tower_t do
    towers[t].emitting
    & forall s: source_t do towers[t].included[s] end
  end;

cover "events out of order"
  reordered;
