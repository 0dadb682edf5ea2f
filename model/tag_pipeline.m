-- Tag, queue and data pipeline, cycle by cycle, on three sets of one small cache

const
  FORWARD: true;
  REQUESTS_IN_SLOT_ORDER: true;
  QROWS: 1;
  L2DEPTH: 3;
  REQDEPTH: 4;

type
  set_t: 0..2;
  way_t: 0..1;
  tagval_t: 0..2;
  line_t: 0..4;
  pass_t: 1..6;
  lookup_t: 0..1;
  entry_t: record
    valid: boolean;
    tag: tagval_t;
  end;
  row_t: record
    valid: boolean;
    pass: pass_t;
    complete: boolean;
    looking: boolean;
    done: array[line_t] of boolean;
    way: array[line_t] of way_t;
    fill: array[line_t] of boolean;
    filled: array[line_t] of boolean;
    read: array[line_t] of boolean;
  end;
  write_t: record
    valid: boolean;
    tag: tagval_t;
  end;

var
  tags: array[set_t] of array[way_t] of entry_t;
  bank: array[set_t] of array[way_t] of entry_t;
  lru: array[set_t] of way_t;
  writes: array[set_t] of array[way_t] of write_t;
  pass_in: record valid: boolean; pass: pass_t; end;
  current: record valid: boolean; pass: pass_t; next: lookup_t; end;
  compare: record
    valid: boolean;
    pass: pass_t;
    lookup: lookup_t;
    snap: array[set_t] of array[way_t] of entry_t;
  end;
  tail: row_t;
  rows: array[0..QROWS-1] of row_t;
  row_count: 0..QROWS;
  head: row_t;
  requests: array[0..REQDEPTH-1] of line_t;
  request_count: 0..REQDEPTH;
  owed: array[0..L2DEPTH-1] of line_t;
  owed_count: 0..L2DEPTH;

-- Lines: A0 = 0, B0 = 2, C0 = 3, A1 = 4, A2 = 8 in line address order.
-- Sets A and B are even, set C is odd.

function set_of(line: line_t): set_t;
begin
  switch line
    case 0, 3, 4: return 0;
    case 1: return 1;
  else
    return 2;
  endswitch;
end;

function tag_of(line: line_t): tagval_t;
begin
  switch line
    case 3: return 1;
    case 4: return 2;
  else
    return 0;
  endswitch;
end;

function parity_of(set: set_t): 0..1;
begin
  return (set = 2) ? 1 : 0;
end;

function uses(pass: pass_t; line: line_t): boolean;
begin
  switch pass
    case 1: return line = 0;
    case 2: return line = 3;
    case 3: return line = 4;
    case 4: return line = 0 | line = 3;
    case 5: return line = 0 | line = 1 | line = 2;
  else
    return line = 1 | line = 2 | line = 4;
  endswitch;
end;

-- Set A is looked up first among the even sets, then set B
function lookup_of(pass: pass_t; set: set_t): lookup_t;
var
  has_a: boolean;
begin
  has_a := uses(pass, 0) | uses(pass, 3) | uses(pass, 4);
  return (set = 1 & has_a) ? 1 : 0;
end;

function lookups_of(pass: pass_t): 1..2;
begin
  return ((pass = 5 | pass = 6) ? 2 : 1);
end;

function set_used(pass: pass_t; set: set_t): boolean;
begin
  for line: line_t do
    if uses(pass, line) & set_of(line) = set then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_row(var row: row_t);
begin
  row.valid := false;
  undefine row.pass;
  row.complete := false;
  row.looking := false;
  for line: line_t do
    row.done[line] := false;
    undefine row.way[line];
    row.fill[line] := false;
    row.filled[line] := false;
    row.read[line] := false;
  endfor;
end;

procedure pop_owed();
begin
  for i: 0..L2DEPTH-1 do
    if i + 1 < owed_count then
      owed[i] := owed[i + 1];
    endif;
  endfor;
  owed_count := owed_count - 1;
  undefine owed[owed_count];
end;

procedure pop_request();
begin
  for i: 0..REQDEPTH-1 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

