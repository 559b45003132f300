-- SIZES
const
  REQUEST_CREDITS: 4;     -- request FIFO entries, one credit each
  CQ_DEPTH: 2;
  TOP_CREDITS: 4;         -- entries of the top's completion FIFO
  STALL_AFTER: 1;         -- cycles without reaching the bank before a forced stall (64 in the slice)

-- TYPES
type
  row_t: scalarset(2);
  -- A slot value is named by the op that wrote it last: OLD for a write older than the
  -- forwarding window, else the position that op holds now.
  source_t: enum { OLD, S4, H1, H2, H3 };

  op_r: record
    valid: boolean;
    row: row_t;
  end;

-- STATE
var
  -- request side
  credits: 0..REQUEST_CREDITS;           -- held by the sender
  request: op_r;                         -- top's request register
  fifo_count: 0..REQUEST_CREDITS;
  returning: 0..REQUEST_CREDITS;         -- credits on their way back

  -- pipeline
  hold: boolean;
  s0: op_r;
  s1: op_r;
  s2: op_r;
  s3: op_r;
  s4: op_r;
  h1: op_r;
  h2: op_r;
  h3: op_r;
  select: array[source_t] of boolean;    -- forwarding selects of the op in S3
  read_data: source_t;                   -- macro output, holds without a read
  s2_data: source_t;
  s3_data: source_t;
  bank: array[row_t] of source_t;
  slot: array[row_t] of source_t;        -- ghost: the slot value with ops executed in order

  -- scanner
  starved: 0..STALL_AFTER+2;             -- cycles the scanner waited for the read port
  scanned: op_r;                         -- raw word registered for the age and syndrome test
  check: op_r;                           -- queued check op
  check_wait: 0..STALL_AFTER+2;
  pointer: row_t;

  -- completion side
  cq_count: 0..CQ_DEPTH;
  cpl_credits: 0..TOP_CREDITS;
  outstanding: 0..TOP_CREDITS;           -- completions sent and not yet credited back

-- FUNCTIONS
procedure bubble(var op: op_r);
begin
  op.valid := false;
  undefine op.row;
end;

function same(a: op_r; b: op_r): boolean;
begin
  return a.valid & b.valid & a.row = b.row;
end;

function older(source: source_t): source_t;
begin
  switch source
  case S4: return H1;
  case H1: return H2;
  case H2: return H3;
  else return OLD;
  endswitch;
end;

-- Forwarding mux of S3: the youngest selected result, else the corrected read data.
function forwarded(): source_t;
begin
  if select[S4] then return S4;
  elsif select[H1] then return H1;
  elsif select[H2] then return H2;
  elsif select[H3] then return H3;
  else return s3_data;
  endif;
end;

-- CYCLE
-- send: the sender offers a request. row: slot of a request that enters S0.
-- complete: the op in S3 posts a completion. aged: the scanned word needs a check op.
-- credit_back, cpl_back: a request credit, a completion credit returns this cycle.
ruleset send: boolean; row: row_t; complete: boolean; aged: boolean;
        credit_back: boolean; cpl_back: boolean do
rule "cycle"
  (!send | credits > 0) &
  (!credit_back | returning > 0) &
  (!cpl_back | outstanding > 0) &
  (!complete | (s3.valid & !hold)) &
  (!aged | scanned.valid)
==>
var
  next_s0: op_r;
  from_fifo: boolean;
  bypass: boolean;
  take_check: boolean;
  forced: boolean;
  wants_read: boolean;
  scan_read: boolean;
  next_pointer: row_t;
  used: source_t;
  push: boolean;
  send_cpl: boolean;
  next_cq: 0..CQ_DEPTH+1;
  written_row: row_t;
  write: boolean;
