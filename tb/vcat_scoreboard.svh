class vcat_scoreboard;

  int group;
  bit vc11;
  int size;
  int unsigned seed;
  vcat_member_stream members[$];

  bit open;
  bit synced;
  bit resync_allowed;
  bit silent;

  // next byte of the group's payload stream, chunk t starting at t * chunk_bytes()
  longint position;
  longint candidates[$];

  longint words;
  int resyncs;
  longint jumped_from;

  // the chunk that the next alignment must start at, where the run knows it
  longint exact_chunk;

  function new(int group);
    this.group = group;
    open = 0;
    synced = 0;
    resync_allowed = 0;
    silent = 0;
    position = 0;
    words = 0;
    resyncs = 0;
    jumped_from = -1;
    exact_chunk = -1;
    size = 1;
    seed = 0;
    vc11 = 0;
  endfunction

  function int chunk_bytes();
    return size * WORD_BYTES;
  endfunction

  function bit [7:0] expected_byte(longint at);
    longint chunk;
    int offset;
    chunk = at / chunk_bytes();
    offset = int'(at % chunk_bytes());
    return payload_byte(seed, offset % size, chunk * WORD_BYTES + offset / size);
  endfunction

  function bit [31:0] expected_word(longint at);
    return {expected_byte(at), expected_byte(at + 1), expected_byte(at + 2), expected_byte(at + 3)};
  endfunction

  function longint newest_word();
    longint newest = -1;
    foreach (members[i])
      if (members[i].last_word > newest)
        newest = members[i].last_word;
    return newest;
  endfunction

  function longint oldest_word();
    longint oldest;
    if (members.size() == 0)
      return -1;
    oldest = members[0].last_word;
    foreach (members[i])
      if (members[i].last_word < oldest)
        oldest = members[i].last_word;
    return oldest;
  endfunction

  function longint chunk();
    return position / chunk_bytes();
  endfunction

  // words that the slowest member has delivered but egress has not
  function longint lag();
    return synced ? oldest_word() - chunk() : -1;
  endfunction

  function void start(bit vc11, int unsigned seed, vcat_member_stream members[$]);
    this.vc11 = vc11;
    this.seed = seed;
    this.members = members;
    size = members.size();
    open = 1;
    synced = 0;
    resync_allowed = 1;
    candidates.delete();
  endfunction

  // enabled again before its last chunk has left: the stream goes on and may
  // jump at the next chunk boundary
  function void resume();
    resync_allowed = 1;
  endfunction

  // after the group has drained: its stream must end on a chunk boundary
  function void finish();
    if (synced && position % chunk_bytes() != 0)
      error($sformatf("group %0d stopped %0d bytes into chunk %0d", group, position % chunk_bytes(), chunk()));
    open = 0;
    synced = 0;
    candidates.delete();
  endfunction

  // chunk starts that the first word after an alignment may come from
  function void find_candidates(longint after);
    longint low;
    longint high;
    candidates.delete();
    high = oldest_word() + 1;
    low = newest_word() - 2 * ring_words(vc11) - 16;
    if (low <= after)
      low = after + 1;
    if (low < 0)
      low = 0;
    for (longint t = low; t <= high; t++)
      candidates.push_back(t * chunk_bytes());
  endfunction

  function void fail(bit [31:0] data, string why);
    error($sformatf("group %0d word %0d: %s, got %08h", group, words, why, data));
  endfunction

  function void check(logic [31:0] data);
    longint kept[$];
    longint previous;

    words++;
    if ($isunknown(data)) begin
      fail(data, "unknown bits");
      synced = 0;
      return;
    end
    if (!open) begin
      fail(data, "word of a group that is not enabled");
      return;
    end
    if (silent) begin
      fail(data, "word of a group whose chunk check must fail");
      return;
    end
    if (members.size() == 0) begin
      fail(data, "word of a group whose members never send");
      return;
    end

    if (synced) begin
      if (data == expected_word(position)) begin
        position += 4;
        return;
      end
      if (position % chunk_bytes() != 0) begin
        fail(data, $sformatf("expected %08h at chunk %0d byte %0d", expected_word(position), chunk(),
                             position % chunk_bytes()));
        position += 4;
        return;
      end

      // an unexpected jump is reported, and the check follows it so that
      // later words are still judged
      if (!resync_allowed)
        fail(data, $sformatf("jump from chunk %0d with no realignment expected", chunk()));
      previous = chunk();
      jumped_from = previous;
      synced = 0;
      find_candidates(previous);
    end else if (candidates.size() == 0) begin
      find_candidates(-1);
    end else begin
      foreach (candidates[i])
        candidates[i] += 4;
    end

    // filter chunk starts by the word
    foreach (candidates[i])
      if (expected_word(candidates[i]) == data)
        kept.push_back(candidates[i]);
    candidates = kept;
    if (candidates.size() == 0) begin
      fail(data, $sformatf("no chunk of words %0d to %0d starts with it", newest_word() - 2 * ring_words(vc11) - 16,
                           oldest_word() + 1));
      return;
    end
    if (candidates.size() == 1) begin
      if (exact_chunk >= 0 && candidates[0] / chunk_bytes() != exact_chunk)
        error($sformatf("group %0d aligned at chunk %0d, expected chunk %0d one past the newest word", group,
                        candidates[0] / chunk_bytes(), exact_chunk));
      exact_chunk = -1;
      position = candidates[0] + 4;
      candidates.delete();
      synced = 1;
      resyncs++;
    end
  endfunction

endclass
