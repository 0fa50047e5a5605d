-- -----------------------------------------------------------------------------
-- so_messages.m
-- Front end, unit, L2 link and regulator messages
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  NTAGS   : 3;    -- reorder depth
  NLINES  : 6;    -- staging lines
  MAXL    : 2;    -- lines per primitive
  NCRED   : 2;    -- L2 credit pool
  NWAVES  : 2;    -- waves or batches open at the front end
  BIGP    : NTAGS + 1;  -- declared primitives of a wave reserved in batches
  NRESETS : 1;    -- rst_n pulses per run

type
  tag_t     : 0..NTAGS-1;
  tag_n     : 0..NTAGS;
  line_n    : 0..NLINES;
  plines_n  : 0..MAXL;
  cred_n    : 0..NCRED;
  big_n     : 0..BIGP;
  need_n    : 0..BIGP*MAXL;
  wave_t    : 0..NWAVES-1;
  queue_t   : 0..NLINES-1;
  l2q_t     : 0..NCRED-1;
  pending_n : 0..NLINES+NCRED;

  -- Front-end view of one tag
  fe_tag_t : enum { F_FREE,     -- held by the front end
                    F_TODO,     -- reserved, burst not sent
                    F_SENT,     -- burst accepted by the port
                    F_NODATA,   -- reserved, carries no data (yet, in a batch)
                    F_OUT };    -- completion sent, waiting for cmp_tag_free

  -- A batch exports its tags in order, and data counts the tags exported
  wave_r : record
    valid    : boolean;
    batch    : boolean;
    first    : tag_t;
    count    : tag_n;
    data     : tag_n;
    reserved : line_n;
    used     : line_n;
  end;

  beat_r : record
    valid : boolean;
    tag   : tag_t;
    last  : boolean;
  end;

  record_r : record
    valid : boolean;
    first : tag_t;
    count : tag_n;
    data  : tag_n;
  end;

  ctrl_t : enum { RUN, DRAIN, ISOLATE, OFF, RESTORE };

-- =============================================================================
-- State
-- =============================================================================

