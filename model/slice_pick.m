-- Pick pipeline of one slice, one rule firing per clock edge

const
  -- false lets a set be judged without room in the result buffer
  ROOM_GATE : true;

  -- edges from the top's loaded view to this slice's loaded flag (the
  -- slice's place in its row, 0 to 3)
  LOAD_SKEW : 3;

  -- true drives the slice at full rate without conflicts and flags any
  -- cycle lost to credits or to room
  FULL_RATE : false;

  LANES : 3;
  BANKS : 2;
  ROWS : 2;
  QUEUE : 2;
  RESULTS : 2;
  SEQS : QUEUE + RESULTS + 3;

type
  lane_t : 0..LANES-1;
  bank_t : scalarset(BANKS);
  row_t : scalarset(ROWS);
  half_t : 0..1;
  seq_t : 0..SEQS-1;
  credit_t : 0..QUEUE;
  queue_count_t : 0..QUEUE;
  result_count_t : 0..RESULTS;
  top_half_t : enum { EMPTY, LOADED, DRAINING };

  -- a set as dealt, whose lane requests are chosen when it is decoded
  entry_t : record
    valid : boolean;
    half : half_t;
    last : boolean;
    seq : seq_t;
  end;

  request_t : record
    in_range : boolean;
    bank : bank_t;
    row : row_t;
  end;

  decoded_t : record
    valid : boolean;
    half : half_t;
    last : boolean;
    seq : seq_t;
    lanes_decoded : 0..LANES;
    started : boolean;
    request : array [lane_t] of request_t;
    pending : array [lane_t] of boolean;
  end;

  -- lanes served by one pick, in the bank address and macro read stages
  stage_t : record
    valid : boolean;
    last : boolean;
    seq : seq_t;
    first : boolean;
    final : boolean;
    served : array [lane_t] of boolean;
  end;

  assembly_t : record
    valid : boolean;
    seq : seq_t;
    filled : array [lane_t] of boolean;
  end;

  result_t : record
    last : boolean;
    seq : seq_t;
  end;

var
  -- top
  credit : credit_t;
  dealt : entry_t;
  top_half : array [half_t] of top_half_t;
  load_half : half_t;
  read_half : half_t;
  release_half : half_t;
  load_timer : array [half_t] of 1..LOAD_SKEW + 1;
  res_ready : boolean;

  -- slice
  deal_credit : boolean;
  ctl_release : boolean;
  loaded : array [half_t] of boolean;
  deal_in : entry_t;
  queue : array [0..QUEUE-1] of entry_t;
  queue_count : queue_count_t;
  request : decoded_t;
  address : stage_t;
  read : stage_t;
  assembly : assembly_t;
  results : array [0..RESULTS-1] of result_t;
  result_count : result_count_t;

  -- sets dealt and not yet answered. Each set's seq counts from the
  -- oldest one, so that the numbering adds no states
  next_deal : seq_t;

procedure clear_entry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_request(var set : decoded_t);
begin
  undefine set;
  set.valid := false;
end;

function decode_done() : boolean;
begin
  return !request.valid | request.lanes_decoded = LANES;
end;

procedure renumber();
begin
  next_deal := next_deal - 1;
  if dealt.valid then
    dealt.seq := dealt.seq - 1;
  end;
  if deal_in.valid then
    deal_in.seq := deal_in.seq - 1;
  end;
  for i : 0..QUEUE-1 do
    if queue[i].valid then
      queue[i].seq := queue[i].seq - 1;
    end;
  end;
  if request.valid then
    request.seq := request.seq - 1;
  end;
  if address.valid then
    address.seq := address.seq - 1;
  end;
  if read.valid then
    read.seq := read.seq - 1;
  end;
  if assembly.valid then
    assembly.seq := assembly.seq - 1;
  end;
  for i : 0..RESULTS-1 do
    if i < result_count then
      results[i].seq := results[i].seq - 1;
    end;
  end;
end;

-- result places taken, and sets whose final pick is still on its way
function reserved() : 0..RESULTS + 2;
var
  count : 0..RESULTS + 2;
begin
  count := result_count;
  if address.valid & address.final then
    count := count + 1;
  end;
  if read.valid & read.final then
    count := count + 1;
  end;
  return count;
end;

startstate
begin
  credit := QUEUE;
  clear_entry(dealt);
  for h : half_t do
    top_half[h] := EMPTY;
    loaded[h] := false;
  end;
  undefine load_timer;
  load_half := 0;
  read_half := 0;
  release_half := 0;
  res_ready := false;
  deal_credit := false;
  ctl_release := false;
  clear_entry(deal_in);
  undefine queue;
  for i : 0..QUEUE-1 do
    queue[i].valid := false;
  end;
  queue_count := 0;
  clear_request(request);
  clear_stage(address);
  clear_stage(read);
  undefine assembly;
  assembly.valid := false;
  undefine results;
  result_count := 0;
  next_deal := 0;
end;

-- decode one lane of the set that has entered the decoded-request register
ruleset in_range : boolean; bank : bank_t; row : row_t do
  rule "decode lane"
    request.valid & request.lanes_decoded < LANES
    & (!FULL_RATE | !in_range)
  ==>
  var
    lane : lane_t;
  begin
    lane := request.lanes_decoded;
    request.request[lane].in_range := in_range;
    request.pending[lane] := in_range;
    if in_range then
      request.request[lane].bank := bank;
      request.request[lane].row := row;
    end;
    request.lanes_decoded := request.lanes_decoded + 1;
  end;
end;

ruleset deal : boolean; deal_last : boolean; group_load : boolean; ready : boolean do
  rule "clock edge"
    decode_done()
    & (!FULL_RATE | (deal & !deal_last & group_load & ready))
  ==>
  var
    can_pick : boolean;
    pick : boolean;
    final : boolean;
    winner : array [bank_t] of lane_t;
    has_winner : array [bank_t] of boolean;
    served : array [lane_t] of boolean;
    pop : boolean;
    take_queue : boolean;
    take_deal_in : boolean;
    dealing : boolean;
    count : 0..RESULTS + 1;
    h : half_t;
    old_credit_pulse : boolean;
    old_release : boolean;
    old_dealt : entry_t;
    old_deal_in : entry_t;
  begin
    old_credit_pulse := deal_credit;
    old_release := ctl_release;
    old_dealt := dealt;
    old_deal_in := deal_in;

    -- judge and pick
    can_pick := false;
    if request.valid then
      assert loaded[request.half] "set waits for its half to load";
      can_pick := loaded[request.half] & (!ROOM_GATE | reserved() < RESULTS);
      if FULL_RATE & request.valid & !can_pick then
        error "set waits for room at full rate";
      end;
    end;
    pick := can_pick;

    final := false;
    if pick then
      for b : bank_t do
        has_winner[b] := false;
        undefine winner[b];
      end;
      for l : lane_t do
        if request.pending[l] & !has_winner[request.request[l].bank] then
          has_winner[request.request[l].bank] := true;
          winner[request.request[l].bank] := l;
        end;
      end;
      final := true;
      for l : lane_t do
        if request.pending[l] then
          served[l] := request.request[winner[request.request[l].bank]].row = request.request[l].row;
        else
          served[l] := !request.started & !request.request[l].in_range;
        end;
        if request.pending[l] & !served[l] then
          final := false;
        end;
      end;
    end;

    -- result buffer and assembly
    pop := result_count > 0 & res_ready;
    count := result_count;
    if pop then
      assert results[0].seq = 0 "result out of order";
      for i : 0..RESULTS-2 do
        results[i] := results[i + 1];
      end;
      undefine results[RESULTS - 1];
      count := count - 1;
    end;
    if read.valid then
      if read.first then
        assert !assembly.valid "new set while another is assembled";
        assembly.valid := true;
        assembly.seq := read.seq;
        for l : lane_t do
          assembly.filled[l] := false;
        end;
      else
        assert assembly.valid & assembly.seq = read.seq "replay part meets another set";
      end;
      for l : lane_t do
        if read.served[l] then
          assert !assembly.filled[l] "lane served twice";
          assembly.filled[l] := true;
        end;
      end;
      if read.final then
        for l : lane_t do
          assert assembly.filled[l] "lane never served";
        end;
        assert count < RESULTS "result buffer overflow";
        results[count].last := read.last;
        results[count].seq := read.seq;
        count := count + 1;
        undefine assembly;
        assembly.valid := false;
      end;
    end;
    result_count := count;

    -- macro read and bank address registers
    read := address;
    if pick then
      address.valid := true;
      address.last := request.last;
      address.seq := request.seq;
      address.first := !request.started;
      address.final := final;
      for l : lane_t do
        address.served[l] := served[l];
      end;
    else
      clear_stage(address);
    end;

    -- release on the final pick of a gather's last set
    ctl_release := pick & final & request.last;
    if pick & final & request.last then
      loaded[request.half] := false;
    end;

    -- decoded-request register, with fall-through
    take_queue := false;
    take_deal_in := false;
    if !request.valid | (pick & final) then
      if queue_count > 0 then
        take_queue := true;
      elsif old_deal_in.valid then
        take_deal_in := true;
      end;
    elsif pick then
      for l : lane_t do
        if served[l] then
          request.pending[l] := false;
        end;
      end;
      request.started := true;
    end;
    if take_queue | take_deal_in | (pick & final) then
      clear_request(request);
    end;
    if take_queue then
      request.valid := true;
      request.half := queue[0].half;
      request.last := queue[0].last;
      request.seq := queue[0].seq;
    elsif take_deal_in then
      request.valid := true;
      request.half := old_deal_in.half;
      request.last := old_deal_in.last;
      request.seq := old_deal_in.seq;
    end;
    if take_queue | take_deal_in then
      request.lanes_decoded := 0;
      request.started := false;
    end;
    deal_credit := take_queue | take_deal_in;

    -- index queue
    if take_queue then
      for i : 0..QUEUE-2 do
        queue[i] := queue[i + 1];
      end;
      clear_entry(queue[QUEUE - 1]);
      queue_count := queue_count - 1;
    end;
    if old_deal_in.valid & !take_deal_in then
      assert queue_count < QUEUE "index queue overflow";
      queue[queue_count] := old_deal_in;
      queue_count := queue_count + 1;
    end;
    deal_in := old_dealt;

    -- top deal
    dealing := deal & credit > 0 & top_half[read_half] = LOADED;
    if FULL_RATE & top_half[read_half] = LOADED & credit = 0 then
      error "deal waits for a credit at full rate";
    end;
    if dealing then
      dealt.valid := true;
      dealt.half := read_half;
      dealt.last := deal_last;
      dealt.seq := next_deal;
      next_deal := next_deal + 1;
      credit := credit - 1;
      if deal_last then
        top_half[read_half] := DRAINING;
        read_half := 1 - read_half;
      end;
    else
      clear_entry(dealt);
    end;
    if old_credit_pulse then
      assert credit < QUEUE "credit returned beyond the queue depth";
      credit := credit + 1;
    end;

    -- top release collection
    if old_release then
      assert top_half[release_half] = DRAINING "release for a half that is not draining";
      top_half[release_half] := EMPTY;
      release_half := 1 - release_half;
    end;

    -- group loads, seen by the slice LOAD_SKEW edges after the top
    for g : half_t do
      if !isundefined(load_timer[g]) then
        if load_timer[g] = 1 then
          undefine load_timer[g];
          assert !loaded[g] "half loaded twice";
          loaded[g] := true;
        else
          load_timer[g] := load_timer[g] - 1;
        end;
      end;
    end;
    h := load_half;
    if group_load & top_half[h] = EMPTY then
      top_half[h] := LOADED;
      load_half := 1 - h;
      if LOAD_SKEW = 0 then
        loaded[h] := true;
      else
        load_timer[h] := LOAD_SKEW;
      end;
    end;

    res_ready := ready;
    if pop then
      renumber();
    end;
  end;
end;

-- every set dealt is answered and every half it read is released, unless
-- the dealing never stops
liveness "sets drain"
  FULL_RATE
  | next_deal = 0
  & top_half[0] != DRAINING
  & top_half[1] != DRAINING;