startstate
begin
  for set: set_t do
    for way: way_t do
      tags[set][way].valid := false;
      undefine tags[set][way].tag;
      bank[set][way].valid := false;
      undefine bank[set][way].tag;
      writes[set][way].valid := false;
      undefine writes[set][way].tag;
    endfor;
    lru[set] := 0;
  endfor;
  pass_in.valid := false;
  undefine pass_in.pass;
  current.valid := false;
  undefine current.pass;
  undefine current.next;
  compare.valid := false;
  undefine compare.pass;
  undefine compare.lookup;
  undefine compare.snap;
  clear_row(tail);
  for i: 0..QROWS-1 do
    clear_row(rows[i]);
  endfor;
  row_count := 0;
  clear_row(head);
  undefine requests;
  request_count := 0;
  undefine owed;
  owed_count := 0;
end;

ruleset offer: 0..6; fill_now: boolean; req_ready: boolean do
  rule "clock"
    true
  ==>
  var
    filled_now: boolean;
    all_read: boolean;
    snap: array[set_t] of array[way_t] of entry_t;
    hit: array[line_t] of boolean;
    hit_way: array[line_t] of way_t;
    used_way: array[way_t] of boolean;
    new_writes: array[set_t] of array[way_t] of write_t;
    first_miss: boolean;
    victim: way_t;
    found: boolean;
    stall: boolean;
    last: boolean;
  begin
    -- Data unit at the head: the next fill goes to the lowest flagged slot
    filled_now := false;
    if head.valid & head.complete & fill_now & owed_count > 0 then
      found := false;
      for line: line_t do
        if !found & uses(head.pass, line) & head.fill[line] & !head.filled[line] then
          found := true;
          if owed[0] != line then
            error "a fill lands in another line's slot";
          endif;
          bank[set_of(line)][head.way[line]].valid := true;
          bank[set_of(line)][head.way[line]].tag := tag_of(line);
          head.filled[line] := true;
          pop_owed();
          filled_now := true;
        endif;
      endfor;
    endif;

    -- Data unit reads every ready slot
    if head.valid & !filled_now then
      for line: line_t do
        if uses(head.pass, line) & head.done[line] & (!head.fill[line] | head.filled[line]) & !head.read[line] then
          if !bank[set_of(line)][head.way[line]].valid | bank[set_of(line)][head.way[line]].tag != tag_of(line) then
            error "a pass reads another line's data";
          endif;
          head.read[line] := true;
        endif;
      endfor;
    endif;
    if head.valid & head.complete then
      all_read := true;
      for line: line_t do
        if uses(head.pass, line) & !head.read[line] then
          all_read := false;
        endif;
      endfor;
      if all_read then
        clear_row(head);
      endif;
    endif;

    -- Queue: head from the macro, else bypass from the tail
    if !head.valid & row_count > 0 then
      head := rows[0];
      for i: 0..QROWS-1 do
        if i + 1 < row_count then
          rows[i] := rows[i + 1];
        endif;
      endfor;
      row_count := row_count - 1;
      clear_row(rows[row_count]);
    elsif !head.valid & tail.valid then
      head := tail;
      clear_row(tail);
    endif;
    if tail.valid & tail.complete & row_count < QROWS then
      rows[row_count] := tail;
      row_count := row_count + 1;
      clear_row(tail);
    endif;

    -- Tag compare, with the new tags written last cycle forwarded
    for set: set_t do
      for way: way_t do
        new_writes[set][way].valid := false;
        undefine new_writes[set][way].tag;
      endfor;
    endfor;
    if compare.valid then
      snap := compare.snap;
      for set: set_t do
        for way: way_t do
          if FORWARD & writes[set][way].valid then
            snap[set][way].valid := true;
            snap[set][way].tag := writes[set][way].tag;
          endif;
        endfor;
      endfor;
      for line: line_t do
        hit[line] := false;
        undefine hit_way[line];
        if uses(compare.pass, line) & lookup_of(compare.pass, set_of(line)) = compare.lookup then
          for way: way_t do
            if snap[set_of(line)][way].valid & snap[set_of(line)][way].tag = tag_of(line) then
              hit[line] := true;
              hit_way[line] := way;
            endif;
          endfor;
        endif;
      endfor;
      for set: set_t do
        if set_used(compare.pass, set) & lookup_of(compare.pass, set) = compare.lookup then
          for way: way_t do
            used_way[way] := false;
          endfor;
          for line: line_t do
            if uses(compare.pass, line) & set_of(line) = set & hit[line] then
              used_way[hit_way[line]] := true;
            endif;
          endfor;
          first_miss := true;
          for line: line_t do
            if uses(compare.pass, line) & set_of(line) = set & !hit[line] then
              if used_way[0] then
                victim := 1;
              elsif used_way[1] then
                victim := 0;
              else
                victim := lru[set];
              endif;
              used_way[victim] := true;
              hit_way[line] := victim;
              new_writes[set][victim].valid := true;
              new_writes[set][victim].tag := tag_of(line);
            endif;
          endfor;
          if used_way[0] & !used_way[1] then
            lru[set] := 1;
          elsif used_way[1] & !used_way[0] then
            lru[set] := 0;
          endif;
        endif;
      endfor;

      -- Row results go to the tail, or to the head once bypassed
      last := compare.lookup + 1 = lookups_of(compare.pass);
      if compare.lookup = 0 then
        if tail.valid then
          error "the queue had no room for a new pass";
        endif;
        tail.valid := true;
        tail.pass := compare.pass;
        tail.looking := true;
      endif;
      for line: line_t do
        if uses(compare.pass, line) & lookup_of(compare.pass, set_of(line)) = compare.lookup then
          if tail.looking then
            tail.done[line] := true;
            tail.way[line] := hit_way[line];
            tail.fill[line] := !hit[line];
          elsif head.looking then
            head.done[line] := true;
            head.way[line] := hit_way[line];
            head.fill[line] := !hit[line];
          else
            error "lookup result for a pass that is neither at the tail nor at the head";
          endif;
        endif;
      endfor;

      -- Line requests of a finished pass
      if last then
        if REQUESTS_IN_SLOT_ORDER then
          for line: line_t do
            if uses(compare.pass, line) & ((tail.looking & tail.fill[line]) | (head.looking & head.fill[line])) then
              requests[request_count] := line;
              request_count := request_count + 1;
            endif;
          endfor;
        else
          for lookup: lookup_t do
            for line: line_t do
              if uses(compare.pass, line) & lookup_of(compare.pass, set_of(line)) = lookup & ((tail.looking & tail.fill[line]) | (head.looking & head.fill[line])) then
                requests[request_count] := line;
                request_count := request_count + 1;
              endif;
            endfor;
          endfor;
        endif;
        if tail.looking then
          tail.complete := true;
          tail.looking := false;
        else
          head.complete := true;
          head.looking := false;
        endif;
      endif;
      compare.valid := false;
      undefine compare.pass;
      undefine compare.lookup;
      undefine compare.snap;
    endif;

    -- Tag macro writes decided last cycle; a read of that parity waits
    for set: set_t do
      for way: way_t do
        if writes[set][way].valid then
          tags[set][way].valid := true;
          tags[set][way].tag := writes[set][way].tag;
        endif;
      endfor;
    endfor;

    -- Tag read of the next lookup
    if !current.valid & pass_in.valid & (!tail.valid | (tail.complete & row_count < QROWS)) & request_count <= REQDEPTH - 3 then
      current.valid := true;
      current.pass := pass_in.pass;
      current.next := 0;
      pass_in.valid := false;
      undefine pass_in.pass;
    endif;
    if current.valid then
      stall := false;
      for set: set_t do
        for way: way_t do
          if writes[set][way].valid & set_used(current.pass, set) & lookup_of(current.pass, set) = current.next then
            stall := true;
          endif;
          for other: set_t do
            if writes[other][way].valid & other != set & parity_of(other) = parity_of(set) & set_used(current.pass, set) & lookup_of(current.pass, set) = current.next then
              stall := true;
            endif;
          endfor;
        endfor;
      endfor;
      if !stall then
        compare.valid := true;
        compare.pass := current.pass;
        compare.lookup := current.next;
        compare.snap := tags;
        if current.next + 1 = lookups_of(current.pass) then
          current.valid := false;
          undefine current.pass;
          undefine current.next;
        else
          current.next := current.next + 1;
        endif;
      endif;
    endif;
    writes := new_writes;

    -- L2 port
    if request_count > 0 & req_ready & owed_count < L2DEPTH then
      owed[owed_count] := requests[0];
      owed_count := owed_count + 1;
      pop_request();
    endif;

    -- Coalescer output
    if !pass_in.valid & offer != 0 then
      pass_in.valid := true;
      pass_in.pass := offer;
    endif;
  end;
endruleset;
