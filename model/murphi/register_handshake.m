const
  ACCESSES: 3;
  RESETS: 2;                  -- assertions of each reset pin

  -- RULE SWITCHES
  KEEP_REQUEST_TOGGLE: true;  -- reg_rst_n alone keeps the request toggle
  SYNC_KEEPS_VALUE: true;     -- a toggle synchronizer is not cleared by its own side's reset alone
  LONG_OVERLAP: true;         -- both resets stay asserted until both sides have cleared
  HOST_DROPS_REQUEST: true;   -- the host drops reg_req while reg_rst_n is asserted

type
  access_t: 0..ACCESSES-1;
  access_count_t: 0..ACCESSES;
  reset_count_t: 0..RESETS;

  sync_r: record              -- two-flop synchronizer
    first: boolean;
    second: boolean;
  end;

var
  -- RESET PINS AND THEIR SYNCHRONIZED COPIES
  rst_pin: boolean;           -- rst_n asserted
  reg_rst_pin: boolean;       -- reg_rst_n asserted
  rst_count: reset_count_t;
  reg_rst_count: reset_count_t;
  compute_rst: sync_r;        -- rst_n on clk
  compute_reg_rst: sync_r;    -- reg_rst_n on clk
  register_rst: sync_r;       -- reg_rst_n on reg_clk
  register_peer_rst: sync_r;  -- rst_n on reg_clk
  compute_cleared: boolean;
  register_cleared: boolean;

  -- REGISTER SIDE (reg_clk)
  request: boolean;           -- request toggle
  held: access_t;             -- address and write data
  busy: boolean;
  ack: boolean;
  ack_data: access_t;         -- reg_rdata
  response_sync: sync_r;

  -- COMPUTE SIDE (clk)
  request_sync: sync_r;
  last_seen: boolean;
  response: boolean;          -- response toggle
  read_data: access_t;

  -- HOST
  host_req: boolean;
  host_access: access_count_t;

  -- BOOKKEEPING
  launched: array[access_t] of boolean;
  done: array[access_t] of 0..1;
  acknowledged: array[access_t] of 0..1;
  abandoned: array[access_t] of boolean;

startstate "both resets released"
begin
  rst_pin := false;
  reg_rst_pin := false;
  rst_count := 0;
  reg_rst_count := 0;
  clear compute_rst;
  clear compute_reg_rst;
  clear register_rst;
  clear register_peer_rst;
  compute_cleared := false;
  register_cleared := false;
  request := false;
  undefine held;
  busy := false;
  ack := false;
  undefine ack_data;
  clear response_sync;
  clear request_sync;
  last_seen := false;
  response := false;
  undefine read_data;
  host_req := false;
  host_access := 0;
  for a: access_t do
    launched[a] := false;
    done[a] := 0;
    acknowledged[a] := 0;
    abandoned[a] := false;
  end;
end;

-- RESET PINS

-- A reset pin holds each level until both clock domains have taken it.
function taken(copy: sync_r; level: boolean): boolean;
begin
  return copy.first = level & copy.second = level;
end;

rule "assert rst_n"
  !rst_pin & rst_count < RESETS
  & taken(compute_rst, false) & taken(register_peer_rst, false)
==>
begin
  rst_pin := true;
  rst_count := rst_count + 1;
  compute_cleared := false;
  register_cleared := false;
end;

rule "assert reg_rst_n"
  !reg_rst_pin & reg_rst_count < RESETS
  & taken(register_rst, false) & taken(compute_reg_rst, false)
==>
begin
  reg_rst_pin := true;
  if HOST_DROPS_REQUEST & host_req then
    host_req := false;
    host_access := host_access + 1;
  end;
  reg_rst_count := reg_rst_count + 1;
  compute_cleared := false;
  register_cleared := false;
end;

-- Where the two resets overlap, the overlap lasts until each side has
-- cleared its toggles.
function release_allowed(other: boolean): boolean;
begin
  return !LONG_OVERLAP | !other | (compute_cleared & register_cleared);
end;

rule "release rst_n"
  rst_pin
  & taken(compute_rst, true) & taken(register_peer_rst, true)
  & release_allowed(reg_rst_pin)
==>
begin
  rst_pin := false;
end;

rule "release reg_rst_n"
  reg_rst_pin
  & taken(register_rst, true) & taken(compute_reg_rst, true)
  & release_allowed(rst_pin)
