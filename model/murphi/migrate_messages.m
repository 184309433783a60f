-- Migration messages

const
  PORTS: 2;
  REGIONS: 2;
  REGION_LINES: 2;
  WORD_BITS: 2;
  WORDS: REGION_LINES / WORD_BITS;
  COPIES: 2;
  HOLD_DEPTH: 2;
  BUFFER_DEPTH: 2;
  BUDGET: 2;
  TOTAL: 2;
  LINES: REGIONS * REGION_LINES;
  QUEUE_DEPTH: TOTAL + COPIES;
  ADDRESS_DEPTH: TOTAL + 1;

type
  port_t: 0..PORTS-1;
  region_t: 0..REGIONS-1;
  index_t: 0..REGION_LINES-1;
  pointer_t: 0..REGION_LINES;
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  bit_t: 0..WORD_BITS-1;
  entry_t: 0..COPIES-1;
  copies_t: 0..COPIES;
  seq_t: 0..BUDGET-1;
  budget_t: 0..BUDGET;
  hold_index_t: 0..HOLD_DEPTH-1;
  hold_count_t: 0..HOLD_DEPTH;
  buffer_index_t: 0..BUFFER_DEPTH-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  command_index_t: 0..ADDRESS_DEPTH-1;
  command_count_t: 0..ADDRESS_DEPTH;

  op_t: enum { READ, WRITE };
  rank_t: enum { SOURCE, SPARE };
  route_t: enum { TO_SOURCE, TO_SPARE, TO_HOLD };
  walker_t: enum { CLEARING, WALK, DRAIN, DONE, FINISHED };
  message_t: enum { REQUEST, COPY_REQUEST };
  command_t: enum { CMD_READ, CMD_WRITE, CMD_COPY_READ, CMD_COPY_WRITE };
  report_t: enum { NO_REPORT, READ_REPORT, WRITE_REPORT };
  tracker_state_t: enum { FREE, READING, WRITING };

  request_t: record
    op: op_t;
    line: line_t;
    seq: seq_t;
  end;

  queue_entry_t: record
    kind: message_t;
    port: port_t;
    request: request_t;
    rank: rank_t;
    line: line_t;
  end;

  command_entry_t: record
    kind: command_t;
    port: port_t;
    seq: seq_t;
    entry: entry_t;
  end;

  report_entry_t: record
    kind: report_t;
    failed: boolean;
  end;

  completion_t: record
    index: index_t;
    failed: boolean;
    entry: entry_t;
  end;

  buffer_entry_t: record
    valid: boolean;
    word: word_t;
    bits: array [bit_t] of boolean;
  end;

  tracker_t: record
    state: tracker_state_t;
    line: line_t;
    data: boolean;
    failed: boolean;
  end;

var
  -- walker
  walker: walker_t;
  region: region_t;
  pointer: pointer_t;
  outstanding: copies_t;
  move_pending: boolean;

  -- bitmap and word buffer
  bitmap: array [word_t] of array [bit_t] of boolean;
  buffer: array [buffer_index_t] of buffer_entry_t;

  -- ports
  issued: array [port_t] of budget_t;
  hold: array [port_t] of array [hold_index_t] of request_t;
  hold_count: array [port_t] of hold_count_t;

  -- channel queue, top to partition
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;

  -- partition
  tracker: array [entry_t] of tracker_t;
  completions: array [entry_t] of completion_t;
  completion_count: copies_t;

  -- scheduler, one queue for each address
  commands: array [rank_t] of array [line_t] of array [command_index_t] of command_entry_t;
  command_count: array [rank_t] of array [line_t] of command_count_t;
  reports: array [entry_t] of report_entry_t;

  -- ownership, true where a rank holds the newest write of a line
  newest: array [rank_t] of array [line_t] of boolean;

-- address split

function region_of(line: line_t): region_t;
begin
  return line / REGION_LINES;
end;

function index_of(line: line_t): index_t;
begin
  return line % REGION_LINES;
end;

function word_of(index: index_t): word_t;
begin
  return index / WORD_BITS;
end;

function bit_of(index: index_t): bit_t;
begin
  return index % WORD_BITS;
end;

-- bitmap as seen through the word buffer

function seen_set(index: index_t): boolean;
begin
  if bitmap[word_of(index)][bit_of(index)] then
    return true;
  endif;
  for b: buffer_index_t do
    if buffer[b].valid & buffer[b].word = word_of(index) & buffer[b].bits[bit_of(index)] then
      return true;
    endif;
  endfor;
  return false;
end;

-- decision for one line

