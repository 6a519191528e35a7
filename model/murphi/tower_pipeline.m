-- ============================================================================
-- tower_pipeline.m  Cycle model from allocation to merge read
-- ============================================================================
--
-- One rule is one core cycle. Each cycle every source may take one ingress
-- word at edge 3, and each of the first HOLD_TOWERS towers takes one bit
-- that holds egr_ready low while the tower emits and lets its timeout expire
-- while it builds an event. Granted copies and trailers pass the same three
-- registers (edges 4 to 6) before the merge RAM or descriptor queue write at
-- edge 7. The descriptor room seen by the source queues lags the credit
-- count by ROOM_LAG cycles, and the trailers of one source leave at least
-- TRAILER_SPACING cycles apart. A read places the cluster in the read data
-- register, which moves to the egress register when that is free. Every
-- event is announced.
--
-- The model is run in two configurations, because both towers with stalls
-- and timeouts do not finish in five minutes:
--   allocation  two towers, three events, no stalls or timeouts
--   sequencer   one tower, two events, trailer queue of one, with stalls
--               and timeouts (TOWERS=1 HOLD_TOWERS=1 EVENTS=2
--               TRAILER_DEPTH=1)
-- Left out: event ID wrap and out-of-order IDs, disabled sources and
-- towers, sources whose link stops, the lookup stages before edge 3, the
-- contents of the tower header and trailer, counters, and stalls on two
-- towers at once.
--
-- The rule switches are true for the rule that the model checks. Set false,
-- each one selects a variant that the checker must reject.

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  SOURCES               : 2;
  TOWERS                : 2;
  EVENTS                : 3;
  MAX_CLUSTERS          : 3;
  CLUSTER_BUDGET        : 3;
  CLUSTER_DEPTH         : 2;
  TRAILER_DEPTH         : 2;
  DESC_DEPTH            : 1;
  REGION_SIZE           : 2;
  COPY_LIMIT            : 2;
  STAGES                : 3;
  ROOM_LAG              : 2;
  TRAILER_SPACING       : 3;
  BOTH_WORDS            : true;
  HOLD_TOWERS           : 0;
  TRAILER_AFTER_GRANT   : true;
  CLUSTER_AFTER_TRAILER : true;
  RETURN_AT_READ        : true;
  ARRIVAL_CLEARS_ABSENT : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  source_t   : 0..SOURCES-1;
  tower_t    : 0..TOWERS-1;
  event_t    : 0..EVENTS-1;
  step_t     : 0..EVENTS;
  index_t    : 0..MAX_CLUSTERS;
  stage_t    : 0..STAGES-1;
  slot_t     : 0..REGION_SIZE-1;
  copies_t   : 0..COPY_LIMIT;
  mask_t     : array [tower_t] of boolean;
  word_t     : enum { NONE, HEADER, CLUSTER_0, CLUSTER_1, CLUSTER_BOTH, TRAILER };
  phase_t    : enum { BUILD, HEADER_OUT, READ, TRAILER_OUT };

  tag_t : record
    event    : event_t;
    index    : index_t;
  end;

  cluster_t : record
    tag      : tag_t;
    mask     : mask_t;
  end;

  trailer_t : record
    filled   : boolean;
    event    : event_t;
    ahead    : 0..CLUSTER_DEPTH;
    flagged  : boolean;
    overflow : mask_t;
  end;

  copy_t : record
    valid    : boolean;
    source   : source_t;
    tag      : tag_t;
  end;

  bus_t : record
    valid    : boolean;
    event    : event_t;
    flagged  : boolean;
    overflow : mask_t;
  end;

  descriptor_t : record
    event    : event_t;
    count    : copies_t;
    flagged  : boolean;
  end;

  source_state_t : record
    position      : step_t;
    open          : boolean;
    accepted      : boolean;
    sent          : index_t;
    skip          : boolean;
    clusters      : array [0..CLUSTER_DEPTH-1] of cluster_t;
    cluster_count : 0..CLUSTER_DEPTH;
    trailers      : array [0..TRAILER_DEPTH-1] of trailer_t;
    trailer_count : 0..TRAILER_DEPTH;
    copies        : array [tower_t] of copies_t;
    spacing       : 0..TRAILER_SPACING-1;
    bus           : array [stage_t] of bus_t;
  end;

  region_t : record
    slots    : array [slot_t] of tag_t;
    read     : slot_t;
    write    : slot_t;
    writes   : copies_t;
    credit   : 0..REGION_SIZE;
  end;

  queue_t : record
    entries  : array [0..DESC_DEPTH-1] of descriptor_t;
    count    : 0..DESC_DEPTH;
    credit   : 0..DESC_DEPTH;
    room     : array [1..2] of boolean;
  end;

  tower_state_t : record
    rotate        : source_t;
    stages        : array [stage_t] of copy_t;
    regions       : array [source_t] of region_t;
    queues        : array [source_t] of queue_t;
    current       : step_t;
    phase         : phase_t;
    included      : array [source_t] of boolean;
    absent        : array [source_t] of boolean;
    reading       : source_t;
    taken         : boolean;
    left          : copies_t;
    previous      : index_t;
    ram_out       : boolean;
    egress        : boolean;
    return_valid  : boolean;
    return_source : source_t;
    return_count  : copies_t;
    desc_return   : array [source_t] of boolean;
  end;