==>
begin
  reg_rst_pin := false;
end;

-- The host is reset with the register side and gives up its access, unless
-- the switch says otherwise.
function host_in_reset(): boolean;
begin
  return HOST_DROPS_REQUEST & reg_rst_pin;
end;

-- REGISTER SIDE

-- clk is twelve times faster, so the compute side takes rst_n before the
-- register side does. The register edge waits for that here.
rule "reg_clk edge"
  !(register_peer_rst.first & !register_peer_rst.second & !compute_rst.second)
==>
var in_reset: boolean;
    both: boolean;
    seen_response: boolean;
begin
  in_reset := register_rst.second;
  both := register_rst.second & register_peer_rst.second;
  seen_response := response_sync.second;

  register_rst.second := register_rst.first;
  register_rst.first := reg_rst_pin;
  register_peer_rst.second := register_peer_rst.first;
  register_peer_rst.first := rst_pin;
  response_sync.second := response_sync.first;
  response_sync.first := response;

  if both then
    request := false;
    undefine held;
    busy := false;
    ack := false;
    undefine ack_data;
    for a: access_t do
      if launched[a] & done[a] = 0 then
        abandoned[a] := true;
      end;
    end;
    register_cleared := true;
  elsif in_reset then
    busy := false;
    ack := false;
    undefine ack_data;
    if !KEEP_REQUEST_TOGGLE then
      request := seen_response;
    end;
    if !SYNC_KEEPS_VALUE then
      clear response_sync;
    end;
  elsif ack then
    if !host_req then
      ack := false;
      undefine ack_data;
    end;
  elsif busy then
    -- An answer that finds reg_req dropped, as after a host reset, ends
    -- the access without reg_ack.
    if seen_response = request then
      busy := false;
      if host_req then
        assert done[held] = 1 "acknowledge of an access not done";
        assert !isundefined(read_data) & read_data = held "acknowledge with the data of another access";
        assert acknowledged[held] = 0 "second acknowledge of one access";
        assert held = host_access "acknowledge of an access the host did not ask for";
        acknowledged[held] := 1;
        ack := true;
        ack_data := read_data;
      end;
    end;
  elsif host_req & seen_response = request then
    held := host_access;
    launched[host_access] := true;
    request := !request;
    busy := true;
  end;
end;

-- COMPUTE SIDE

rule "clk edge"
  true
==>
var in_reset: boolean;
    both: boolean;
    seen_request: boolean;
begin
  in_reset := compute_rst.second;
  both := compute_rst.second & compute_reg_rst.second;
  seen_request := request_sync.second;

  compute_rst.second := compute_rst.first;
  compute_rst.first := rst_pin;
  compute_reg_rst.second := compute_reg_rst.first;
  compute_reg_rst.first := reg_rst_pin;
  request_sync.second := request_sync.first;
  request_sync.first := request;

  if both then
    last_seen := false;
    response := false;
    undefine read_data;
    compute_cleared := true;
  elsif in_reset then
    if !SYNC_KEEPS_VALUE then
      clear request_sync;
    end;
  elsif seen_request != last_seen then
    assert !isundefined(held) "access with no address held";
    assert done[held] = 0 "access done twice";
    done[held] := 1;
    read_data := held;
    last_seen := seen_request;
    response := seen_request;
  end;
end;

-- HOST

rule "host raises reg_req"
  !host_req & !ack & host_access < ACCESSES & !host_in_reset()
==>
begin
  host_req := true;
end;

rule "host takes reg_ack"
  host_req & ack & !host_in_reset()
==>
begin
  assert ack_data = host_access "reg_rdata of another access";
  host_req := false;
  host_access := host_access + 1;
end;

-- PROPERTIES

function settled(): boolean;
begin
  return !rst_pin & !reg_rst_pin
       & !compute_rst.first & !compute_rst.second
       & !compute_reg_rst.first & !compute_reg_rst.second
       & !register_rst.first & !register_rst.second
       & !register_peer_rst.first & !register_peer_rst.second
       & request_sync.first = request & request_sync.second = request
       & last_seen = request & response = request
       & response_sync.first = response & response_sync.second = response;
end;

invariant "no access lost"
  !settled()
  | forall a: access_t do !launched[a] | done[a] = 1 | abandoned[a] end;

liveness "host finishes its accesses"
  host_access = ACCESSES & !host_req & !ack;
