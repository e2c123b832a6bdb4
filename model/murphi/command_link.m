-- Update link, command FIFO and engine, cycle by cycle, with core resets at any time.

const
  DEPTH: 2;                 -- command FIFO, 16 in the block
  SEQUENCE_MOD: 4;
  MIN_RESET: 6;             -- shortest rst_n pulse, in core cycles
  MAX_RESETS: 2;
  CLEAR_CYCLES: 12;         -- SRAM clear after reset, 256 in the block; longer than the injection path
  INJECT_DELAY: 8;          -- engine output flop to the way's pin register
  RESET_STAGES: 4;          -- two synchronizer flops and the top and partition reset registers
  SENDER_CLEARS_CREDITS: true;

type
  count_t: 0..DEPTH;
  sequence_t: 0..SEQUENCE_MOD-1;
  epoch_t: 0..MAX_RESETS;
  kind_t: enum { SINGLE, MOVE, REJECT };

  command_t: record
    sequence: sequence_t;
    epoch: epoch_t;         -- port resets begun before the sender could see them
    kind: kind_t;
  end;

var
  -- RESET PATH
  rst_port: boolean;        -- rst_n at the port, true when released
  reset_low_cycles: 0..MIN_RESET;
  resets: 0..MAX_RESETS;
  port_epoch: epoch_t;
  blind_cycles: 0..RESET_STAGES + 2;   -- edges after a port reset that the sender cannot see yet
  reset_chain: array [0..RESET_STAGES-1] of boolean;   -- last stage resets the whole core domain

  -- BLOCK
  upd_ready: boolean;
  upd_credit: boolean;
  owed: count_t;
  in_valid: boolean;
  in_command: command_t;
  fifo: array [0..DEPTH-1] of command_t;
  fifo_count: count_t;
  move_second: boolean;
  inject: array [0..INJECT_DELAY-1] of boolean;
  init_seen: boolean;
  way_init_done: boolean;
  way_clear_count: 0..CLEAR_CYCLES;

  -- SENDER
  seen_ready: boolean;
  seen_credit: boolean;
  credits: count_t;
  next_sequence: sequence_t;
  link_valid: boolean;
  link_command: command_t;

  -- CHECKER
  expect_sequence: sequence_t;
  popped: boolean;

function b2i(b: boolean): 0..1;
begin
  if b then return 1; else return 0; endif;
end;

function sum_in_loop(): 0..8 * DEPTH;
begin
  return credits + b2i(seen_credit) + b2i(upd_credit) + owed
         + b2i(link_valid) + b2i(in_valid) + fifo_count;
end;

startstate "power-up in reset"
begin
  rst_port := false;
  reset_low_cycles := MIN_RESET;
  resets := 0;
  port_epoch := 0;
  blind_cycles := 0;
  for i: 0..RESET_STAGES-1 do reset_chain[i] := false; endfor;
  upd_ready := false;
  upd_credit := false;
  owed := DEPTH;
  in_valid := false;
  undefine in_command;
  undefine fifo;
  fifo_count := 0;
  move_second := false;
  for i: 0..INJECT_DELAY-1 do inject[i] := false; endfor;
  init_seen := false;
  way_init_done := false;
  way_clear_count := 0;
  seen_ready := false;
  seen_credit := false;
  credits := 0;
  next_sequence := 0;
  link_valid := false;
  undefine link_command;
  expect_sequence := 0;
  popped := false;
end;

ruleset rst_next: boolean; send: boolean; kind: kind_t do
rule "clock edge"
  (rst_next -> (rst_port | reset_low_cycles = MIN_RESET))
  & (!rst_next -> (!rst_port | resets < MAX_RESETS))
  & (send -> (seen_ready & credits > 0))
  & (!send -> kind = SINGLE)
==>
var
  old_upd_ready: boolean;
  old_upd_credit: boolean;
  old_way_init_done: boolean;
  core_reset_n: boolean;
  reset_coming: boolean;
  pop: boolean;
  head: command_t;
  issue_credit: boolean;
  new_credits: 0..DEPTH + 1;
  new_count: count_t;
  arriving: boolean;
