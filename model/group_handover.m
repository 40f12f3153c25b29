-- Group hand-over between the top and the two slices of one row

const
  -- false drops the draining state, so that the read half moves only
  -- when every slice has released it, as in the plan before the fix
  HAS_DRAINING : true;

  -- false files every release against the oldest draining half instead
  -- of keeping a release pointer for each slice
  SLICE_RELEASE_POINTER : true;

  SLICES : 2;
  MAX_BEATS : 2;
  QUEUE : 2;
  RESULTS : 2;
  TAGS : 4;
  SEQS : QUEUE + RESULTS + 1;

type
  slice_t : 0..SLICES-1;
  half_t : 0..1;
  beat_t : 0..MAX_BEATS-1;
  count_t : 0..MAX_BEATS;
  tag_t : 0..TAGS-1;
  seq_t : 0..SEQS-1;
  queue_count_t : 0..QUEUE;
  result_count_t : 0..RESULTS;
  half_state_t : enum { EMPTY, LOADING, LOADED, DRAINING };

  -- a source beat, its data reduced to the tag of its group
  beat_reg_t : record
    valid : boolean;
    half : half_t;
    beat : beat_t;
    last : boolean;
    group : tag_t;
  end;

  -- one dealt set, with gather and seq for the checks only
  set_t : record
    half : half_t;
    row : beat_t;
    in_range : boolean;
    last : boolean;
    gather : tag_t;
    seq : seq_t;
  end;

  result_t : record
    last : boolean;
    seq : seq_t;
  end;

  slice_state_t : record
    write_reg : beat_reg_t;
    bank : array [half_t] of array [beat_t] of tag_t;
    loaded : array [half_t] of boolean;
    queue : array [0..QUEUE-1] of set_t;
    queue_count : queue_count_t;
    results : array [0..RESULTS-1] of result_t;
    result_count : result_count_t;
  end;

var
  -- top
  half_state : array [half_t] of half_state_t;
  half_beats : array [half_t] of count_t;
  released : array [half_t] of array [slice_t] of boolean;
  load_half : half_t;
  read_half : half_t;
  source_reg : beat_reg_t;
  credit : array [slice_t] of queue_count_t;
  release_half : array [slice_t] of half_t;

  -- pulses on their way to the top
  credit_return : array [slice_t] of queue_count_t;
  release_return : array [slice_t] of 0..2;

  slice : array [slice_t] of slice_state_t;

  -- ghost state for the checks
  half_group : array [half_t] of tag_t;
  next_group : tag_t;
  next_gather : tag_t;
  next_seq : seq_t;
  next_result : seq_t;

procedure clear_beat(var reg : beat_reg_t);
begin
  undefine reg;
  reg.valid := false;
end;

procedure release_collect(s : slice_t; h : half_t);
var
  all : boolean;
begin
  all := true;
  released[h][s] := true;
  for t : slice_t do
    if !released[h][t] then
      all := false;
    end;
  end;
  if all then
    half_state[h] := EMPTY;
    half_beats[h] := 0;
    undefine half_group[h];
    for t : slice_t do
      released[h][t] := false;
    end;
    if !HAS_DRAINING then
      read_half := 1 - h;
    end;
  end;
end;

startstate
begin
  for h : half_t do
    half_state[h] := EMPTY;
    half_beats[h] := 0;
    undefine half_group[h];
    for s : slice_t do
      released[h][s] := false;
    end;
  end;
  load_half := 0;
  read_half := 0;
  clear_beat(source_reg);
  for s : slice_t do
    credit[s] := QUEUE;
    release_half[s] := 0;
    credit_return[s] := 0;
    release_return[s] := 0;
    clear_beat(slice[s].write_reg);
    undefine slice[s].bank;
    for h : half_t do
      slice[s].loaded[h] := false;
    end;
    undefine slice[s].queue;
    slice[s].queue_count := 0;
    undefine slice[s].results;
    slice[s].result_count := 0;
  end;
  next_group := 0;
  next_gather := 0;
  next_seq := 0;
  next_result := 0;
end;

-- source port
ruleset last : boolean do
  rule "source beat"
    !source_reg.valid
    & (half_state[load_half] = EMPTY | half_state[load_half] = LOADING)
  ==>
  var
    h : half_t;
    closes : boolean;
  begin
    h := load_half;
    closes := last | half_beats[h] = MAX_BEATS - 1;
    if half_state[h] = EMPTY then
      half_group[h] := next_group;
    end;
    source_reg.valid := true;
    source_reg.half := h;
    source_reg.beat := half_beats[h];
    source_reg.last := closes;
    source_reg.group := next_group;
    half_beats[h] := half_beats[h] + 1;
    if closes then
      half_state[h] := LOADED;
      load_half := 1 - h;
      next_group := (next_group + 1) % TAGS;
    else
      half_state[h] := LOADING;
    end;
  end;
end;

rule "source to first slice"
  source_reg.valid & !slice[0].write_reg.valid
==>
begin
  slice[0].write_reg := source_reg;
  clear_beat(source_reg);
end;

