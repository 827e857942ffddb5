-- Record protocol of one slice and lane: declarations, results, release and flush

const
  -- 0 is the design. A fault is a deliberate bug that the check must catch:
  -- 1 the decoder takes a tile's first beat while its buffer is still in use,
  -- 2 E0 does not wait for a queued declaration of its word,
  -- 3 a buffer opens only when its first beat leaves the decoder,
  -- 4 the release pointer waits at a pixel that its tile skipped.
  FAULT : 0;

  WORDS : 2;
  SAMPLES : 2;
  TILES : 3;
  BAD_RESULTS : 1;
  PORT_DEPTH : 2;
  DECODER_DEPTH : 2;
  INGRESS_DEPTH : 2;
  DECL_DEPTH : 2;

type
  buffer_t : 0..1;
  word_t : 0..WORDS - 1;
  sample_t : 0..SAMPLES - 1;
  -- tag TILES stands for no tile
  tag_t : 0..TILES;
  mask_t : array [sample_t] of boolean;

  record_t : record
    expected : mask_t;
    received : mask_t;
    owner : tag_t;
  end;

  beat_t : record
    quad : word_t;
    tag : tag_t;
    mask : mask_t;
    last : boolean;
    first : boolean;
  end;

  -- correct is a checker field: the ray unit owed this result
  result_t : record
    tag : tag_t;
    word : word_t;
    sample : sample_t;
    correct : boolean;
  end;

  decl_t : record
    tag : tag_t;
    word : word_t;
    mask : mask_t;
  end;

  pixel_t : record
    tag : tag_t;
    word : word_t;
  end;

var
  -- raster source and decoder input side
  raster_tag : tag_t;
  raster_active : boolean;
  raster_next_quad : word_t;

  -- decoder
  decoder_fifo : array [0..DECODER_DEPTH - 1] of beat_t;
  decoder_count : 0..DECODER_DEPTH;
  buffer_open : array [buffer_t] of boolean;
  buffer_tag : array [buffer_t] of tag_t;
  quads_sent : array [buffer_t] of 0..WORDS;
  last_sent : array [buffer_t] of boolean;

  -- result port
  port : array [0..PORT_DEPTH - 1] of result_t;
  port_count : 0..PORT_DEPTH;

  -- slice
  slice_tag : array [buffer_t] of tag_t;
  declared : array [buffer_t] of array [word_t] of boolean;
  done : array [buffer_t] of array [word_t] of boolean;
  ended : array [buffer_t] of boolean;
  decl_queue : array [0..DECL_DEPTH - 1] of decl_t;
  decl_count : 0..DECL_DEPTH;
  ingress : array [0..INGRESS_DEPTH - 1] of result_t;
  ingress_count : 0..INGRESS_DEPTH;
  records : array [buffer_t] of array [word_t] of record_t;
  release_buffer : buffer_t;
  release_word : word_t;
  return_valid : boolean;
  return_pixel : pixel_t;

  -- packer
  flush_tag : tag_t;
  flush_word : word_t;

  -- checker: what the ray unit was told and has sent
  known_tag : array [buffer_t] of tag_t;
  bad_results_left : 0..BAD_RESULTS;
  ghost_declared : array [buffer_t] of array [word_t] of boolean;
  ghost_expected : array [buffer_t] of array [word_t] of mask_t;
  ghost_pending : array [buffer_t] of array [word_t] of mask_t;
  ghost_live : array [buffer_t] of array [word_t] of boolean;

function buffer_of(tag : tag_t) : buffer_t;
begin
  return tag % 2;
end;

function covers(outer : mask_t; inner : mask_t) : boolean;
begin
  for s : sample_t do
    if inner[s] & !outer[s] then
      return false;
    end;
  end;
  return true;
end;

function is_empty(mask : mask_t) : boolean;
begin
  return !mask[0] & !mask[1];
end;

-- The ray unit knows whether a pixel is declared once the raster stream has
-- passed its quad. A result sent ahead of that cannot be told from a good one.
function settled(b : buffer_t; w : word_t) : boolean;
begin
  if raster_active & buffer_of(raster_tag) = b then
    return w < raster_next_quad;
  end;
  return true;