begin
  old_upd_ready := upd_ready;
  old_upd_credit := upd_credit;
  old_way_init_done := way_init_done;
  core_reset_n := reset_chain[RESET_STAGES-1];
  reset_coming := !rst_port;
  for i: 0..RESET_STAGES-2 do
    reset_coming := reset_coming | !reset_chain[i];
  endfor;

  -- ARRIVALS AT THIS EDGE
  -- The way takes a write only when it is out of reset and has cleared its SRAMs.
  if inject[INJECT_DELAY-1] & core_reset_n then
    assert way_init_done "table write reaches a way that is still clearing";
  endif;

  -- A command may be ignored or discarded only when a port reset began before the
  -- sender could see upd_ready fall.
  arriving := in_valid;
  if arriving & !(upd_ready & core_reset_n) then
    assert in_command.epoch != port_epoch "command of the current epoch ignored";
  endif;
  cover arriving & !(upd_ready & core_reset_n) "command ignored by a reset";
  cover core_reset_n & reset_coming & fifo_count > 0 "queued commands about to be discarded";
  cover fifo_count = DEPTH "FIFO full";
  if arriving & upd_ready & core_reset_n then
    assert fifo_count < DEPTH "command arrives at a full FIFO";
    assert in_command.epoch = port_epoch | reset_coming
      "command from before a reset enters the FIFO";
  endif;

  -- ENGINE
  pop := core_reset_n & init_seen & !move_second & fifo_count > 0;
  popped := pop;
  if pop then
    head := fifo[0];
    assert head.sequence = expect_sequence "command lost or out of order";
    assert head.epoch = port_epoch | reset_coming
      "command from before a reset executed after it";
    expect_sequence := (expect_sequence + 1) % SEQUENCE_MOD;
    cover head.kind = MOVE & !rst_port "MOVE executed while rst_n is low";
  else
    undefine head;
  endif;

  -- INJECTION LINE
  -- The front and the ways drop every slot in flight while their reset is asserted.
  for i := INJECT_DELAY-1 to 1 by -1 do
    inject[i] := inject[i-1] & core_reset_n;
  endfor;
  inject[0] := core_reset_n & (move_second | (pop & head.kind != REJECT));
  move_second := core_reset_n & pop & head.kind = MOVE;

  -- FIFO
  new_count := fifo_count;
  if pop then
    for i := 0 to DEPTH-2 do fifo[i] := fifo[i+1]; endfor;
    undefine fifo[DEPTH-1];
    new_count := new_count - 1;
  endif;
  if arriving & upd_ready & core_reset_n then
    fifo[new_count] := in_command;
    new_count := new_count + 1;
  endif;
  if !core_reset_n then
    undefine fifo;
    new_count := 0;
    expect_sequence := 0;
  endif;
  fifo_count := new_count;

  -- CREDIT RETURN
  issue_credit := core_reset_n & owed > 0;
  if !core_reset_n then
    owed := DEPTH;
  else
    owed := owed + b2i(pop) - b2i(issue_credit);
  endif;

  -- READY
  upd_ready := core_reset_n;
  upd_credit := issue_credit;

  -- PORT REGISTER
  in_valid := link_valid;
  in_command := link_command;
  if !in_valid then undefine in_command; endif;

  -- INIT
  if !core_reset_n then
    way_clear_count := 0;
    way_init_done := false;
  elsif !way_init_done then
    way_clear_count := way_clear_count + 1;
    way_init_done := way_clear_count = CLEAR_CYCLES;
    if way_init_done then way_clear_count := 0; endif;
  endif;
  init_seen := core_reset_n & old_way_init_done;

  -- SENDER
  if !seen_ready & SENDER_CLEARS_CREDITS then
    credits := 0;
    next_sequence := 0;
  elsif !seen_ready then
    next_sequence := 0;
  else
    new_credits := credits + b2i(seen_credit) - b2i(send);
    assert new_credits <= DEPTH "credit over-run at the sender";
    credits := new_credits;
  endif;
  link_valid := send;
  if send then
    link_command.sequence := next_sequence;
    link_command.epoch := port_epoch - b2i(blind_cycles > 0);
    link_command.kind := kind;
    next_sequence := (next_sequence + 1) % SEQUENCE_MOD;
  else
    undefine link_command;
  endif;
  seen_ready := old_upd_ready;
  seen_credit := old_upd_credit;

  -- RESET PATH
  for i := RESET_STAGES-1 to 1 by -1 do
    reset_chain[i] := reset_chain[i-1];
  endfor;
  reset_chain[0] := rst_port;
  if blind_cycles > 0 then
    blind_cycles := blind_cycles - 1;
  endif;
  if rst_port & !rst_next then
    resets := resets + 1;
    port_epoch := port_epoch + 1;
    blind_cycles := RESET_STAGES + 2;
    reset_low_cycles := 0;
  elsif !rst_next & reset_low_cycles < MIN_RESET then
    reset_low_cycles := reset_low_cycles + 1;
  endif;
  rst_port := rst_next;
end;
endruleset;

-- CHECKS
invariant "sender credits and FIFO slots agree outside reset"
  (rst_port & forall i: 0..RESET_STAGES-1 do reset_chain[i] endforall & upd_ready & seen_ready)
  -> sum_in_loop() = DEPTH;

invariant "credit pulse only while ready"
  upd_credit -> upd_ready;

liveness "a command can always be executed again"
  popped;