var
  sources : array [source_t] of source_state_t;
  towers  : array [tower_t] of tower_state_t;
  budget  : 0..CLUSTER_BUDGET;
  finished: boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function head_event(t: tower_t; s: source_t): step_t;
begin
  return towers[t].queues[s].entries[0].event;
end;

function head_late(t: tower_t; s: source_t): boolean;
begin
  return towers[t].queues[s].count > 0 & head_event(t, s) < towers[t].current;
end;

function head_equal(t: tower_t; s: source_t): boolean;
begin
  return towers[t].queues[s].count > 0 & head_event(t, s) = towers[t].current;
end;

function head_newer(t: tower_t; s: source_t): boolean;
begin
  return towers[t].queues[s].count > 0 & head_event(t, s) > towers[t].current;
end;

function late_pending(t: tower_t): boolean;
begin
  return exists s: source_t do head_late(t, s) end;
end;

-- Clusters of the head trailer's event request from the cycle after the
-- previous trailer left, because that trailer's pop is registered.
function requesting(s: source_t; t: tower_t): boolean;
begin
  alias source: sources[s] do
    return source.cluster_count > 0
         & source.trailer_count > 0
         & source.trailers[0].ahead > 0
         & source.clusters[0].mask[t];
  end;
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

function in_flight(t: tower_t; s: source_t): 0..STAGES;
var count: 0..STAGES;
begin
  count := 0;
  for k: stage_t do
    if towers[t].stages[k].valid then
      if towers[t].stages[k].source = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function returning(t: tower_t; s: source_t): copies_t;
begin
  if towers[t].return_valid then
    if towers[t].return_source = s then
      return towers[t].return_count;
    end;
  end;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Ingress at edge 3
-- ----------------------------------------------------------------------------

procedure take_word(s: source_t; word: word_t; queued: 0..CLUSTER_DEPTH;
                    reserved: 0..TRAILER_DEPTH);
var mask: mask_t;
begin
  alias source: sources[s] do
    switch word
    case HEADER:
      source.open := true;
      source.sent := 0;
      if reserved < TRAILER_DEPTH then
        alias entry: source.trailers[source.trailer_count] do
          entry.filled := false;
          entry.event := source.position;
          entry.ahead := 0;
          entry.flagged := source.skip;
          for t: tower_t do
            entry.overflow[t] := false;
          end;
        end;
        source.trailer_count := source.trailer_count + 1;
        source.accepted := true;
        source.skip := false;
      else
        source.accepted := false;
        source.skip := true;
      end;
    case TRAILER:
      if source.accepted then
        source.trailers[source.trailer_count - 1].filled := true;
      end;
      source.open := false;
      source.position := source.position + 1;
      undefine source.accepted;
      undefine source.sent;
    else
      for t: tower_t do
        mask[t] := word = CLUSTER_BOTH
                 | (word = CLUSTER_0 & t = 0)
                 | (word = CLUSTER_1 & t = 1);
      end;
      if source.accepted then
        if queued < CLUSTER_DEPTH then
          source.clusters[source.cluster_count].tag.event := source.position;
          source.clusters[source.cluster_count].tag.index := source.sent;
          source.clusters[source.cluster_count].mask := mask;
          source.cluster_count := source.cluster_count + 1;
          source.trailers[source.trailer_count - 1].ahead
            := source.trailers[source.trailer_count - 1].ahead + 1;
        else
          source.trailers[source.trailer_count - 1].flagged := true;
        end;
      end;
      source.sent := source.sent + 1;
      budget := budget - 1;
    end;
  end;