function route(line: line_t): route_t;
begin
  if walker = FINISHED | region_of(line) < region then
    return TO_SPARE;
  endif;
  if region_of(line) > region then
    return TO_SOURCE;
  endif;
  switch walker
  case CLEARING:
    return TO_SOURCE;
  case DONE:
    return TO_SPARE;
  else
    if seen_set(index_of(line)) then
      return TO_SPARE;
    endif;
    if index_of(line) < pointer then
      return TO_HOLD;
    endif;
    return TO_SOURCE;
  endswitch;
end;

function parked(port: port_t; line: line_t): boolean;
begin
  for h: hold_index_t do
    if h < hold_count[port] & hold[port][h].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

-- copy of a line still on its way

function copy_outstanding(line: line_t): boolean;
begin
  for q: queue_index_t do
    if q < queue_count & queue[q].kind = COPY_REQUEST & queue[q].line = line then
      return true;
    endif;
  endfor;
  for e: entry_t do
    if tracker[e].state != FREE & tracker[e].line = line then
      return true;
    endif;
  endfor;
  for c: entry_t do
    if c < completion_count & region_of(line) = region & completions[c].index = index_of(line) then
      return true;
    endif;
  endfor;
  return false;
end;

function source_pending(line: line_t): boolean;
begin
  for q: queue_index_t do
    if q < queue_count & queue[q].kind = REQUEST & queue[q].rank = SOURCE & queue[q].request.line = line then
      return true;
    endif;
  endfor;
  return command_count[SOURCE][line] > 0;
end;

-- older request of one port to one line still in flight

function older_pending(port: port_t; line: line_t; seq: seq_t): boolean;
begin
  for h: hold_index_t do
    if h < hold_count[port] & hold[port][h].line = line & hold[port][h].seq < seq then
      return true;
    endif;
  endfor;
  for q: queue_index_t do
    if q < queue_count & queue[q].kind = REQUEST & queue[q].port = port
       & queue[q].request.line = line & queue[q].request.seq < seq then
      return true;
    endif;
  endfor;
  for r: rank_t do
    for c: command_index_t do
      if c < command_count[r][line]
         & (commands[r][line][c].kind = CMD_READ | commands[r][line][c].kind = CMD_WRITE)
         & commands[r][line][c].port = port & commands[r][line][c].seq < seq then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- queue helpers

procedure push_queue(entry: queue_entry_t);
begin
  assert queue_count < QUEUE_DEPTH "channel queue overflow";
  queue[queue_count] := entry;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for q: queue_index_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_command(rank: rank_t; line: line_t; command: command_entry_t);
begin
  assert command_count[rank][line] < ADDRESS_DEPTH "scheduler overflow";
  commands[rank][line][command_count[rank][line]] := command;
  command_count[rank][line] := command_count[rank][line] + 1;
end;

procedure pop_command(rank: rank_t; line: line_t);
begin
  for c: command_index_t do
    if c + 1 < command_count[rank][line] then
      commands[rank][line][c] := commands[rank][line][c + 1];
    endif;
  endfor;
  command_count[rank][line] := command_count[rank][line] - 1;
  undefine commands[rank][line][command_count[rank][line]];
end;

procedure push_report(kind: report_t; entry: entry_t; failed: boolean);
begin
  assert reports[entry].kind = NO_REPORT "second report for one entry";
  reports[entry].kind := kind;
  reports[entry].failed := failed;
end;

procedure clear_report(entry: entry_t);
begin
  reports[entry].kind := NO_REPORT;
  undefine reports[entry].failed;
end;

procedure send_request(port: port_t; request: request_t; rank: rank_t);
var entry: queue_entry_t;
begin
  undefine entry;
  entry.kind := REQUEST;
  entry.port := port;
  entry.request := request;
  entry.rank := rank;
  push_queue(entry);
end;

-- start

startstate
begin
  walker := CLEARING;
  region := 0;
  pointer := 0;
  outstanding := 0;
  move_pending := true;
  for w: word_t do
    for b: bit_t do
      bitmap[w][b] := false;
    endfor;
  endfor;
  for b: buffer_index_t do
    buffer[b].valid := false;
    undefine buffer[b].word;
    undefine buffer[b].bits;
  endfor;
  for p: port_t do
    issued[p] := 0;
    hold_count[p] := 0;
    undefine hold[p];
  endfor;
  undefine queue;
  queue_count := 0;
  for e: entry_t do
    tracker[e].state := FREE;
    undefine tracker[e].line;
    undefine tracker[e].data;
    undefine tracker[e].failed;
  endfor;
  undefine completions;
  completion_count := 0;
  undefine commands;
  for r: rank_t do
    for l: line_t do
      command_count[r][l] := 0;
    endfor;
  endfor;
  for e: entry_t do
    clear_report(e);
  endfor;
  for l: line_t do
    newest[SOURCE][l] := true;
    newest[SPARE][l] := false;
  endfor;
