-- -----------------------------------------------------------------------------
-- lane_buffer.m  Lane elastic buffer and lane retrain handshake
-- -----------------------------------------------------------------------------
-- Left out: word contents (an entry holds only whether it was written since
-- the lane reset and the write pointer it was written at), lane alignment,
-- the deskew and the release offset. The lane side may idle on any edge and
-- the read side may read whenever it sees a word, which covers them. The
-- overflow flag's path to the core is left out, and rst_n is only the start
-- state, because both sides leave it with their pointers at 0.

const
  DEPTH   : 8;

  -- 0 handshake as designed
  -- 1 lane side reset alone, without the read side (must fail)
  -- 2 read pointer cleared together with the request (must fail)
  VARIANT : 0;

type
  pointer_t    : 0..15;
  slot_t       : 0..7;
  core_state_t : enum { ACTIVE, REQUEST, RELEASE };

  entry_t : record
    valid    : boolean;
    sequence : pointer_t;
  end;

var
  -- ==== lane side ===========================================================
  write_pointer       : pointer_t;
  read_sync_meta      : pointer_t;
  read_sync           : pointer_t;
  request_meta        : boolean;
  request_sync        : boolean;
  acknowledge         : boolean;
  overflow            : boolean;
  entries             : array [slot_t] of entry_t;

  -- ==== core side ===========================================================
  core_state          : core_state_t;
  read_pointer        : pointer_t;
  request             : boolean;
  write_sync_meta     : pointer_t;
  write_sync          : pointer_t;
  acknowledge_meta    : boolean;
  acknowledge_sync    : boolean;

  -- ==== crossing history ====================================================
  -- A first synchronizer flop may take either value of each bit that changed
  -- in the source's last change since the flop's previous edge. The value
  -- before that change is kept only while such a change is pending.
  write_gray_before   : pointer_t;
  write_changed       : boolean;
  acknowledge_changed : boolean;
  read_gray_before    : pointer_t;
  read_changed        : boolean;
  request_changed     : boolean;


-- =============================================================================
-- Pointer arithmetic
-- =============================================================================

function gray(value : pointer_t) : pointer_t;
begin
  return value ^ (value >> 1);
end;

function binary(code : pointer_t) : pointer_t;
begin
  return code ^ (code >> 1) ^ (code >> 2) ^ (code >> 3);
end;

function distance(ahead : pointer_t; behind : pointer_t) : pointer_t;
begin
  return (ahead + 16 - behind) % 16;
end;

-- Bitwise AND from XOR, since the language has no integer AND
function bits_and(a : pointer_t; b : pointer_t) : pointer_t;
begin
  return (a + b - (a ^ b)) / 2;
end;

-- A flip mask is legal when it only touches bits of the last change
function legal_flips(flips : pointer_t; changed : boolean;
                     before : pointer_t; current : pointer_t) : boolean;
begin
  if !changed then
    return flips = 0;
  end;
  return bits_and(flips, before ^ current) = flips;
end;


-- =============================================================================
-- Start state, as after rst_n
-- =============================================================================

startstate "reset"
begin
  write_pointer := 0;
  read_sync_meta := 0;
  read_sync := 0;
  request_meta := false;
  request_sync := false;
  acknowledge := false;
  overflow := false;
  for slot : slot_t do
    entries[slot].valid := false;
    undefine entries[slot].sequence;
  end;

  core_state := ACTIVE;
  read_pointer := 0;
  request := false;
  write_sync_meta := 0;
  write_sync := 0;
  acknowledge_meta := false;
  acknowledge_sync := false;

  undefine write_gray_before;
  write_changed := false;
  acknowledge_changed := false;
  undefine read_gray_before;
  read_changed := false;
  request_changed := false;
end;


-- =============================================================================
-- Lane clock edge
-- =============================================================================

ruleset read_flips : pointer_t; request_late : boolean; write_word : boolean do
rule "lane clock"
  legal_flips(read_flips, read_changed, read_gray_before, gray(read_pointer))
  & (!request_late | request_changed)
==>
var
  old_write_gray : pointer_t;
  old_acknowledge : boolean;
  sampled_read : pointer_t;
  sampled_request : boolean;
  seen : pointer_t;
