const
  QUEUE_SLOTS: 4;     -- one more than the queue so that an overrun is seen
  QUEUE_DEPTH: 3;
  CAL_DELAY: 2;       -- header beat to queue append
  DECODE: 5;          -- header beat to knee register write, edges
  FIRST_READ: 6;      -- first merge stage that reads the knee set
  LAST_READ: 13;      -- last one, the compander
  SETS: 2;            -- active knee sets, selected by line
  LINE_GAP: 8;        -- cycles between accepted line starts, at least

type
  pair_t: 0..1;       -- column pair, the calibration word address
  version_t: 0..1;    -- every packet on an address flips it
  slot_t: 0..QUEUE_SLOTS - 1;
  count_t: 0..QUEUE_SLOTS;
  set_t: 0..SETS - 1;
  tag_t: 0..3;        -- accepted line number mod 4
  beat_t: enum { IDLE, SAMPLE, NOP, CAL, KNEE };  -- KNEE stands for curve packets too

  cal_t: record
    valid: boolean;
    pair: pair_t;
    version: version_t;
  end;

  decode_t: record
    valid: boolean;
    beat: beat_t;
    start: boolean;   -- first header beat of an accepted line
    tag: tag_t;
    expect: version_t; -- knee packets that arrived before this beat
  end;

var
  -- CALIBRATION
  cal_pipe: array [1..CAL_DELAY] of cal_t;
  queue: array [slot_t] of cal_t;
  count: count_t;
  ram: array [pair_t] of version_t;
  cal_ghost: array [pair_t] of version_t;

  -- KNEES
  knee_pipe: array [1..DECODE] of decode_t;
  shadow: version_t;
  active: array [set_t] of version_t;
  active_tag: array [set_t] of tag_t;
  knee_ghost: version_t;

  -- LINES
  in_group: boolean;          -- the last beat was a header beat
  line_accepted: boolean;
  line_tag: tag_t;
  since_start: 0..LINE_GAP;
  reads_left: array [tag_t] of 0..LAST_READ + 1;

-- HELPERS

function pending(pair: pair_t): boolean;
begin
  for i: 1..CAL_DELAY do
    if cal_pipe[i].valid & cal_pipe[i].pair = pair then
      return true;
    endif;
  end;
  for s: slot_t do
    if s < count & queue[s].pair = pair then
      return true;
    endif;
  end;
  return false;
end;

function header(beat: beat_t): boolean;
begin
  return beat = NOP | beat = CAL | beat = KNEE;
end;

-- ONE PORT CYCLE

procedure cycle(beat: beat_t; pair: pair_t; accept: boolean);
var
  leaving: decode_t;
  set: set_t;
  entry: cal_t;
  stage: 1..DECODE;
begin
  -- Calibration write in a cycle without a read
  if beat != SAMPLE & count > 0 then
    ram[queue[0].pair] := queue[0].version;
    for s: slot_t do
      if s < QUEUE_SLOTS - 1 then
        queue[s] := queue[s + 1];
      endif;
    end;
    undefine queue[QUEUE_SLOTS - 1];
    queue[QUEUE_SLOTS - 1].valid := false;
    count := count - 1;
  endif;

  -- Append the packet of cycle m - 2
  entry := cal_pipe[CAL_DELAY];
  if entry.valid then
    assert count < QUEUE_DEPTH "calibration queue holds more than three packets";
    queue[count] := entry;
    count := count + 1;
  endif;
  for i: 1..CAL_DELAY do
    if i > 1 then
      cal_pipe[CAL_DELAY - i + 2] := cal_pipe[CAL_DELAY - i + 1];
    endif;
  end;
  undefine cal_pipe[1];
  cal_pipe[1].valid := false;
  if beat = CAL then
    cal_ghost[pair] := 1 - cal_ghost[pair];
    cal_pipe[1].valid := true;
    cal_pipe[1].pair := pair;
    cal_pipe[1].version := cal_ghost[pair];
  endif;

  -- Line start at the first header beat of a group
  if header(beat) & !in_group then
    line_accepted := accept;
    if accept then
      line_tag := (line_tag + 1) % 4;
      since_start := 0;
    endif;
  endif;
  if beat = SAMPLE then
    in_group := false;
  elsif header(beat) then
    in_group := true;
  endif;

  -- Knee packet path, in beat order
  for i: 1..DECODE do
    if i > 1 then
      knee_pipe[DECODE - i + 2] := knee_pipe[DECODE - i + 1];
    endif;
  end;
  undefine knee_pipe[1];
  knee_pipe[1].valid := false;
  if accept | beat = KNEE then
    knee_pipe[1].valid := true;
    knee_pipe[1].beat := beat;
    knee_pipe[1].start := accept;
    if accept then
      knee_pipe[1].tag := line_tag;
      knee_pipe[1].expect := knee_ghost;
    endif;
    if beat = KNEE then
      knee_ghost := 1 - knee_ghost;
    endif;
  endif;

  -- Copy to the active set, then write the shadow
  leaving := knee_pipe[DECODE];
  if leaving.valid then
    if leaving.start then
      set := leaving.tag % SETS;
      assert reads_left[(leaving.tag + 4 - SETS) % 4] <= 1 "knee set replaced while a merge reads it";
      assert shadow = leaving.expect "copied set differs from the packets before the line";
      active[set] := shadow;
      active_tag[set] := leaving.tag;
    endif;
    if leaving.beat = KNEE then
      shadow := 1 - shadow;
    endif;
  endif;

  -- Merge reads of a sample beat
  if beat = SAMPLE & line_accepted then
    set := line_tag % SETS;
    if active_tag[set] != line_tag then
      for i: 1..DECODE do
        if knee_pipe[i].valid & knee_pipe[i].start & knee_pipe[i].tag = line_tag then
          stage := i;
        endif;
      end;
      assert DECODE - stage <= FIRST_READ - 1 "merge reads the knee set before its copy";
    endif;
    reads_left[line_tag] := LAST_READ + 1;
  endif;

  for t: tag_t do
    if reads_left[t] > 0 then
      reads_left[t] := reads_left[t] - 1;
    endif;
  end;
  if since_start < LINE_GAP then
    since_start := since_start + 1;
  endif;
end;

-- RESET

startstate "reset"
  for i: 1..CAL_DELAY do
    undefine cal_pipe[i];
    cal_pipe[i].valid := false;
  end;
  for s: slot_t do
    undefine queue[s];
    queue[s].valid := false;
  end;
  count := 0;
  for p: pair_t do
    ram[p] := 0;
    cal_ghost[p] := 0;
  end;

  for i: 1..DECODE do
    undefine knee_pipe[i];
    knee_pipe[i].valid := false;
  end;
  shadow := 0;
  knee_ghost := 0;
  for s: set_t do
    active[s] := shadow;
    active_tag[s] := 0;
  end;

  in_group := false;
  line_accepted := false;
  line_tag := 0;
  since_start := LINE_GAP;
  for t: tag_t do
    reads_left[t] := 0;
  end;
end;

-- TRAFFIC

ruleset beat: beat_t; pair: pair_t; accept: boolean do
  rule "beat"
    (beat = CAL | pair = 0)
    & (!accept | (header(beat) & !in_group & since_start = LINE_GAP))
  ==>
    cycle(beat, pair, accept);
  end;
end;

-- PROPERTIES

invariant "a settled calibration word holds its last packet"
  forall p: pair_t do
    pending(p) | ram[p] = cal_ghost[p]
  end;

liveness "the calibration queue can drain"
  count = 0;
