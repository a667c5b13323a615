const
  KEY_BITS: 0;      -- forwarding key: 0 column bits 8 to 1, 1 whole column, 2 column bits 7 to 1
  HALF_WRITE: false; -- write only the half that the beat updates

type
  column_t: 0..7;   -- bit 2 macro (column bit 8), bit 1 word, bit 0 half
  address_t: 0..3;  -- macro and word
  half_t: 0..1;
  sum_t: 0..1;      -- one bit, adds wrap, so a lost or doubled update flips it
  word_t: array [half_t] of sum_t;
  kind_t: enum { ADD, FIRST, MERGE };

  stage_t: record
    valid: boolean;
    column: column_t;
    kind: kind_t;
    data: word_t;     -- read data in E3 and E4, the sum register in E5
    wrong: boolean;   -- read issued on the edge of a write to its word
    expect: word_t;   -- ghost word just after this beat
  end;

  entry_t: record
    valid: boolean;
    column: column_t;
    data: word_t;
  end;

var
  memory: word_t;     -- contents of the tracked word (macro 0, word 0)
  ghost: word_t;      -- sequential sums of its two columns
  e3: stage_t;
  e4: stage_t;
  e5: stage_t;
  written1: entry_t;  -- written on the last edge
  written2: entry_t;  -- written on the edge before, which is E4's read edge

-- HELPERS

function address(column: column_t): address_t;
begin
  return column / 2;
end;

function tracked(column: column_t): boolean;
begin
  return address(column) = 0;
end;

function key(column: column_t): 0..7;
begin
  if KEY_BITS = 0 then
    return column / 2;
  elsif KEY_BITS = 1 then
    return column;
  else
    return (column / 2) % 2;
  endif;
end;

function same(a: word_t; b: word_t): boolean;
begin
  return a[0] = b[0] & a[1] = b[1];
end;

function writes(stage: stage_t): boolean;
begin
  return stage.valid & stage.kind != MERGE;
end;

-- ONE CLOCK EDGE

procedure clock(arrives: boolean; column: column_t; kind: kind_t);
var
  result: stage_t;
  read: stage_t;
  source: column_t;
  base: word_t;
  half: half_t;
begin
  -- E4 forwarded add
  undefine result;
  result.valid := false;
  if e4.valid then
    undefine base;
    source := e4.column;
    if writes(e5) & key(e5.column) = key(e4.column) then
      source := e5.column;
      base := e5.data;
    elsif written1.valid & key(written1.column) = key(e4.column) then
      source := written1.column;
      base := written1.data;
    elsif written2.valid & key(written2.column) = key(e4.column) then
      source := written2.column;
      base := written2.data;
    else
      assert !e4.wrong "read data from a write edge used";
      base := e4.data;
    endif;
    assert address(source) = address(e4.column) "sums forwarded from another word";

    result := e4;
    undefine result.wrong;
    if tracked(e4.column) then
      half := e4.column % 2;
      if e4.kind = FIRST then
        base[half] := 1;
      elsif e4.kind = ADD then
        base[half] := (base[half] + 1) % 2;
      else
        assert base[half] = e4.expect[half] "merge operand differs from the sequential sum";
      endif;
      result.data := base;
    endif;
    if e4.kind = MERGE then
      undefine result.data;
      undefine result.expect;
    endif;
  endif;

  -- E2 read issue
  undefine read;
  read.valid := false;
  if arrives then
    read.valid := true;
    read.column := column;
    read.kind := kind;
    read.wrong := writes(e5) & address(e5.column) = address(column);
    if tracked(column) then
      read.data := memory;
      if read.wrong then
        read.data[0] := 1 - memory[0];
        read.data[1] := 1 - memory[1];
      endif;

      if kind = FIRST then
        ghost[column % 2] := 1;
      elsif kind = ADD then
        ghost[column % 2] := (ghost[column % 2] + 1) % 2;
      endif;
      read.expect := ghost;
    endif;
  endif;

  -- E5 write
  written2 := written1;
  undefine written1;
  written1.valid := false;
  if writes(e5) then
    if tracked(e5.column) then
      if HALF_WRITE then
        memory[e5.column % 2] := e5.data[e5.column % 2];
      else
        memory := e5.data;
      endif;
      assert same(memory, e5.expect) "written word differs from the sequential sums";
    endif;

    written1.valid := true;
    written1.column := e5.column;
    if tracked(e5.column) then
      written1.data := e5.data;
    endif;
  endif;

  e5 := result;
  e4 := e3;
  e3 := read;
end;

-- RESET

startstate "reset"
  for h: half_t do
    memory[h] := 0;
    ghost[h] := 0;
  end;
  undefine e3;
  e3.valid := false;
  undefine e4;
  e4.valid := false;
  undefine e5;
  e5.valid := false;
  undefine written1;
  written1.valid := false;
  undefine written2;
  written2.valid := false;
end;

-- CYCLES

rule "idle"
  true
==>
  clock(false, 0, ADD);
end;

-- Only the tracked word carries data. A beat on another word stands for any access there,
-- so one half and one kind cover it.
ruleset column: column_t; kind: kind_t do
  rule "beat"
    tracked(column) | (column % 2 = 0 & kind = ADD)
  ==>
    clock(true, column, kind);
  end;
end;