end;

function is_cluster(word: word_t): 0..1;
begin
  return (word = CLUSTER_0 | word = CLUSTER_1 | word = CLUSTER_BOTH) ? 1 : 0;
end;

function word_allowed(s: source_t; word: word_t): boolean;
begin
  alias source: sources[s] do
    switch word
    case NONE:
      return true;
    case HEADER:
      return !source.open & source.position < EVENTS;
    case TRAILER:
      return source.open;
    case CLUSTER_0:
      return source.open & source.sent < MAX_CLUSTERS & budget > 0;
    else
      return source.open & source.sent < MAX_CLUSTERS & budget > 0 & TOWERS > 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine sources;
  undefine towers;
  budget := CLUSTER_BUDGET;
  finished := false;
  for s: source_t do
    alias source: sources[s] do
      source.position := 0;
      source.open := false;
      source.skip := false;
      source.cluster_count := 0;
      source.trailer_count := 0;
      source.spacing := 0;
      for t: tower_t do
        source.copies[t] := 0;
      end;
      for k: stage_t do
        source.bus[k].valid := false;
      end;
    end;
  end;
  for t: tower_t do
    alias tower: towers[t] do
      tower.rotate := 0;
      for k: stage_t do
        tower.stages[k].valid := false;
      end;
      for s: source_t do
        tower.regions[s].read := 0;
        tower.regions[s].write := 0;
        tower.regions[s].writes := 0;
        tower.regions[s].credit := REGION_SIZE;
        tower.queues[s].count := 0;
        tower.queues[s].credit := DESC_DEPTH;
        tower.queues[s].room[1] := true;
        tower.queues[s].room[2] := true;
        tower.absent[s] := false;
        tower.desc_return[s] := false;
      end;
      tower.current := 0;
      tower.phase := BUILD;
      tower.ram_out := false;
      tower.egress := false;
      tower.return_valid := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset word_0: word_t; word_1: word_t; hold_0: boolean; hold_1: boolean do
  rule "cycle"
    word_allowed(0, word_0) & word_allowed(1, word_1)
    & is_cluster(word_0) + is_cluster(word_1) <= budget
    & (BOTH_WORDS | word_0 = NONE | word_1 = NONE)
    & (HOLD_TOWERS > 0 | !hold_0)
    & (HOLD_TOWERS > 1 & TOWERS > 1 | !hold_1)
  ==>
  var
    hold           : array [tower_t] of boolean;
    granted        : array [tower_t] of boolean;
    winner         : array [tower_t] of source_t;
    winner_tag     : array [tower_t] of tag_t;
    queued         : array [source_t] of 0..CLUSTER_DEPTH;
    reserved       : array [source_t] of 0..TRAILER_DEPTH;
    credit_seen    : array [tower_t] of array [source_t] of boolean;
    arriving       : array [source_t] of bus_t;
    leaving        : array [source_t] of boolean;
    room           : array [source_t] of boolean;
    read_issued    : array [tower_t] of boolean;
    write_source   : array [tower_t] of source_t;
    writing        : array [tower_t] of boolean;
    absent_set     : array [tower_t] of array [source_t] of boolean;
    new_return     : array [tower_t] of boolean;
    new_source     : array [tower_t] of source_t;
    new_count      : array [tower_t] of copies_t;
    new_desc       : array [tower_t] of array [source_t] of boolean;
    last_granted   : array [source_t] of boolean;
    owner          : array [source_t] of 0..1;
    copies         : array [source_t] of array [tower_t] of copies_t;
    candidate      : source_t;
    found          : boolean;
    move           : boolean;
    egress_free    : boolean;
    ram_free       : boolean;
    complete       : boolean;
  begin
    for t: tower_t do
      hold[t] := (t = 0 & hold_0) | (t = 1 & hold_1);
    end;
    for s: source_t do
      queued[s] := sources[s].cluster_count;
      reserved[s] := sources[s].trailer_count;
      arriving[s] := sources[s].bus[STAGES-1];
    end;
    for t: tower_t do
      for s: source_t do
        credit_seen[t][s] := towers[t].queues[s].credit > 0;
      end;
    end;

    -- Trailer departure, judged on the state at the start of the cycle
    for s: source_t do
      alias source: sources[s] do
        room[s] := forall t: tower_t do
                     (ROOM_LAG = 0 & towers[t].queues[s].credit > 0)
                     | (ROOM_LAG > 0 & towers[t].queues[s].room[ROOM_LAG])
                   end;
        leaving[s] := source.trailer_count > 0
                    & source.spacing = 0
                    & source.trailers[0].filled
                    & source.trailers[0].ahead = 0
                    & room[s];
      end;
    end;

    -- Owner of each head cluster. Entry 1 owns it only where clusters may
    -- request in the cycle in which the trailer ahead of them leaves.
    for s: source_t do
      alias source: sources[s] do
        undefine owner[s];
        if source.cluster_count > 0 & source.trailer_count > 0 then
          if source.trailers[0].ahead > 0 then
            owner[s] := 0;
          elsif !CLUSTER_AFTER_TRAILER & leaving[s] & source.trailer_count > 1 then
            if source.trailers[1].ahead > 0 then
              owner[s] := 1;
            end;
          end;
        end;
        for t: tower_t do
          if isundefined(owner[s]) then
            copies[s][t] := source.copies[t];
          elsif owner[s] = 1 then
            copies[s][t] := 0;
          else
            copies[s][t] := source.copies[t];
          end;
        end;
      end;
    end;

    -- Allocators: request, grant and credit in one cycle
    for t: tower_t do
      granted[t] := false;
      for offset := 0 to SOURCES-1 do
        candidate := (towers[t].rotate + offset) % SOURCES;
        if !granted[t] & !isundefined(owner[candidate]) then
          if sources[candidate].clusters[0].mask[t]
             & copies[candidate][t] < COPY_LIMIT
             & towers[t].regions[candidate].credit > 0 then
            granted[t] := true;
            winner[t] := candidate;
            winner_tag[t] := sources[candidate].clusters[0].tag;
          end;
        end;
      end;
    end;

    -- Source queues: mask update, copy limit and pop
    for s: source_t do
      last_granted[s] := false;
      alias source: sources[s] do
        if !isundefined(owner[s]) then
          alias entry: source.trailers[owner[s]] do
            for t: tower_t do
              if source.clusters[0].mask[t] then
                if granted[t] & winner[t] = s then
                  source.clusters[0].mask[t] := false;
                  copies[s][t] := copies[s][t] + 1;
                elsif copies[s][t] = COPY_LIMIT then
                  source.clusters[0].mask[t] := false;
                  entry.overflow[t] := true;
                end;
              end;
            end;
            if forall t: tower_t do !source.clusters[0].mask[t] end then
              for i := 1 to CLUSTER_DEPTH do
                if i < CLUSTER_DEPTH then
                  source.clusters[i-1] := source.clusters[i];
                end;
              end;
              undefine source.clusters[CLUSTER_DEPTH-1];
              source.cluster_count := source.cluster_count - 1;
              entry.ahead := entry.ahead - 1;
              last_granted[s] := owner[s] = 0 & entry.ahead = 0 & entry.filled;
            end;
          end;
        end;
      end;
    end;

    -- A trailer whose last cluster left in this cycle may leave with it
    -- only where no gap is kept.
    if !TRAILER_AFTER_GRANT then
      for s: source_t do
        leaving[s] := leaving[s] | (last_granted[s] & room[s] & sources[s].spacing = 0);
      end;
    end;

    -- Trailer bus stage 0 and copy counts of the next event
    for s: source_t do
      alias source: sources[s] do
        for k := STAGES-1 to 1 by -1 do
          source.bus[k] := source.bus[k-1];
        end;
        if leaving[s] then
          source.spacing := TRAILER_SPACING - 1;
        elsif source.spacing > 0 then
          source.spacing := source.spacing - 1;
        end;
        if leaving[s] then
          source.bus[0].valid := true;
          source.bus[0].event := source.trailers[0].event;
          source.bus[0].flagged := source.trailers[0].flagged;
          source.bus[0].overflow := source.trailers[0].overflow;
          for i := 1 to TRAILER_DEPTH do
            if i < TRAILER_DEPTH then
              source.trailers[i-1] := source.trailers[i];
            end;
          end;
          undefine source.trailers[TRAILER_DEPTH-1];
          source.trailer_count := source.trailer_count - 1;
        else
          undefine source.bus[0];
          source.bus[0].valid := false;
        end;
        for t: tower_t do
          if leaving[s] & (isundefined(owner[s]) | owner[s] = 0) then
            source.copies[t] := 0;
          else
            source.copies[t] := copies[s][t];
          end;
        end;
      end;
    end;

    -- Merge RAM write at edge 7, then the copy pipeline shifts
    for t: tower_t do
      alias tower: towers[t] do
        writing[t] := tower.stages[STAGES-1].valid;
        if writing[t] then
          write_source[t] := tower.stages[STAGES-1].source;
          alias region: tower.regions[write_source[t]] do
            assert isundefined(region.slots[region.write].event) "region slot written while unread";
            region.slots[region.write] := tower.stages[STAGES-1].tag;
            region.write := (region.write + 1) % REGION_SIZE;
            region.writes := region.writes + 1;
          end;
        end;
        for k := STAGES-1 to 1 by -1 do
          tower.stages[k] := tower.stages[k-1];
        end;
        if granted[t] then
          tower.stages[0].valid := true;
          tower.stages[0].source := winner[t];
          tower.stages[0].tag := winner_tag[t];
        else
          undefine tower.stages[0];
          tower.stages[0].valid := false;
        end;
      end;
    end;

    -- Sequencers
    for t: tower_t do
      alias tower: towers[t] do
        read_issued[t] := false;
        new_return[t] := false;
        undefine new_source[t];
        undefine new_count[t];
        for s: source_t do
          new_desc[t][s] := false;
          absent_set[t][s] := false;
        end;

        -- Egress register, read data register and stalls
        egress_free := !tower.egress | !hold[t] | tower.phase = BUILD;
        move := tower.ram_out & egress_free;
        ram_free := !tower.ram_out | move;
        if tower.egress & egress_free then
          tower.egress := false;
        end;
        if move then
          tower.egress := true;
          tower.ram_out := false;
        end;

        switch tower.phase
        case BUILD:
          complete := !late_pending(t)
                    & tower.current < EVENTS
                    & forall s: source_t do
                        tower.absent[s] | head_equal(t, s) | head_newer(t, s)
                      end;
          if tower.current < EVENTS & !late_pending(t) & (complete | hold[t]) then
            for s: source_t do
              tower.included[s] := head_equal(t, s);
              if !complete & !head_equal(t, s) & !head_newer(t, s) then
                absent_set[t][s] := true;
              end;
            end;
            tower.phase := HEADER_OUT;
          end;

        case HEADER_OUT:
          if egress_free & !move then
            tower.egress := true;
            found := false;
            for s: source_t do
              if !found & tower.included[s] then
                found := true;
                tower.reading := s;
              end;
            end;
            if found then
              tower.phase := READ;
              tower.taken := false;
            else
              tower.phase := TRAILER_OUT;
            end;
          end;

        case READ:
          alias queue: tower.queues[tower.reading]; region: tower.regions[tower.reading] do
            if !tower.taken then
              assert queue.count > 0 "included source has no descriptor";
              assert queue.entries[0].event = tower.current "included descriptor of another event";
              tower.taken := true;
              tower.left := queue.entries[0].count;
              undefine tower.previous;
              if !RETURN_AT_READ & tower.left > 0 then
                new_return[t] := true;
                new_source[t] := tower.reading;
                new_count[t] := tower.left;
              end;
            elsif tower.left > 0 & ram_free then
              alias slot: region.slots[region.read] do
                assert !isundefined(slot.event) "region slot read while empty";
                assert slot.event = tower.current "cluster read in another event";
                if !isundefined(tower.previous) then
                  assert slot.index > tower.previous "cluster read twice or out of order";
                end;
                tower.previous := slot.index;
              end;
              undefine region.slots[region.read];
              region.read := (region.read + 1) % REGION_SIZE;
              tower.ram_out := true;
              tower.left := tower.left - 1;
              read_issued[t] := true;
              if RETURN_AT_READ then
                new_return[t] := true;
                new_source[t] := tower.reading;
                new_count[t] := 1;
              end;
            end;
            if tower.taken & tower.left = 0 then
              for i := 1 to DESC_DEPTH do
                if i < DESC_DEPTH then
                  queue.entries[i-1] := queue.entries[i];
                end;
              end;
              undefine queue.entries[DESC_DEPTH-1];
              queue.count := queue.count - 1;
              new_desc[t][tower.reading] := true;
              undefine tower.left;
              undefine tower.previous;
              found := false;
              for s: source_t do
                if !found & tower.included[s] & s > tower.reading then
                  found := true;
                  tower.reading := s;
                end;
              end;
              if found then
                tower.taken := false;
              else
                tower.phase := TRAILER_OUT;
                undefine tower.reading;
                undefine tower.taken;
              end;
            end;
          end;

        case TRAILER_OUT:
          if egress_free & !move & !tower.ram_out then
            tower.egress := true;
            tower.current := tower.current + 1;
            tower.phase := BUILD;
            undefine tower.included;
          end;
        end;

        -- Late descriptors use the credit return port when no read does.
        if !new_return[t] then
          found := false;
          for s: source_t do
            if !found & head_late(t, s) then
              found := true;
              alias queue: tower.queues[s]; region: tower.regions[s] do
                for i := 1 to COPY_LIMIT do
                  if i <= queue.entries[0].count then
                    assert !isundefined(region.slots[region.read].event) "late cluster was never written";
                    assert region.slots[region.read].event = queue.entries[0].event
                      "credit returned out of ring order";
                    undefine region.slots[region.read];
                    region.read := (region.read + 1) % REGION_SIZE;
                  end;
                end;
                if queue.entries[0].count > 0 then
                  new_return[t] := true;
                  new_source[t] := s;
                  new_count[t] := queue.entries[0].count;
                end;
                for i := 1 to DESC_DEPTH do
                  if i < DESC_DEPTH then
                    queue.entries[i-1] := queue.entries[i];
                  end;
                end;
                undefine queue.entries[DESC_DEPTH-1];
                queue.count := queue.count - 1;
                new_desc[t][s] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Descriptor write at edge 7 from each trailer bus
    for s: source_t do
      if arriving[s].valid then
        for t: tower_t do
          alias tower: towers[t]; queue: towers[t].queues[s]; region: towers[t].regions[s] do
            assert !(writing[t] & write_source[t] = s) "descriptor and write of one source in one cycle";
            assert queue.count < DESC_DEPTH "descriptor queue overrun";
            queue.entries[queue.count].event := arriving[s].event;
            queue.entries[queue.count].count := region.writes;
            queue.entries[queue.count].flagged := arriving[s].flagged
                                                | arriving[s].overflow[t];
            queue.count := queue.count + 1;
            region.writes := 0;
            if ARRIVAL_CLEARS_ABSENT then
              absent_set[t][s] := false;
            end;
            tower.absent[s] := false;
          end;
        end;
      end;
    end;

    -- Allocator tables and the registered returns
    for t: tower_t do
      alias tower: towers[t] do
        for s: source_t do
          alias region: tower.regions[s]; queue: tower.queues[s] do
            if absent_set[t][s] then
              tower.absent[s] := true;
            end;
            region.credit := region.credit + returning(t, s);
            if granted[t] & winner[t] = s then
              region.credit := region.credit - 1;
            end;
            if tower.desc_return[s] then
              queue.credit := queue.credit + 1;
            end;
            if leaving[s] then
              assert queue.credit > 0 "trailer left without a descriptor credit";
              queue.credit := queue.credit - 1;
            end;
            queue.room[2] := queue.room[1];
            queue.room[1] := credit_seen[t][s];
            tower.desc_return[s] := new_desc[t][s];
          end;
        end;
        tower.return_valid := new_return[t];
        if new_return[t] then
          tower.return_source := new_source[t];
          tower.return_count := new_count[t];
        else
          undefine tower.return_source;
          undefine tower.return_count;
        end;
        if granted[t] then
          tower.rotate := (winner[t] + 1) % SOURCES;
        end;
      end;
    end;

    -- Ingress word, written into the queues at edge 3
    if word_0 != NONE then
      take_word(0, word_0, queued[0], reserved[0]);
    end;
    if word_1 != NONE then
      take_word(1, word_1, queued[1], reserved[1]);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "region credits match slots, copies in flight and returns"
  forall t: tower_t do
    forall s: source_t do
      towers[t].regions[s].credit + region_used(t, s) + in_flight(t, s)
        + returning(t, s) = REGION_SIZE
    end
  end;