end;

-- port sends a request to the top

ruleset port: port_t; op: op_t; line: line_t do
  rule "port request"
    issued[port] < BUDGET & issued[0] + issued[1] < TOTAL & hold_count[port] < HOLD_DEPTH
  ==>
  var request: request_t;
  var decision: route_t;
  begin
    request.op := op;
    request.line := line;
    request.seq := issued[port];
    issued[port] := issued[port] + 1;

    -- look up, or park behind a parked request to the line
    decision := route(line);
    if parked(port, line) then
      decision := TO_HOLD;
    endif;

    switch decision
    case TO_SOURCE:
      send_request(port, request, SOURCE);
    case TO_SPARE:
      send_request(port, request, SPARE);
    case TO_HOLD:
      hold[port][hold_count[port]] := request;
      hold_count[port] := hold_count[port] + 1;
    endswitch;
  end;
endruleset;

-- hold-queue head replays

ruleset port: port_t do
  rule "replay head"
    hold_count[port] > 0 & route(hold[port][0].line) != TO_HOLD
  ==>
  var request: request_t;
  begin
    request := hold[port][0];
    if route(request.line) = TO_SPARE then
      send_request(port, request, SPARE);
    else
      send_request(port, request, SOURCE);
    endif;
    for h: hold_index_t do
      if h + 1 < hold_count[port] then
        hold[port][h] := hold[port][h + 1];
      endif;
    endfor;
    hold_count[port] := hold_count[port] - 1;
    undefine hold[port][hold_count[port]];
  end;
endruleset;

-- walker

rule "walker clear done"
  walker = CLEARING & !move_pending
==>
begin
  walker := WALK;
end;

rule "walker injects copy"
  walker = WALK & outstanding < COPIES
==>
var entry: queue_entry_t;
begin
  undefine entry;
  entry.kind := COPY_REQUEST;
  entry.line := region * REGION_LINES + pointer;
  push_queue(entry);
  pointer := pointer + 1;
  outstanding := outstanding + 1;
  if pointer = REGION_LINES then
    walker := DRAIN;
  endif;
end;

rule "walker drained"
  walker = DRAIN & outstanding = 0
==>
begin
  walker := DONE;
end;

rule "walker region move"
  walker = DONE
==>
begin
  pointer := 0;
  if region = REGIONS - 1 then
    walker := FINISHED;
  else
    region := region + 1;
    walker := CLEARING;
    move_pending := true;
  endif;
end;

-- bitmap takes the region move

rule "bitmap region move"
  move_pending & outstanding = 0 & completion_count = 0
==>
begin
  for w: word_t do
    for b: bit_t do
      bitmap[w][b] := false;
    endfor;
  endfor;
  for b: buffer_index_t do
    buffer[b].valid := false;
    undefine buffer[b].word;
    undefine buffer[b].bits;
  endfor;
  move_pending := false;
end;

rule "unexpected region move"
  move_pending & (outstanding != 0 | completion_count != 0)
==>
begin
  error "region move with copies outstanding";
end;

-- word buffer writes back

ruleset b: buffer_index_t do
  rule "buffer write-back"
    buffer[b].valid
  ==>
  begin
    for i: bit_t do
      if buffer[b].bits[i] then
        bitmap[buffer[b].word][i] := true;
      endif;
    endfor;
    buffer[b].valid := false;
    undefine buffer[b].word;
    undefine buffer[b].bits;
  end;
endruleset;

-- top takes a completion

rule "top takes completion"
  completion_count > 0
  & (walker = WALK | walker = DRAIN)
  & completions[0].index < pointer
  & !seen_set(completions[0].index)
==>
var index: index_t;
var merged: boolean;
begin
  index := completions[0].index;
  outstanding := outstanding - 1;

  -- merge into the word buffer
  merged := false;
  for b: buffer_index_t do
    if !merged & buffer[b].valid & buffer[b].word = word_of(index) then
      buffer[b].bits[bit_of(index)] := true;
      merged := true;
    endif;
  endfor;
  for b: buffer_index_t do
    if !merged & !buffer[b].valid then
      buffer[b].valid := true;
      buffer[b].word := word_of(index);
      for i: bit_t do
        buffer[b].bits[i] := false;
      endfor;
      buffer[b].bits[bit_of(index)] := true;
      merged := true;
    endif;
  endfor;
  assert merged "word buffer overflow";

  for c: entry_t do
    if c + 1 < completion_count then
      completions[c] := completions[c + 1];
    endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
end;

rule "unexpected completion"
  completion_count > 0
  & !((walker = WALK | walker = DRAIN)
      & completions[0].index < pointer
      & !seen_set(completions[0].index))
==>
begin
  error "completion for a line that is not in flight";