begin
  -- S0 load
  bubble(next_s0);
  from_fifo := false;
  bypass := false;
  take_check := false;
  forced := false;
  if !hold then
    if check.valid & check_wait >= STALL_AFTER then
      take_check := true;
    elsif starved >= STALL_AFTER & !scanned.valid & !check.valid then
      forced := true;
    elsif fifo_count > 0 then
      from_fifo := true;
    elsif request.valid then
      bypass := true;
    elsif check.valid then
      take_check := true;
    endif;
  endif;
  cover "bypass" bypass;
  cover "forced scan stall with requests waiting" forced & (fifo_count > 0 | request.valid);
  cover "forced check op with requests waiting" take_check & (fifo_count > 0 | request.valid);
  cover "hold with an op in S3" hold & s3.valid;
  cover "hold with a request arriving" hold & request.valid;
  cover "request FIFO full" fifo_count = REQUEST_CREDITS;
  if from_fifo | bypass then
    next_s0.valid := true;
    next_s0.row := row;
  elsif take_check then
    next_s0 := check;
  endif;

  -- scanner read on a free read port
  wants_read := !scanned.valid & !check.valid;
  scan_read := !hold & !s0.valid & wants_read;

  -- S3 execute
  push := false;
  if !hold & s3.valid then
    used := forwarded();
    cover "S3 takes S4" used = S4;
    cover "S3 takes the first held result" used = H1;
    cover "S3 takes the second held result" used = H2;
    cover "S3 takes the third held result" used = H3;
    cover "S3 takes the read data" !select[S4] & !select[H1] & !select[H2] & !select[H3];
    if used != slot[s3.row] then
      error "S3 used a value other than the slot's";
    endif;
    push := complete;
    if push & cq_count >= CQ_DEPTH then
      error "completion pushed into a full completion queue";
    endif;
  endif;

  -- completion queue to the top
  send_cpl := cq_count > 0 & cpl_credits > 0;
  next_cq := cq_count + (push ? 1 : 0) - (send_cpl ? 1 : 0);

  -- EDGE
  if !hold then
    write := s4.valid;
    if write then
      written_row := s4.row;
    endif;

    -- every named value ages by one position
    for r: row_t do
      bank[r] := older(bank[r]);
      slot[r] := older(slot[r]);
    endfor;
    read_data := older(read_data);
    s2_data := older(s2_data);
    s3_data := older(s3_data);

    -- S2 to S3: corrected data and the selects from slot compares
    s3_data := s2_data;
    select[S4] := same(s2, s3);
    select[H1] := same(s2, s4);
    select[H2] := same(s2, h1);
    select[H3] := same(s2, h2);
    select[OLD] := false;

    -- S1 to S2: bank select of the macro output
    s2_data := read_data;

    -- macro read sees the bank before this edge's write
    if s0.valid then
      read_data := bank[s0.row];
    elsif scan_read then
      read_data := bank[pointer];
    endif;

    -- S4 write
    if write then
      bank[written_row] := H1;
    endif;

    -- S3 result into S4
    if s3.valid then
      slot[s3.row] := S4;
    endif;

    h3 := h2;
    h2 := h1;
    h1 := s4;
    s4 := s3;
    s3 := s2;
    s2 := s1;
    s1 := s0;
    s0 := next_s0;
  endif;

  -- request FIFO and credits
  if from_fifo | bypass then
    returning := returning + 1;
  endif;
  if from_fifo then
    fifo_count := fifo_count - 1;
  endif;
  if request.valid & !bypass then
    if fifo_count >= REQUEST_CREDITS then
      error "request FIFO overflow";
    endif;
    fifo_count := fifo_count + 1;
  endif;
  bubble(request);
  if send then
    credits := credits - 1;
    request.valid := true;
  endif;
  if credit_back then
    returning := returning - 1;
    credits := credits + 1;
  endif;

  -- scanner
  if take_check then
    bubble(check);
    check_wait := 0;
  elsif check.valid & !hold & check_wait < STALL_AFTER + 2 then
    check_wait := check_wait + 1;
  endif;
  if scanned.valid & !hold then
    if aged then
      check := scanned;
      check_wait := 0;
    endif;
    bubble(scanned);
  endif;
  if scan_read then
    scanned.valid := true;
    scanned.row := pointer;
    for r: row_t do
      if r != pointer then
        next_pointer := r;
      endif;
    endfor;
    pointer := next_pointer;
    starved := 0;
  elsif wants_read & !hold & starved < STALL_AFTER + 2 then
    starved := starved + 1;
  endif;

  -- completion credits
  if send_cpl then
    cpl_credits := cpl_credits - 1;
    outstanding := outstanding + 1;
  endif;
  if cpl_back then
    outstanding := outstanding - 1;
    cpl_credits := cpl_credits + 1;
  endif;
  cq_count := next_cq;

  -- Registered hold: stop the next cycle when the queue could not take a completion in it.
  hold := next_cq >= CQ_DEPTH;
endrule;
endruleset;

-- RESET
startstate
begin
  credits := REQUEST_CREDITS;
  bubble(request);
  fifo_count := 0;
  returning := 0;
  hold := false;
  bubble(s0);
  bubble(s1);
  bubble(s2);
  bubble(s3);
  bubble(s4);
  bubble(h1);
  bubble(h2);
  bubble(h3);
  for source: source_t do
    select[source] := false;
  endfor;
  read_data := OLD;
  s2_data := OLD;
  s3_data := OLD;
  for r: row_t do
    bank[r] := OLD;
    slot[r] := OLD;
  endfor;
  starved := 0;
  bubble(scanned);
  bubble(check);
  check_wait := 0;
  for r: row_t do
    pointer := r;
  endfor;
  cq_count := 0;
  cpl_credits := TOP_CREDITS;
  outstanding := 0;
endstartstate;

-- CREDITS
invariant "request credits are conserved"
  credits + (request.valid ? 1 : 0) + fifo_count + returning = REQUEST_CREDITS;

invariant "completion credits are conserved"
  cpl_credits + outstanding = TOP_CREDITS;

invariant "the completion queue holds at most its depth"
  cq_count <= CQ_DEPTH;

-- SCANNER
invariant "the scanner reads within one cycle of its forced stall"
  starved <= STALL_AFTER + 1;

invariant "a queued check op enters S0 within one cycle of its forced stall"
  check_wait <= STALL_AFTER + 1;

-- PROGRESS
liveness "every request reaches S0"
  !request.valid & fifo_count = 0;

liveness "the scanner reaches the bank"
  scanned.valid;