invariant "an absent source has an empty descriptor queue"
  forall t: tower_t do
    forall s: source_t do
      !towers[t].absent[s] | towers[t].queues[s].count = 0
    end
  end;

-- The cycle rule is always enabled, so the end of a run flips a checker bit
-- to tell it from a stall that no input can end.
function run_done(): boolean;
begin
  return forall s: source_t do
           sources[s].position = EVENTS
           & sources[s].cluster_count = 0
           & sources[s].trailer_count = 0
           & forall k: stage_t do !sources[s].bus[k].valid end
         end
       & forall t: tower_t do
           towers[t].current = EVENTS
           & towers[t].phase = BUILD
           & !towers[t].egress
           & !towers[t].return_valid
           & forall k: stage_t do !towers[t].stages[k].valid end
           & forall s: source_t do
               towers[t].queues[s].count = 0
               & towers[t].queues[s].credit = DESC_DEPTH
               & towers[t].regions[s].credit = REGION_SIZE
               & !towers[t].desc_return[s]
             end
         end;
end;

rule "run complete"
  run_done()
==>
begin
  finished := !finished;
end;

-- ----------------------------------------------------------------------------
-- Cases the run must reach
-- ----------------------------------------------------------------------------

cover "two sources request one tower"
  !BOTH_WORDS
  | exists t: tower_t do
    forall s: source_t do requesting(s, t) end
  end;

