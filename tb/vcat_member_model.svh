class vcat_member_model;

  bit vc11;

  // provisioning
  bit enable;
  int group;
  int expected_sq;
  int slot;
  int ring_base;

  // framing and overhead
  bit in_frame;
  int position;
  bit [7:0] parity;
  int bip_errors;
  bit [2:0] label_candidate;
  int label_count;
  bit [2:0] label;

  // K4 multiframe
  bit [10:0] history;
  bit [10:0] second_string;
  bit found;
  bit mf_lock;
  int frame;
  int misses;

  // MFI and SQ
  bit mfi_accepted;
  int mfi;
  int mfi_run;
  int mfi_previous;
  int phase_run;
  int phase_previous;
  bit sq_accepted;
  int sq;
  int sq_candidate;
  int sq_run;

  // sending
  bit sending;
  logic [63:0] word;
  int stops;

  function new(bit vc11);
    this.vc11 = vc11;
    clear();
  endfunction

  // state after the memories are cleared
  function void clear();
    enable = 0;
    group = 0;
    expected_sq = 0;
    slot = 0;
    ring_base = 0;
    in_frame = 0;
    position = 0;
    parity = 0;
    bip_errors = 0;
    label_candidate = 0;
    label_count = 0;
    label = 0;
    history = 0;
    second_string = 0;
    found = 0;
    mf_lock = 0;
    frame = 0;
    misses = 0;
    mfi_accepted = 0;
    mfi = 0;
    mfi_run = 0;
    mfi_previous = 0;
    phase_run = 0;
    phase_previous = 0;
    sq_accepted = 0;
    sq = 0;
    sq_candidate = 0;
    sq_run = 0;
    sending = 0;
    word = 0;
    stops = 0;
  endfunction

  function bit may_send();
    return enable && in_frame && mf_lock && mfi_accepted && sq_accepted && sq == expected_sq;
  endfunction

  function void stop(ref member_event_t result);
    if (!sending)
      return;
    sending = 0;
    stops++;
    word = 0;
    result.invalidate = 1;
    result.group = group;
    result.slot = slot;
  endfunction

  function void lose_lock();
    mf_lock = 0;
    found = 0;
    misses = 0;
    mfi_accepted = 0;
    mfi_run = 0;
    phase_run = 0;
    sq_accepted = 0;
    sq_run = 0;
  endfunction

  function void check_mfi(int received, ref member_event_t result);
    if (!mfi_accepted) begin
      mfi_run = (mfi_run > 0 && received == (mfi_previous + 1) % 32) ? mfi_run + 1 : 1;
      mfi_previous = received;
      if (mfi_run >= 3) begin
        mfi_accepted = 1;
        mfi = received;
        phase_run = 0;
      end
      return;
    end
    if (received == mfi) begin
      phase_run = 0;
      return;
    end
    phase_run = (phase_run > 0 && received == (phase_previous + 1) % 32) ? phase_run + 1 : 1;
    phase_previous = received;
    if (phase_run >= 3) begin
      mfi = received;
      phase_run = 0;
      stop(result);
    end
  endfunction

  function void check_sq(int received);
    sq_run = (sq_run > 0 && received == sq_candidate) ? sq_run + 1 : 1;
    sq_candidate = received;
    if (sq_run >= 3) begin
      sq = sq_candidate;
      sq_accepted = 1;
    end
  endfunction

  // one accepted byte of this member
  function member_event_t process(logic [7:0] data, logic v5, logic k4);
    member_event_t result;
    bit early;
    bit locked_before;
    int offset;
    int lane;

    result = '{default: 0};
    if (v5) begin
      early = in_frame && position != frame_bytes(vc11) - 1;
      if (in_frame && !early)
        bip_errors += int'(data[7] != ^(parity & 8'hAA)) + int'(data[6] != ^(parity & 8'h55));
      if (early)
        lose_lock();
      in_frame = 1;
      position = 0;
      parity = data;

      label_count = (label_count > 0 && data[3:1] == label_candidate) ? label_count + 1 : 1;
      label_candidate = data[3:1];
      if (label_count >= 5)
        label = label_candidate;

      if (mf_lock || found)
        frame = (frame + 1) % 32;
      if (mf_lock && mfi_accepted && frame == 0)
        mfi = (mfi + 1) % 32;
      if (sending && !may_send())
        stop(result);
      if (!sending && mf_lock && frame == 0 && may_send()) begin
        sending = 1;
        word = 0;
      end
      return result;
    end

    if (!in_frame)
      return result;
    position++;
    if (position == frame_bytes(vc11) || k4 != (position == k4_position(vc11))) begin
      in_frame = 0;
      lose_lock();
      stop(result);
      return result;
    end
    parity = parity ^ data;

    if (k4) begin
      locked_before = mf_lock;
      history = {history[9:0], data[7]};
      second_string = {second_string[9:0], data[6]};
      if (!mf_lock) begin
        if (history == ALIGNMENT_SIGNAL) begin
          if (found && frame == 10) begin
            mf_lock = 1;
            misses = 0;
          end else begin
            found = 1;
            frame = 10;
          end
        end
      end else if (frame == 10) begin
        if (history == ALIGNMENT_SIGNAL)
          misses = 0;
        else if (++misses >= 2)
          lose_lock();
      end
      if (locked_before && mf_lock && frame == 4)
        check_mfi(int'(second_string[4:0]), result);
      if (locked_before && mf_lock && frame == 10)
        check_sq(int'(second_string[5:0]));
      if (sending && !may_send())
        stop(result);
      return result;
    end

    offset = payload_index(vc11, position);
    if (offset < 0 || !sending)
      return result;

    // payload into the pack word, lane 0 most significant
    offset = frame * payload_bytes(vc11) + offset;
    lane = offset % WORD_BYTES;
    word[(WORD_BYTES - 1 - lane) * 8 +: 8] = data;
    if (lane == WORD_BYTES - 1) begin
      result.word = 1;
      result.group = group;
      result.slot = slot;
      result.ring_base = ring_base;
      result.time_index = mfi * k4_words(vc11) + offset / WORD_BYTES;
      result.data = word;
    end
    return result;
  endfunction

  // a write of MEMBER_CFG or MEMBER_LOC stops a sending member first
  function member_event_t write_config(bit [31:0] value);
    member_event_t result;
    result = '{default: 0};
    stop(result);
    enable = value[0];
    group = int'(value[13:8]);
    expected_sq = int'(value[21:16]);
    return result;
  endfunction

  function member_event_t write_location(bit [31:0] value);
    member_event_t result;
    result = '{default: 0};
    stop(result);
    slot = int'(value[8:0]);
    ring_base = int'(value[28:16]);
    return result;
  endfunction

  function bit [31:0] config_value();
    return {10'd0, 6'(expected_sq), 2'd0, 6'(group), 7'd0, enable};
  endfunction

  function bit [31:0] location_value();
    return {3'd0, 13'(ring_base), 7'd0, 9'(slot)};
  endfunction

  function bit [31:0] status_value();
    return {2'd0, 6'(sq), 3'd0, 5'(mfi), 5'd0, label, 3'd0, sending, sq_accepted, mfi_accepted, mf_lock, in_frame};
  endfunction

  function bit [31:0] count_value();
    return {16'(stops), 16'(bip_errors)};
  endfunction

endclass