-- slice write register
ruleset s : slice_t do
  rule "slice write"
    slice[s].write_reg.valid
    & (s = SLICES - 1 | !slice[(s + 1) % SLICES].write_reg.valid)
  ==>
  var
    beat : beat_reg_t;
  begin
    beat := slice[s].write_reg;
    assert !slice[s].loaded[beat.half] "beat written into a loaded half";
    for i : 0..QUEUE-1 do
      if i < slice[s].queue_count & slice[s].queue[i].half = beat.half then
        assert slice[s].queue[i].gather = beat.group
          "half overwritten while a queued set still reads it";
      end;
    end;
    slice[s].bank[beat.half][beat.beat] := beat.group;
    if beat.last then
      slice[s].loaded[beat.half] := true;
    end;
    if s < SLICES - 1 then
      slice[(s + 1) % SLICES].write_reg := beat;
    end;
    clear_beat(slice[s].write_reg);
  end;
end;

-- index port and deal
ruleset row : beat_t; last : boolean do
  rule "index beat"
    half_state[read_half] = LOADED
    & forall s : slice_t do credit[s] > 0 endforall
  ==>
  var
    h : half_t;
    set : set_t;
  begin
    h := read_half;
    assert half_group[h] = next_gather "index set dealt to another gather's group";
    set.half := h;
    set.row := row;
    set.in_range := row < half_beats[h];
    set.last := last;
    set.gather := next_gather;
    set.seq := next_seq;
    for s : slice_t do
      assert slice[s].queue_count < QUEUE "index queue overflow";
      slice[s].queue[slice[s].queue_count] := set;
      slice[s].queue_count := slice[s].queue_count + 1;
      credit[s] := credit[s] - 1;
    end;
    next_seq := (next_seq + 1) % SEQS;
    if last then
      next_gather := (next_gather + 1) % TAGS;
      if HAS_DRAINING then
        half_state[h] := DRAINING;
        read_half := 1 - h;
      end;
    end;
  end;
end;

ruleset s : slice_t do
  rule "credit to top"
    credit_return[s] > 0
  ==>
  begin
    assert credit[s] < QUEUE "credit returned beyond the queue depth";
    credit[s] := credit[s] + 1;
    credit_return[s] := credit_return[s] - 1;
  end;
end;

-- release collection, in gather order for each slice
ruleset s : slice_t do
  rule "release to top"
    release_return[s] > 0
  ==>
  var
    h : half_t;
  begin
    if SLICE_RELEASE_POINTER then
      h := release_half[s];
    elsif half_state[0] = DRAINING & half_state[1] = DRAINING then
      h := read_half;
    elsif half_state[0] = DRAINING then
      h := 0;
    else
      h := 1;
    end;
    if HAS_DRAINING then
      assert half_state[h] = DRAINING "release for a half that is not draining";
    else
      assert half_state[h] = LOADED "release for a half that is not loaded";
    end;
    assert !released[h][s] "second release of a half by one slice";
    release_half[s] := 1 - h;
    release_return[s] := release_return[s] - 1;
    release_collect(s, h);
  end;
end;

-- We read the banks in the pick step. The macro latches the read one edge
-- after the pick, and a new beat reaches the banks no earlier than four
-- edges after a release.
ruleset s : slice_t do
  rule "slice pick"
    slice[s].queue_count > 0
    & slice[s].loaded[slice[s].queue[0].half]
    & slice[s].result_count < RESULTS
  ==>
  var
    set : set_t;
  begin
    set := slice[s].queue[0];
    if set.in_range then
      assert !isundefined(slice[s].bank[set.half][set.row]) "read of a row that holds no group";
      assert slice[s].bank[set.half][set.row] = set.gather "set read another group's data";
    end;

    for i : 0..QUEUE-2 do
      slice[s].queue[i] := slice[s].queue[i + 1];
    end;
    undefine slice[s].queue[QUEUE - 1];
    slice[s].queue_count := slice[s].queue_count - 1;
    credit_return[s] := credit_return[s] + 1;

    slice[s].results[slice[s].result_count].last := set.last;
    slice[s].results[slice[s].result_count].seq := set.seq;
    slice[s].result_count := slice[s].result_count + 1;

    if set.last then
      slice[s].loaded[set.half] := false;
      undefine slice[s].bank[set.half];
      assert release_return[s] < 2 "release counter overflow";
      release_return[s] := release_return[s] + 1;
    end;
  end;
end;

-- result merge
rule "result merge"
  forall s : slice_t do slice[s].result_count > 0 endforall
==>
var
  last : boolean;
begin
  last := slice[0].results[0].last;
  for s : slice_t do
    assert slice[s].results[0].seq = next_result "result out of index order";
    assert slice[s].results[0].last = last "slices disagree on the last beat";
    for i : 0..RESULTS-2 do
      slice[s].results[i] := slice[s].results[i + 1];
    end;
    undefine slice[s].results[RESULTS - 1];
    slice[s].result_count := slice[s].result_count - 1;
  end;
  next_result := (next_result + 1) % SEQS;
end;

-- every set dealt is answered and every draining half returns to empty
liveness "gathers drain"
  next_result = next_seq
  & half_state[0] != DRAINING
  & half_state[1] != DRAINING
  & forall s : slice_t do release_return[s] = 0 endforall;