end;

function buffer_free(b : buffer_t) : boolean;
begin
  if FAULT = 1 then
    return true;
  end;
  return !buffer_open[b];
end;

function quad_declared(b : buffer_t; quad : word_t) : boolean;
begin
  return last_sent[b] | quad < quads_sent[b];
end;

function decl_queued(b : buffer_t; w : word_t) : boolean;
begin
  for i : 0..DECL_DEPTH - 1 do
    if i < decl_count then
      if buffer_of(decl_queue[i].tag) = b & decl_queue[i].word = w then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure open_buffer(b : buffer_t; tag : tag_t);
begin
  buffer_open[b] := true;
  buffer_tag[b] := tag;
  quads_sent[b] := 0;
  last_sent[b] := false;
end;

procedure close_buffer(b : buffer_t);
begin
  buffer_open[b] := false;
  buffer_tag[b] := TILES;
  quads_sent[b] := 0;
  last_sent[b] := false;
end;

procedure clear_record(b : buffer_t; w : word_t);
begin
  records[b][w].owner := TILES;
  ghost_declared[b][w] := false;
  ghost_live[b][w] := false;
  for s : sample_t do
    records[b][w].expected[s] := false;
    records[b][w].received[s] := false;
    ghost_expected[b][w][s] := false;
    ghost_pending[b][w][s] := false;
  end;
end;

procedure push_port(tag : tag_t; w : word_t; s : sample_t; correct : boolean);
begin
  port[port_count].tag := tag;
  port[port_count].word := w;
  port[port_count].sample := s;
  port[port_count].correct := correct;
  port_count := port_count + 1;
end;

procedure pop_port();
begin
  for i : 0..PORT_DEPTH - 1 do
    if i < PORT_DEPTH - 1 then
      port[i] := port[i + 1];
    end;
  end;
  undefine port[PORT_DEPTH - 1];
  port_count := port_count - 1;
end;

procedure pop_ingress();
begin
  for i : 0..INGRESS_DEPTH - 1 do
    if i < INGRESS_DEPTH - 1 then
      ingress[i] := ingress[i + 1];
    end;
  end;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress_count := ingress_count - 1;
end;

procedure pop_decoder();
begin
  for i : 0..DECODER_DEPTH - 1 do
    if i < DECODER_DEPTH - 1 then
      decoder_fifo[i] := decoder_fifo[i + 1];
    end;
  end;
  undefine decoder_fifo[DECODER_DEPTH - 1];
  decoder_count := decoder_count - 1;
end;

procedure pop_decl();
begin
  for i : 0..DECL_DEPTH - 1 do
    if i < DECL_DEPTH - 1 then
      decl_queue[i] := decl_queue[i + 1];
    end;
  end;
  undefine decl_queue[DECL_DEPTH - 1];
  decl_count := decl_count - 1;
end;

startstate "reset"
begin
  raster_tag := 0;
  raster_active := false;
  raster_next_quad := 0;

  undefine decoder_fifo;
  decoder_count := 0;
  undefine port;
  port_count := 0;
  undefine decl_queue;
  decl_count := 0;
  undefine ingress;
  ingress_count := 0;
  return_valid := false;
  undefine return_pixel;

  for b : buffer_t do
    close_buffer(b);
    known_tag[b] := TILES;
    slice_tag[b] := TILES;
    ended[b] := false;
    for w : word_t do
      declared[b][w] := false;
      done[b][w] := false;
      clear_record(b, w);
    end;
  end;

  release_buffer := 0;
  release_word := 0;
  bad_results_left := BAD_RESULTS;
  flush_tag := 0;
  flush_word := 0;
end;