cover "copy over the limit"
  exists s: source_t do
    sources[s].trailer_count > 0
    & exists t: tower_t do sources[s].trailers[0].overflow[t] end
  end;

cover "full region with a copy in flight"
  exists t: tower_t do
    exists s: source_t do
      towers[t].regions[s].credit = 0 & in_flight(t, s) > 0
    end
  end;

cover "trailer one stage behind its last copy"
  exists t: tower_t do
    exists s: source_t do
      exists k: stage_t do
        k > 0
        & towers[t].stages[k].valid & towers[t].stages[k].source = s
        & sources[s].bus[k-1].valid
      end
    end
  end;

cover "read data behind a full egress register"
  exists t: tower_t do
    towers[t].ram_out & towers[t].egress
  end;

cover "late descriptor with clusters"
  HOLD_TOWERS = 0
  | exists t: tower_t do
    exists s: source_t do
      head_late(t, s) & towers[t].queues[s].entries[0].count > 0
    end
  end;

cover "absent source"
  HOLD_TOWERS = 0
  | exists t: tower_t do
    exists s: source_t do towers[t].absent[s] end
  end;

cover "cluster waiting behind a trailer"
  TRAILER_DEPTH = 1
  | exists s: source_t do
    sources[s].trailer_count > 1
    & sources[s].trailers[0].filled
    & sources[s].trailers[0].ahead = 0
    & sources[s].trailers[1].ahead > 0
  end;

cover "event discarded at its header"
  HOLD_TOWERS = 0
  | exists s: source_t do sources[s].skip end;

-- With two slots a region is one merge RAM row, so this read and write meet
-- in one row, on different halves.
cover "read and write of one region in one cycle"
  exists t: tower_t do
    towers[t].phase = READ
    & towers[t].stages[STAGES-1].valid
    & towers[t].stages[STAGES-1].source = towers[t].reading
    & towers[t].taken & towers[t].left > 0 & !towers[t].ram_out
  end;
