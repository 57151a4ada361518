class vcat_member_stream;

  int partition;
  int member;
  bit vc11;
  int unsigned seed;
  int sq;
  bit [2:0] label;

  // index 0 is V5 of frame 0 of K4 multiframe first_k4; members of a group
  // share first_k4, and a delayed member starts at a negative index
  longint first_k4;
  longint index;

  // bytes before quiet_until carry no flags, so the member is out of frame
  longint quiet_until;

  // the tributary skips the member's turns once it has completed this word
  longint pause_after;

  bit [7:0] parity;
  longint last_word;
  longint bytes_sent;

  // injected errors, by absolute K4 multiframe number
  int bip_flips;
  bit drop_v5;
  longint mfas_errors[$];
  longint mfi_errors[$];
  longint sq_errors[$];

  function new(int partition, int member, bit vc11, int unsigned seed, int sq, bit [2:0] label, longint first_k4,
               longint delay);
    this.partition = partition;
    this.member = member;
    this.vc11 = vc11;
    this.seed = seed;
    this.sq = sq;
    this.label = label;
    this.first_k4 = first_k4;
    this.index = -delay;
    quiet_until = 0;
    pause_after = -1;
    parity = 0;
    last_word = -1;
    bytes_sent = 0;
    bip_flips = 0;
    drop_v5 = 0;
  endfunction

  function bit listed(longint numbers[$], longint number);
    foreach (numbers[i])
      if (numbers[i] == number)
        return 1;
    return 0;
  endfunction

  function longint frame_count();
    return index < 0 ? -1 : index / frame_bytes(vc11);
  endfunction

  function longint k4_number();
    return first_k4 + (index < 0 ? -1 : index / (32 * frame_bytes(vc11)));
  endfunction

  function bit paused();
    return pause_after >= 0 && last_word >= pause_after;
  endfunction

  function void next(output logic [7:0] data, output logic v5, output logic k4);
    int length;
    int position;
    int frame;
    int payload;
    longint k4_count;
    longint absolute;
    bit [4:0] mfi;
    bit [5:0] sequence_number;
    bit [1:0] bip;
    logic first_bit;
    logic second_bit;

    v5 = 0;
    k4 = 0;
    bytes_sent++;
    if (index < quiet_until) begin
      data = 8'($urandom);
      index++;
      return;
    end

    length = frame_bytes(vc11);
    position = int'(index % length);
    frame = int'((index / length) % 32);
    k4_count = first_k4 + index / (32 * length);
    index++;

    // overhead
    if (position == 0) begin
      bip = {^(parity & 8'hAA), ^(parity & 8'h55)};
      if (bip_flips >= 1)
        bip[1] = ~bip[1];
      if (bip_flips >= 2)
        bip[0] = ~bip[0];
      bip_flips = 0;
      data = {bip, 2'b00, label, 1'b0};
      v5 = !drop_v5;
      drop_v5 = 0;
      parity = data;
      return;
    end
    if (position == k4_position(vc11)) begin
      mfi = 5'(k4_count % 32);
      sequence_number = 6'(sq);
      if (listed(mfi_errors, k4_count))
        mfi = mfi + 5'd11;
      if (listed(sq_errors, k4_count))
        sequence_number = sequence_number ^ 6'h2A;
      first_bit = frame <= 10 ? ALIGNMENT_SIGNAL[10 - frame] : 1'b0;
      if (frame == 3 && listed(mfas_errors, k4_count))
        first_bit = ~first_bit;
      if (frame <= 4)
        second_bit = mfi[4 - frame];
      else if (frame <= 10)
        second_bit = sequence_number[10 - frame];
      else
        second_bit = 1'($urandom);
      data = {first_bit, second_bit, 6'($urandom)};
      k4 = 1;
      parity = parity ^ data;
      return;
    end
    payload = payload_index(vc11, position);
    if (payload < 0) begin
      data = 8'($urandom);
      parity = parity ^ data;
      return;
    end

    // payload
    absolute = k4_count * 32 * payload_bytes(vc11) + frame * payload_bytes(vc11) + payload;
    data = payload_byte(seed, sq, absolute);
    parity = parity ^ data;
    if (absolute % WORD_BYTES == WORD_BYTES - 1)
      last_word = absolute / WORD_BYTES;
  endfunction

endclass