-- Raster beat accepted by the decoder. A pixel expects no sample, sample 0
-- or both, because sample 1 alone behaves as sample 0 alone.
ruleset quad : word_t; mask0 : boolean; mask1 : boolean; last : boolean do
  rule "raster beat"
    quad >= raster_next_quad
    & (mask0 | !mask1)
    & (last | quad < WORDS - 1)
    & decoder_count < DECODER_DEPTH
    & raster_tag < TILES
    & (raster_active | buffer_free(buffer_of(raster_tag)))
  ==>
  var b : buffer_t;
  begin
    b := buffer_of(raster_tag);

    if !raster_active then
      if FAULT != 3 then
        open_buffer(b, raster_tag);
      end;
      known_tag[b] := raster_tag;
    end;

    decoder_fifo[decoder_count].quad := quad;
    decoder_fifo[decoder_count].tag := raster_tag;
    decoder_fifo[decoder_count].mask[0] := mask0;
    decoder_fifo[decoder_count].mask[1] := mask1;
    decoder_fifo[decoder_count].last := last;
    decoder_fifo[decoder_count].first := !raster_active;
    decoder_count := decoder_count + 1;

    ghost_declared[b][quad] := true;
    ghost_expected[b][quad][0] := mask0;
    ghost_expected[b][quad][1] := mask1;
    ghost_pending[b][quad][0] := mask0;
    ghost_pending[b][quad][1] := mask1;

    if last then
      raster_active := false;
      raster_next_quad := 0;
      raster_tag := raster_tag + 1;
    else
      raster_active := true;
      raster_next_quad := quad + 1;
    end;
  end;
end;

-- Decoder sends its head beat to the slice
rule "decoder send"
  decoder_count > 0 & decl_count < DECL_DEPTH
==>
var beat : beat_t; b : buffer_t;
begin
  beat := decoder_fifo[0];
  b := buffer_of(beat.tag);

  if beat.first & FAULT = 3 then
    open_buffer(b, beat.tag);
  end;
  quads_sent[b] := beat.quad + 1;
  if beat.last then
    last_sent[b] := true;
  end;

  slice_tag[b] := beat.tag;
  declared[b][beat.quad] := true;
  decl_queue[decl_count].tag := beat.tag;
  decl_queue[decl_count].word := beat.quad;
  decl_queue[decl_count].mask := beat.mask;
  decl_count := decl_count + 1;
  if beat.last then
    ended[b] := true;
  end;

  pop_decoder();
end;

-- Ray unit sends a result it owes, from the beat's acceptance on, and a
-- pixel's samples in order
ruleset b : buffer_t; w : word_t; s : sample_t do
  rule "ray result"
    ghost_pending[b][w][s] & (s = 0 | !ghost_pending[b][w][0])
    & port_count < PORT_DEPTH
  ==>
  begin
    push_port(known_tag[b], w, s, true);
    ghost_pending[b][w][s] := false;
  end;
end;

-- Ray unit sends up to BAD_RESULTS bad results: duplicate, unexpected sample,
-- skipped pixel or closed tile, whichever the state makes it
ruleset b : buffer_t; w : word_t; s : sample_t do
  rule "ray bad result"
    known_tag[b] < TILES & !ghost_pending[b][w][s] & settled(b, w)
    & port_count < PORT_DEPTH & bad_results_left > 0
  ==>
  begin
    push_port(known_tag[b], w, s, false);
    bad_results_left := bad_results_left - 1;
  end;
end;

-- Arbiter drops a closed tile's result, or sends a declared one
rule "arbiter"
  port_count > 0
  & (!buffer_open[buffer_of(port[0].tag)]
     | buffer_tag[buffer_of(port[0].tag)] != port[0].tag
     | (quad_declared(buffer_of(port[0].tag), port[0].word) & ingress_count < INGRESS_DEPTH))
==>
var r : result_t; b : buffer_t;
begin
  r := port[0];
  b := buffer_of(r.tag);

  if !buffer_open[b] | buffer_tag[b] != r.tag then
    assert !r.correct "owed result dropped as closed tile";
  else
    ingress[ingress_count] := r;
    ingress_count := ingress_count + 1;
  end;

  pop_port();
end;

