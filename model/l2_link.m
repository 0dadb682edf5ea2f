-- L2 line request and fill messages, with the in-order rule and the core reset

const
  LINES: 3;
  DEPTH: 3;
  L2_RESETS_WITH_CORE: true;

type
  line_t: 0..LINES-1;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;

var
  owed: array[index_t] of line_t;
  owed_count: count_t;
  req_valid: boolean;
  req_line: line_t;
  l2_pending: array[index_t] of line_t;
  l2_count: count_t;
  fill_valid: boolean;
  fill_line: line_t;

procedure push_owed(line: line_t);
begin
  owed[owed_count] := line;
  owed_count := owed_count + 1;
end;

procedure pop_owed();
begin
  for i: index_t do
    if i + 1 < owed_count then
      owed[i] := owed[i + 1];
    endif;
  endfor;
  owed_count := owed_count - 1;
  undefine owed[owed_count];
end;

procedure pop_l2();
begin
  for i: index_t do
    if i + 1 < l2_count then
      l2_pending[i] := l2_pending[i + 1];
    endif;
  endfor;
  l2_count := l2_count - 1;
  undefine l2_pending[l2_count];
end;

startstate
begin
  undefine owed;
  owed_count := 0;
  req_valid := false;
  undefine req_line;
  undefine l2_pending;
  l2_count := 0;
  fill_valid := false;
  undefine fill_line;
end;

-- VTU side

ruleset line: line_t do
  rule "vtu raises a line request"
    !req_valid & owed_count < DEPTH
  ==>
  begin
    req_valid := true;
    req_line := line;
  end;
endruleset;

rule "l2 accepts the request"
  req_valid & l2_count < DEPTH
==>
begin
  push_owed(req_line);
  l2_pending[l2_count] := req_line;
  l2_count := l2_count + 1;
  req_valid := false;
  undefine req_line;
end;

rule "vtu accepts the fill"
  fill_valid
==>
begin
  if owed_count = 0 then
    error "fill that the VTU does not owe";
  endif;
  if owed[0] != fill_line then
    error "fill out of request order";
  endif;
  pop_owed();
  fill_valid := false;
  undefine fill_line;
end;

-- L2 side

rule "l2 returns the oldest fill"
  !fill_valid & l2_count > 0
==>
begin
  fill_valid := true;
  fill_line := l2_pending[0];
  pop_l2();
end;

-- Core reset: the VTU drops its owed fills and its request

rule "core reset"
  true
==>
begin
  undefine owed;
  owed_count := 0;
  req_valid := false;
  undefine req_line;
  if L2_RESETS_WITH_CORE then
    undefine l2_pending;
    l2_count := 0;
    fill_valid := false;
    undefine fill_line;
  endif;
end;

invariant "every owed fill is on its way"
  owed_count = l2_count + (fill_valid ? 1 : 0);

invariant "the L2 owes nothing that the VTU did not ask for"
  l2_count <= owed_count;

-- From every state the owed fills can drain without a reset
liveness "owed fills drain"
  owed_count = 0;