end;

-- partition takes the channel-queue head

rule "partition takes request"
  queue_count > 0 & queue[0].kind = REQUEST
==>
var entry: queue_entry_t;
var command: command_entry_t;
begin
  entry := queue[0];
  pop_queue();
  undefine command;
  if entry.request.op = READ then
    command.kind := CMD_READ;
  else
    command.kind := CMD_WRITE;
  endif;
  command.port := entry.port;
  command.seq := entry.request.seq;
  push_command(entry.rank, entry.request.line, command);
end;

ruleset e: entry_t do
  rule "partition takes copy request"
    queue_count > 0 & queue[0].kind = COPY_REQUEST
    & tracker[e].state = FREE
    & forall f: entry_t do f < e -> tracker[f].state != FREE endforall
  ==>
  var line: line_t;
  var command: command_entry_t;
  begin
    line := queue[0].line;
    pop_queue();
    tracker[e].state := READING;
    tracker[e].line := line;
    undefine command;
    command.kind := CMD_COPY_READ;
    command.entry := e;
    push_command(SOURCE, line, command);
  end;
endruleset;

rule "unexpected copy request"
  queue_count > 0 & queue[0].kind = COPY_REQUEST
  & forall e: entry_t do tracker[e].state != FREE endforall
==>
begin
  error "copy request with no free tracker entry";
end;

-- partition takes a scheduler report

ruleset e: entry_t do
  rule "partition takes read report"
    reports[e].kind = READ_REPORT & tracker[e].state = READING
  ==>
  var command: command_entry_t;
  begin
    tracker[e].state := WRITING;
    tracker[e].failed := reports[e].failed;
    clear_report(e);
    undefine command;
    command.kind := CMD_COPY_WRITE;
    command.entry := e;
    push_command(SPARE, tracker[e].line, command);
  end;

  rule "partition takes write report"
    reports[e].kind = WRITE_REPORT & tracker[e].state = WRITING
  ==>
  begin
    completions[completion_count].index := index_of(tracker[e].line);
    completions[completion_count].failed := tracker[e].failed | reports[e].failed;
    completions[completion_count].entry := e;
    completion_count := completion_count + 1;
    clear_report(e);
    tracker[e].state := FREE;
    undefine tracker[e].line;
    undefine tracker[e].data;
    undefine tracker[e].failed;
  end;

  rule "unexpected report"
    (reports[e].kind = READ_REPORT & tracker[e].state != READING)
    | (reports[e].kind = WRITE_REPORT & tracker[e].state != WRITING)
  ==>
  begin
    error "report for a tracker entry not waiting for it";
  end;
endruleset;

-- scheduler runs the oldest command of an address

ruleset rank: rank_t; line: line_t; failed: boolean do
  rule "scheduler runs command"
    command_count[rank][line] > 0
    & (failed -> commands[rank][line][0].kind = CMD_COPY_READ)
  ==>
  var command: command_entry_t;
  begin
    command := commands[rank][line][0];
    pop_command(rank, line);
    switch command.kind
    case CMD_READ:
      assert !older_pending(command.port, line, command.seq) "order of one port to one line";
      assert newest[rank][line] "read returns stale data";
    case CMD_WRITE:
      assert !older_pending(command.port, line, command.seq) "order of one port to one line";
      newest[rank][line] := true;
      if rank = SOURCE then
        newest[SPARE][line] := false;
      else
        newest[SOURCE][line] := false;
      endif;
      for e: entry_t do
        if tracker[e].state != FREE & tracker[e].line = line then
          tracker[e].data := false;
        endif;
      endfor;
    case CMD_COPY_READ:
      assert rank = SOURCE "copy-read to the spare rank";
      tracker[command.entry].data := newest[SOURCE][line];
      push_report(READ_REPORT, command.entry, failed);
    case CMD_COPY_WRITE:
      assert rank = SPARE "copy-write to the source rank";
      newest[SPARE][line] := tracker[command.entry].data;
      push_report(WRITE_REPORT, command.entry, false);
    endswitch;
  end;
endruleset;

-- properties

invariant "one valid copy of each line"
  forall l: line_t do
    (route(l) = TO_SPARE -> newest[SPARE][l] & !source_pending(l) & !copy_outstanding(l))
    & (route(l) = TO_SOURCE -> newest[SOURCE][l])
    & (route(l) = TO_HOLD -> copy_outstanding(l))
  endforall;

liveness "every held request is released"
  hold_count[0] = 0 & hold_count[1] = 0;

liveness "walk finishes with the traffic drained"
  walker = FINISHED & queue_count = 0 & completion_count = 0
  & forall e: entry_t do tracker[e].state = FREE endforall
  & hold_count[0] = 0 & hold_count[1] = 0;