var
  -- Front end
  fe_tag        : array [tag_t] of fe_tag_t;
  fe_wave       : array [wave_t] of wave_r;
  fe_next       : tag_t;
  fe_oldest     : tag_t;
  fe_lines      : line_n;
  fe_burst      : boolean;
  fe_burst_tag  : tag_t;
  fe_burst_left : plines_n;
  fe_big_need   : big_n;     -- primitives the wave in batches may still export
  pwr_req       : boolean;

  -- Port registers
  emit_reg : beat_r;
  cmp_reg  : record_r;

  -- Packer and line pool
  packer_busy  : boolean;
  packer_tag   : tag_t;
  packer_lines : plines_n;
  pool_free    : line_n;

  -- Reorder buffer
  rob_done   : array [tag_t] of boolean;
  rob_nodata : array [tag_t] of boolean;
  rob_meta   : array [tag_t] of plines_n;
  rob_head   : tag_t;

  -- Writer: released primitives in order, lines left in each
  wq      : array [queue_t] of plines_n;
  wq_n    : 0..NLINES;
  credits : cred_n;

  -- Returns to the front end (output registers and wires)
  tag_pulses  : tag_n;
  line_pulses : line_n;

  -- L2 link: requests in flight (true on a primitive's last line), credits in flight
  l2q        : array [l2q_t] of boolean;
  l2q_n      : cred_n;
  l2_returns : cred_n;

  -- Power controller and regulator
  ctrl     : ctrl_t;
  sync_req : boolean;
  clamps   : boolean;
  so_reset : boolean;
  pwr_ack  : boolean;
  vdd_so   : boolean;

  -- Checker state
  pending     : pending_n;   -- primitives with data sent and not yet written or dropped
  resets_left : 0..NRESETS;
  overtaken   : boolean;     -- a wave was launched while a wave in batches was open

-- =============================================================================
-- Functions
-- =============================================================================

function tag_add(t : tag_t; n : tag_n) : tag_t;
begin
  return (t + n) % NTAGS;
end;

function in_wave(t : tag_t; w : wave_t) : boolean;
begin
  return fe_wave[w].valid & ((t + NTAGS - fe_wave[w].first) % NTAGS) < fe_wave[w].count;
end;

function fe_may_send() : boolean;
begin
  return !pwr_req & !pwr_ack;
end;

function fe_free_tags() : tag_n;
var n : tag_n;
begin
  n := 0;
  for t : tag_t do
    if fe_tag[t] = F_FREE then n := n + 1; end;
  end;
  return n;
end;

function fe_holds_all() : boolean;
begin
  return fe_free_tags() = NTAGS & fe_lines = NLINES & !fe_burst & fe_big_need = 0
       & (forall w : wave_t do !fe_wave[w].valid end);
end;

function is_batch(w : wave_t) : boolean;
begin
  return fe_wave[w].valid & fe_wave[w].batch;
end;

function batch_open() : boolean;
begin
  return exists w : wave_t do is_batch(w) end;
end;

-- The open batch is the last one when it holds a tag and the lines of a
-- whole primitive for everything that the wave can still export
function batch_is_last() : boolean;
begin
  return exists w : wave_t do
    is_batch(w) & fe_wave[w].count = fe_big_need & fe_wave[w].reserved = fe_big_need * MAXL
  end;
end;

function batches_left() : boolean;
begin
  return fe_big_need > 0 & !batch_is_last();
end;

function min_n(a : need_n; b : need_n) : need_n;
begin
  return (a < b) ? a : b;
end;

function rob_empty() : boolean;
begin
  return forall t : tag_t do !rob_done[t] & rob_meta[t] = 0 end;
end;

function rob_lines() : line_n;
var n : line_n;
begin
  n := 0;
  for t : tag_t do n := n + rob_meta[t]; end;
  return n;
end;

function wq_lines() : line_n;
var n : line_n;
begin
  n := 0;
  for i : queue_t do
    if i < wq_n then n := n + wq[i]; end;
  end;
  return n;
end;

function wave_unsent() : line_n;
var n : line_n;
begin
  n := 0;
  for w : wave_t do
    if fe_wave[w].valid then n := n + fe_wave[w].reserved - fe_wave[w].used; end;
  end;
  return n;
end;

function fe_out_tags() : tag_n;
var n : tag_n;
begin
  n := 0;
  for t : tag_t do
    if fe_tag[t] = F_OUT then n := n + 1; end;
  end;
  return n;
end;

function rob_done_tags() : tag_n;
var n : tag_n;
begin
  n := 0;
  for t : tag_t do
    if rob_done[t] then n := n + 1; end;
  end;
  return n;
end;

-- Drain condition as the controller sees it (so_idle)
function so_idle() : boolean;
begin
  return !emit_reg.valid & !cmp_reg.valid & !packer_busy & rob_empty()
       & pool_free = NLINES & wq_n = 0 & credits = NCRED;
end;

function clock_running() : boolean;
begin
  return ctrl = RUN | ctrl = DRAIN;
end;

procedure clear_beat();
begin
  emit_reg.valid := false;
  undefine emit_reg.tag;
  undefine emit_reg.last;
end;

procedure clear_record();
begin
  cmp_reg.valid := false;
  undefine cmp_reg.first;
  undefine cmp_reg.count;
  undefine cmp_reg.data;
end;

procedure clear_wave(w : wave_t);
begin
  fe_wave[w].valid := false;
  undefine fe_wave[w].batch;
  undefine fe_wave[w].first;
  undefine fe_wave[w].count;
  undefine fe_wave[w].data;
  undefine fe_wave[w].reserved;
  undefine fe_wave[w].used;
end;

-- SO reset: every register of the switched domain
procedure reset_so();
begin
  clear_beat();
  clear_record();
  packer_busy  := false;
  undefine packer_tag;
  packer_lines := 0;
  pool_free    := NLINES;
  for t : tag_t do
    rob_done[t]   := false;
    rob_nodata[t] := false;
    rob_meta[t]   := 0;
  end;
  rob_head := 0;
  for i : queue_t do undefine wq[i]; end;
  wq_n        := 0;
  credits     := NCRED;
  tag_pulses  := 0;
  line_pulses := 0;
end;

procedure reset_front_end();
begin
  for t : tag_t do fe_tag[t] := F_FREE; end;
  for w : wave_t do clear_wave(w); end;
  fe_next   := 0;
  fe_oldest := 0;
  fe_lines  := NLINES;
  fe_burst  := false;
  undefine fe_burst_tag;
  fe_burst_left := 0;
  fe_big_need   := 0;
  overtaken     := false;
end;

procedure reset_link();
begin
  for i : l2q_t do undefine l2q[i]; end;
  l2q_n      := 0;
  l2_returns := 0;
end;

-- rst_n: front end, L2 link and every clk register of the unit. pwr_req and its
-- synchronizer come out of reset high, so the controller leaves OFF only after
-- it has seen the request low with VDD_SO stable.
procedure chip_reset();
begin
  reset_front_end();
  reset_link();
  reset_so();
  pwr_req  := true;
  sync_req := true;
  ctrl     := OFF;
  clamps   := true;
  so_reset := true;
  pwr_ack  := true;
  pending  := 0;
end;

-- =============================================================================
-- Start state: rst_n with VDD_SO on
-- =============================================================================

startstate "rst_n"
begin
  vdd_so      := true;
  resets_left := NRESETS;
  chip_reset();
end;

-- =============================================================================
-- Front end
-- =============================================================================

-- Wave launch: count tags, the first data tags carry data
ruleset w : wave_t; count : 1..NTAGS; data : 0..NTAGS do
  rule "fe launch wave"
    fe_may_send() & !fe_wave[w].valid & data <= count
    & count <= fe_free_tags() & count * MAXL <= fe_lines
    & (w = 0 | fe_wave[0].valid)
    & !batches_left()
  ==>
  begin
    if fe_big_need > 0 then overtaken := true; end;
    for i : 0..NTAGS-1 do
      if i < count then
        assert fe_tag[tag_add(fe_next, i)] = F_FREE "wave reserves a tag still in use";
        fe_tag[tag_add(fe_next, i)] := (i < data) ? F_TODO : F_NODATA;
      end;
    end;
    fe_wave[w].valid    := true;
    fe_wave[w].batch    := false;
    fe_wave[w].first    := fe_next;
    fe_wave[w].count    := count;
    fe_wave[w].data     := data;
    fe_wave[w].reserved := count * MAXL;
    fe_wave[w].used     := 0;
    fe_lines := fe_lines - count * MAXL;
    fe_next  := tag_add(fe_next, count);
  end;
end;

-- Batch of a wave larger than the tags or lines: the free tags and lines, up
-- to what the wave can still need, at least one tag and one primitive's lines
procedure reserve_batch(w : wave_t);
var count : tag_n;
var lines : line_n;
begin
  count := min_n(fe_free_tags(), fe_big_need);
  lines := min_n(fe_lines, fe_big_need * MAXL);
  for i : 0..NTAGS-1 do
    if i < count then
      assert fe_tag[tag_add(fe_next, i)] = F_FREE "batch reserves a tag still in use";
      fe_tag[tag_add(fe_next, i)] := F_NODATA;
    end;
  end;
  fe_wave[w].valid    := true;
  fe_wave[w].batch    := true;
  fe_wave[w].first    := fe_next;
  fe_wave[w].count    := count;
  fe_wave[w].data     := 0;
  fe_wave[w].reserved := lines;
  fe_wave[w].used     := 0;
  fe_lines := fe_lines - lines;
  fe_next  := tag_add(fe_next, count);
end;

ruleset w : wave_t do
  rule "fe launch wave in batches"
    fe_may_send() & !fe_wave[w].valid & (w = 0 | fe_wave[0].valid)
    & fe_big_need = 0 & fe_free_tags() > 0 & fe_lines >= MAXL
  ==>
  begin
    fe_big_need := BIGP;
    reserve_batch(w);
  end;

  -- The next batch once the record of the previous one is sent
  rule "fe reserve next batch"
    fe_may_send() & !fe_wave[w].valid & (w = 0 | fe_wave[0].valid)
    & fe_big_need > 0 & !batch_open() & fe_free_tags() > 0 & fe_lines >= MAXL
  ==>
  begin
    assert !overtaken "later wave took tags ahead of a batch (API order)";
    reserve_batch(w);
  end;
end;

-- Batch export in tag order while a whole primitive's lines remain
ruleset w : wave_t; lines : 1..MAXL do
  rule "fe start burst in batch"
    fe_may_send() & !fe_burst & is_batch(w)
    & fe_wave[w].data < fe_wave[w].count
    & fe_wave[w].reserved - fe_wave[w].used >= MAXL
  ==>
  var t : tag_t;
  begin
    t := tag_add(fe_wave[w].first, fe_wave[w].data);
    fe_burst      := true;
    fe_burst_tag  := t;
    fe_burst_left := lines;
    fe_tag[t]     := F_SENT;
    fe_wave[w].data := fe_wave[w].data + 1;
    fe_wave[w].used := fe_wave[w].used + lines;
  end;
end;

-- Burst start: any reserved data tag, one to MAXL lines
ruleset t : tag_t; lines : 1..MAXL do
  rule "fe start burst"
    fe_may_send() & !fe_burst & fe_tag[t] = F_TODO
  ==>
  begin
    fe_burst      := true;
    fe_burst_tag  := t;
    fe_burst_left := lines;
    fe_tag[t]     := F_SENT;
    for w : wave_t do
      if in_wave(t, w) then fe_wave[w].used := fe_wave[w].used + lines; end;
    end;
  end;
end;

-- One beat per staging line, emit_ready from the empty port register in RUN
rule "fe send beat"
  fe_may_send() & fe_burst & !emit_reg.valid & ctrl = RUN & !clamps
==>
begin
  emit_reg.valid := true;
  emit_reg.tag   := fe_burst_tag;
  emit_reg.last  := fe_burst_left = 1;
  fe_burst_left  := fe_burst_left - 1;
  if fe_burst_left = 0 then
    pending  := pending + 1;
    fe_burst := false;
    undefine fe_burst_tag;
  end;
end;

-- Completion record once every burst of the wave is accepted. A batch ends
-- when its tags are used or its lines fall below one primitive, with more of
-- the wave to come, or when the wave has nothing more to export.
ruleset w : wave_t; more : boolean do
  rule "fe send completion"
    fe_may_send() & fe_wave[w].valid & !cmp_reg.valid & ctrl = RUN & !clamps
    & (forall t : tag_t do in_wave(t, w) -> fe_tag[t] != F_TODO end)
    & !(fe_burst & in_wave(fe_burst_tag, w))
    & (more -> is_batch(w) & fe_big_need > fe_wave[w].data
               & (fe_wave[w].data = fe_wave[w].count
                  | fe_wave[w].reserved - fe_wave[w].used < MAXL))
  ==>
  begin
    if is_batch(w) then
      if more then
        fe_big_need := fe_big_need - fe_wave[w].data;
      else
        fe_big_need := 0;
        overtaken   := false;
      end;
    end;

    cmp_reg.valid := true;
    cmp_reg.first := fe_wave[w].first;
    cmp_reg.count := fe_wave[w].count;
    cmp_reg.data  := fe_wave[w].data;
    for t : tag_t do
      if in_wave(t, w) then fe_tag[t] := F_OUT; end;
    end;

    -- Unused line reservation goes back to the front end's own pool
    fe_lines := fe_lines + fe_wave[w].reserved - fe_wave[w].used;
    clear_wave(w);

    -- Open waves are kept in launch order from slot 0, so that the same
    -- waves never make two states
    for v : wave_t do
      if v >= w & v + 1 < NWAVES then
        if fe_wave[v + 1].valid then
          fe_wave[v] := fe_wave[v + 1];
          clear_wave(v + 1);
        end;
      end;
    end;
  end;
end;

rule "fe take cmp_tag_free"
  tag_pulses > 0
==>
begin
  assert fe_tag[fe_oldest] = F_OUT "cmp_tag_free for a tag the front end does not expect";
  fe_tag[fe_oldest] := F_FREE;
  fe_oldest  := tag_add(fe_oldest, 1);
  tag_pulses := tag_pulses - 1;
end;

rule "fe take cmp_line_free"
  line_pulses > 0
==>
begin
  assert fe_lines < NLINES "cmp_line_free beyond the line pool";
  fe_lines    := fe_lines + 1;
  line_pulses := line_pulses - 1;
end;

-- Power request only with every tag and line in hand and nothing to send
rule "fe raise pwr_req"
  !pwr_req & !pwr_ack & fe_holds_all()
==>
begin
  pwr_req := true;
end;

-- Request lowered after the acknowledge with VDD_SO stable, tags restart at 0
rule "fe lower pwr_req"
  pwr_req & pwr_ack & vdd_so
==>
begin
  assert fe_holds_all() "front end lowers pwr_req with work outstanding";
  pwr_req   := false;
  fe_next   := 0;
  fe_oldest := 0;
end;

-- =============================================================================
-- Unit
-- =============================================================================

-- Packer: one beat, one fresh staging line
rule "unit packer takes beat"
  emit_reg.valid & clock_running()
==>
begin
  if packer_busy then
    assert emit_reg.tag = packer_tag "beat of another primitive inside a burst";
  else
    -- The completion record can overtake the last beat here, so a set
    -- completion flag is legal and release also waits for the metadata.
    assert rob_meta[emit_reg.tag] = 0 "beat for a tag still in use";
    packer_busy := true;
    packer_tag  := emit_reg.tag;
  end;
  assert pool_free > 0 "packer finds the line pool empty";
  pool_free    := pool_free - 1;
  packer_lines := packer_lines + 1;

  -- Metadata write on the last beat
  if emit_reg.last then
    assert !rob_nodata[packer_tag] "data for a tag completed without data";
    rob_meta[packer_tag] := packer_lines;
    packer_busy  := false;
    undefine packer_tag;
    packer_lines := 0;
  end;
  clear_beat();
end;

-- Completion flags for a wrapping tag range
rule "unit takes completion"
  cmp_reg.valid & clock_running()
==>
var t : tag_t;
begin
  for i : 0..NTAGS-1 do
    if i < cmp_reg.count then
      t := tag_add(cmp_reg.first, i);
      assert !rob_done[t] "completion for a tag already complete";
      rob_done[t]   := true;
      rob_nodata[t] := i >= cmp_reg.data;
      if i >= cmp_reg.data then
        assert rob_meta[t] = 0 "tag without data holds metadata";
      end;
    end;
  end;
  clear_record();
end;

-- Head release, allocation result left free (fits or overflow)
ruleset fits : boolean do
  rule "unit releases head"
    clock_running() & rob_done[rob_head] & (rob_nodata[rob_head] | rob_meta[rob_head] > 0)
    & (fits | !rob_nodata[rob_head])
  ==>
  var lines : plines_n;
  begin
    lines := rob_meta[rob_head];
    rob_done[rob_head]   := false;
    rob_nodata[rob_head] := false;
    rob_meta[rob_head]   := 0;
    rob_head   := tag_add(rob_head, 1);
    tag_pulses := tag_pulses + 1;

    if lines > 0 then
      if fits then
        wq[wq_n] := lines;
        wq_n     := wq_n + 1;
      else
        -- Overflow: lines go back without an L2 write
        pool_free   := pool_free + lines;
        line_pulses := line_pulses + lines;
        pending     := pending - 1;
      end;
    end;
  end;
end;

-- Writer: one line per request, one credit per request, line freed once sent
rule "unit writes line"
  clock_running() & wq_n > 0 & credits > 0
==>
begin
  credits    := credits - 1;
  l2q[l2q_n] := wq[0] = 1;
  l2q_n      := l2q_n + 1;
  pool_free   := pool_free + 1;
  line_pulses := line_pulses + 1;
  wq[0] := wq[0] - 1;
  if wq[0] = 0 then
    for i : queue_t do
      if i + 1 < wq_n then wq[i] := wq[i + 1]; end;
    end;
    wq_n := wq_n - 1;
    undefine wq[wq_n];
  end;
end;

rule "unit takes l2_credit"
  l2_returns > 0
==>
begin
  assert !clamps "l2_credit while the unit is clamped";
  assert credits < NCRED "l2_credit beyond the pool";
  credits    := credits + 1;
  l2_returns := l2_returns - 1;
end;

-- =============================================================================
-- Power controller
-- =============================================================================

rule "pwr_req synchronizer"
  sync_req != pwr_req
==>
begin
  sync_req := pwr_req;
end;

rule "ctrl run to drain"
  ctrl = RUN & sync_req
==>
begin
  ctrl := DRAIN;
end;

-- Step 3: clamps, clock gate, SO reset
rule "ctrl drain done"
  ctrl = DRAIN & so_idle()
==>
begin
  assert tag_pulses = 0 & line_pulses = 0 "return pulse lost to the clamps";
  assert l2q_n = 0 "L2 request lost to the clamps";
  clamps   := true;
  so_reset := true;
  ctrl     := ISOLATE;
  reset_so();
end;

-- Step 4
rule "ctrl acknowledge"
  ctrl = ISOLATE
==>
begin
  assert clamps & so_reset "pwr_ack before clamps and SO reset";
  pwr_ack := true;
  ctrl    := OFF;
end;

-- Step 5: 16 cycles of SO reset with the clock running, then release
rule "ctrl start restore"
  ctrl = OFF & !sync_req
==>
begin
  assert vdd_so "restore started with VDD_SO off";
  ctrl := RESTORE;
end;

rule "ctrl finish restore"
  ctrl = RESTORE
==>
begin
  assert vdd_so "clamps released with VDD_SO off";
  assert so_idle() "SO state not reset by restore";
  so_reset := false;
  clamps   := false;
  pwr_ack  := false;
  ctrl     := RUN;
end;

-- =============================================================================
-- Regulator and L2 link
-- =============================================================================

rule "regulator removes VDD_SO"
  vdd_so & pwr_req & pwr_ack
==>
begin
  assert clamps & so_reset & ctrl = OFF "VDD_SO removed from a live domain";
  assert pending = 0 "data lost in a power cycle";
  vdd_so := false;
end;

rule "regulator restores VDD_SO"
  !vdd_so
==>
begin
  vdd_so := true;
end;

rule "L2 takes request"
  l2q_n > 0
==>
begin
  if l2q[0] then
    pending := pending - 1;
  end;
  for i : l2q_t do
    if i + 1 < l2q_n then l2q[i] := l2q[i + 1]; end;
  end;
  l2q_n := l2q_n - 1;
  undefine l2q[l2q_n];
  l2_returns := l2_returns + 1;
end;

-- =============================================================================
-- rst_n, any number of cycles into the run
-- =============================================================================

rule "rst_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  chip_reset();
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "credit conservation"
  credits + l2q_n + l2_returns = NCRED;

invariant "line conservation in the unit"
  pool_free + packer_lines + rob_lines() + wq_lines() = NLINES;

-- Every free line in the pool is backed by exactly one front-end credit
invariant "line ownership"
  pool_free = fe_lines + line_pulses + (emit_reg.valid ? 1 : 0) + (fe_burst ? fe_burst_left : 0)
            + wave_unsent();

invariant "tag ownership"
  forall t : tag_t do
    (fe_tag[t] = F_FREE   -> !rob_done[t] & rob_meta[t] = 0)
  & (fe_tag[t] = F_TODO   -> !rob_done[t] & rob_meta[t] = 0)
  & (fe_tag[t] = F_NODATA -> !rob_done[t] & rob_meta[t] = 0)
  & (rob_done[t] -> fe_tag[t] = F_OUT)
  end;

invariant "tag conservation"
  fe_out_tags() = tag_pulses + rob_done_tags() + (cmp_reg.valid ? cmp_reg.count : 0);

invariant "tag order"
  clock_running() -> (fe_oldest + tag_pulses) % NTAGS = rob_head;

invariant "pwr_ack only with clamps and SO reset"
  pwr_ack -> clamps & so_reset;

invariant "VDD_SO off only in OFF with the handshake high"
  !vdd_so -> ctrl = OFF & clamps & so_reset & pwr_ack;

invariant "clamps open only on a powered domain"
  !clamps -> vdd_so & (ctrl = RUN | ctrl = DRAIN);

invariant "front end silent during the handshake"
  (pwr_req | pwr_ack) -> !fe_burst & fe_big_need = 0
                       & (forall w : wave_t do !fe_wave[w].valid end);

invariant "open waves from slot 0"
  forall w : wave_t do
    fe_wave[w].valid -> (w = 0 | fe_wave[0].valid)
  end;

invariant "one batch open at a time"
  forall v : wave_t do forall w : wave_t do
    is_batch(v) & is_batch(w) -> v = w
  end end;

invariant "batch within the wave's need"
  forall w : wave_t do
    is_batch(w) -> fe_wave[w].data <= fe_wave[w].count & fe_wave[w].count <= fe_big_need
                 & fe_wave[w].used <= fe_wave[w].reserved
  end;

-- From every state, the unit can reach idle with both rails on and no request
liveness "drains and restarts"
  ctrl = RUN & vdd_so & !pwr_req & !pwr_ack & fe_holds_all() & so_idle()
  & tag_pulses = 0 & line_pulses = 0 & l2q_n = 0 & l2_returns = 0 & pending = 0;