begin
  old_write_gray := gray(write_pointer);
  old_acknowledge := acknowledge;
  sampled_read := gray(read_pointer) ^ read_flips;
  sampled_request := request != request_late;

  if request_sync then
    -- lane reset while the synchronized request is high
    write_pointer := 0;
    acknowledge := true;
    read_sync_meta := 0;
    read_sync := 0;
    overflow := false;
    for slot : slot_t do
      entries[slot].valid := false;
      undefine entries[slot].sequence;
    end;
  else
    acknowledge := false;

    if write_word then
      seen := distance(write_pointer, binary(read_sync));
      assert seen <= DEPTH | overflow "false Gray code at the lane side";
      if seen = DEPTH then
        overflow := true;
      end;
      entries[write_pointer % DEPTH].valid := true;
      entries[write_pointer % DEPTH].sequence := write_pointer;
      write_pointer := (write_pointer + 1) % 16;
    end;

    assert overflow
      | distance(binary(read_sync_meta), binary(read_sync))
        <= distance(write_pointer, binary(read_sync))
      "read pointer seen by the lane moved back or past the writer";
    read_sync := read_sync_meta;
    read_sync_meta := sampled_read;
  end;

  request_sync := request_meta;
  request_meta := sampled_request;

  -- this edge sampled the core's signals
  undefine read_gray_before;
  read_changed := false;
  request_changed := false;

  -- remember what changed for the core's next edge
  if gray(write_pointer) != old_write_gray then
    write_gray_before := old_write_gray;
    write_changed := true;
  end;
  if acknowledge != old_acknowledge then
    acknowledge_changed := true;
  end;
end;
end;


-- =============================================================================
-- Core clock edge
-- =============================================================================

ruleset write_flips : pointer_t; acknowledge_late : boolean;
        read_word : boolean; retrain : boolean do
rule "core clock"
  legal_flips(write_flips, write_changed, write_gray_before, gray(write_pointer))
  & (!acknowledge_late | acknowledge_changed)
  & (!retrain | core_state = ACTIVE)
==>
var
  old_read_gray : pointer_t;
  old_request : boolean;
  sampled_write : pointer_t;
  sampled_acknowledge : boolean;
  seen : pointer_t;
  slot : slot_t;
begin
  old_read_gray := gray(read_pointer);
  old_request := request;
  sampled_write := gray(write_pointer) ^ write_flips;
  sampled_acknowledge := acknowledge != acknowledge_late;

  switch core_state
  case ACTIVE:
    seen := distance(binary(write_sync), read_pointer);
    assert seen <= DEPTH | overflow "false Gray code at the read side";
    assert overflow
      | distance(binary(write_sync_meta), binary(write_sync))
        <= distance(write_pointer, binary(write_sync))
      "write pointer seen by the core moved back or past the writer";

    if retrain then
      -- mask the lane, stop reading, raise the request
      request := true;
      if VARIANT != 1 then
        core_state := REQUEST;
      end;
      if VARIANT = 2 then
        read_pointer := 0;
      end;
    elsif read_word & seen != 0 then
      slot := read_pointer % DEPTH;
      assert overflow | entries[slot].valid "read of an entry not written since the retrain";
      assert overflow | !entries[slot].valid | entries[slot].sequence = read_pointer
        "word out of order";
      read_pointer := (read_pointer + 1) % 16;
    end;

    -- a lane reset alone drops its request at the acknowledge
    if VARIANT = 1 & request & acknowledge_sync then
      request := false;
    end;

  case REQUEST:
    -- The lane side ignores the read pointer while it is in reset, so the
    -- pointer jumps to 0 only here, never while the lane can still see it.
    if acknowledge_sync then
      read_pointer := 0;
      request := false;
      core_state := RELEASE;
    end;

  case RELEASE:
    if !acknowledge_sync then
      core_state := ACTIVE;
    end;
  end;

  write_sync := write_sync_meta;
  write_sync_meta := sampled_write;
  acknowledge_sync := acknowledge_meta;
  acknowledge_meta := sampled_acknowledge;

  -- this edge sampled the lane's signals
  undefine write_gray_before;
  write_changed := false;
  acknowledge_changed := false;

  -- remember what changed for the lane's next edge
  if gray(read_pointer) != old_read_gray then
    read_gray_before := old_read_gray;
    read_changed := true;
  end;
  if request != old_request then
    request_changed := true;
  end;
end;
end;


-- =============================================================================
-- Progress
-- =============================================================================

liveness "retrain handshake completes"
  core_state = ACTIVE & !request & !acknowledge;

liveness "words reach the reader"
  core_state = ACTIVE & !overflow & distance(binary(write_sync), read_pointer) != 0;