-- Lane writes a declaration
rule "declaration write"
  decl_count > 0
==>
var d : decl_t; b : buffer_t;
begin
  d := decl_queue[0];
  b := buffer_of(d.tag);

  assert !ghost_live[b][d.word] "record declared while its last tile still holds it";
  records[b][d.word].expected := d.mask;
  for s : sample_t do
    records[b][d.word].received[s] := false;
  end;
  records[b][d.word].owner := d.tag;
  ghost_live[b][d.word] := true;

  if is_empty(d.mask) then
    done[b][d.word] := true;
  end;

  pop_decl();
end;

-- Lane merges its head result, or drops it
rule "merge"
  ingress_count > 0
  & (FAULT = 2 | !decl_queued(buffer_of(ingress[0].tag), ingress[0].word))
==>
var r : result_t; b : buffer_t; dropped : boolean;
begin
  r := ingress[0];
  b := buffer_of(r.tag);
  dropped := true;

  if slice_tag[b] != r.tag then
    -- err_tile
  elsif !declared[b][r.word] then
    -- err_undeclared
  elsif !records[b][r.word].expected[r.sample] then
    -- err_unexpected
  elsif records[b][r.word].received[r.sample] then
    -- err_duplicate
  else
    dropped := false;
  end;

  if dropped then
    assert !r.correct "owed result dropped in the lane";
  else
    assert r.correct "bad result merged";
    assert records[b][r.word].owner = r.tag "result merged into another tile's record";
    records[b][r.word].received[r.sample] := true;
    if covers(records[b][r.word].received, records[b][r.word].expected) then
      done[b][r.word] := true;
    end;
  end;

  pop_ingress();
end;

-- Release pointer takes the next word
rule "release"
  !return_valid
  & ((declared[release_buffer][release_word] & done[release_buffer][release_word])
     | (FAULT != 4 & !declared[release_buffer][release_word] & ended[release_buffer]))
==>
var b : buffer_t; w : word_t;
begin
  b := release_buffer;
  w := release_word;

  if declared[b][w] then
    assert ghost_declared[b][w] "pixel released as declared that its tile skipped";
    assert records[b][w].owner = slice_tag[b] "released record belongs to another tile";
    assert records[b][w].expected = ghost_expected[b][w] "released expected mask differs";
    assert records[b][w].received = ghost_expected[b][w] "released received mask differs";
  else
    assert !ghost_declared[b][w] "declared pixel released as skipped";
  end;

  -- The macro keeps the old word, but it is never read again, so the model
  -- clears it and its checker state to keep finished tiles out of the state.
  clear_record(b, w);

  return_valid := true;
  return_pixel.tag := slice_tag[b];
  return_pixel.word := w;
  declared[b][w] := false;
  done[b][w] := false;

  if w = WORDS - 1 then
    ended[b] := false;
    release_buffer := 1 - b;
    release_word := 0;
  else
    release_word := w + 1;
  end;
end;

-- Packer flushes the returned pixel and frees the buffer after the last
rule "flush"
  return_valid
==>
begin
  assert return_pixel.tag = flush_tag & return_pixel.word = flush_word "flush out of order";

  if flush_word = WORDS - 1 then
    close_buffer(buffer_of(flush_tag));
    flush_tag := flush_tag + 1;
    flush_word := 0;
  else
    flush_word := flush_word + 1;
  end;

  return_valid := false;
  undefine return_pixel;
end;

-- Lets the finished run rest without counting as a deadlock
rule "idle"
  raster_tag = TILES & decoder_count = 0 & port_count = 0 & ingress_count = 0
  & decl_count = 0 & !return_valid & !buffer_open[0] & !buffer_open[1]
==>
begin
end;

invariant "one tile per buffer"
  forall b : buffer_t do
    buffer_open[b] -> buffer_of(buffer_tag[b]) = b
  end;

invariant "open tiles are the oldest unflushed"
  forall b : buffer_t do
    buffer_open[b] -> (buffer_tag[b] = flush_tag | buffer_tag[b] = flush_tag + 1)
  end;
