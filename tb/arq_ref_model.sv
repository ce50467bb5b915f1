`timescale 1ns / 1ps

package arq_ref_pkg;

  localparam int PAYLOAD_WORDS = 30;
  localparam int BLOCK_WORDS = 32;
  localparam logic [63:0] ABORT_WORD = 64'hffff_ffff_0000_0000;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // The interface gives no latency from an ack word at the port to the release,
  // nor from a release to the last lane start, so these are allowances in
  // clk_core cycles. They only widen the windows in which an outcome is free.
  localparam int APPLY_CYCLES = 12;
  localparam int START_SLACK = 16;
  localparam int ABORT_SLACK = 12;
  localparam int DECIDE_CYCLES = 16;

  typedef enum int {EPOCH_JOINT, EPOCH_CORE} epoch_kind_t;

  typedef enum int {
    CNT_BLOCKS_IN, CNT_RESENDS, CNT_DROPS, CNT_GIVEUPS, CNT_ACKED, CNT_LOSSES, CNT_TIMEOUTS,
    CNT_SENT0, CNT_SENT1, CNT_SENT2, CNT_SENT3
  } counter_t;
  localparam int COUNTERS = 11;

  function automatic string counter_name(int index);
    case (index)
      CNT_BLOCKS_IN: return "BLOCKS_IN";
      CNT_RESENDS: return "RESENDS";
      CNT_DROPS: return "DROPS";
      CNT_GIVEUPS: return "GIVEUPS";
      CNT_ACKED: return "ACKED";
      CNT_LOSSES: return "LOSSES";
      CNT_TIMEOUTS: return "TIMEOUTS";
      default: return $sformatf("SENT%0d", index - CNT_SENT0);
    endcase
  endfunction

  // crc-32, ieee 802.3, reflected, one bit at a time
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? ((value >> 1) ^ 32'hedb8_8320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] crc32_words(logic [63:0] words[PAYLOAD_WORDS]);
    logic [31:0] value;
    value = 32'hffff_ffff;
    for (int word = 0; word < PAYLOAD_WORDS; word++)
      for (int byte_index = 0; byte_index < 8; byte_index++)
        value = crc32_byte(value, words[word][8*byte_index +: 8]);
    return ~value;
  endfunction

  function automatic int seq_distance(int from_seq, int to_seq);
    return (to_seq - from_seq) & 12'hfff;
  endfunction

  function automatic int retry_limit(int retry_base, int level);
    int limit;
    limit = retry_base + ((level >= 8) ? 2 : (level >= 4) ? 1 : 0);
    return (limit > 15) ? 15 : limit;
  endfunction

  function automatic int timeout_cycles(int timeout_base, int level);
    if (level >= 8) return timeout_base / 2;
    if (level >= 4) return timeout_base - timeout_base / 4;
    return timeout_base;
  endfunction

  class arq_settings;
    int start_seq;
    int timeout_base;
    int retry_base;
    int link_delay[4];
    int decay_interval;

    function new();
      start_seq = 0;
      timeout_base = 3072;
      retry_base = 3;
      foreach (link_delay[carrier]) link_delay[carrier] = 0;
      decay_interval = 4096;
    endfunction

    function arq_settings copy();
      arq_settings other;
      other = new();
      other.start_seq = start_seq;
      other.timeout_base = timeout_base;
      other.retry_base = retry_base;
      other.link_delay = link_delay;
      other.decay_interval = decay_interval;
      return other;
    endfunction

    // register write as the ring sees it, masked to the listed fields
    function void write(int address, logic [31:0] data);
      case (address)
        'h04: start_seq = data[11:0];
        'h08: timeout_base = data[15:0];
        'h0c: retry_base = data[3:0];
        'h10, 'h14, 'h18, 'h1c: link_delay[(address - 'h10) / 4] = data[15:0];
        'h20: decay_interval = data[15:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] read(int address);
      case (address)
        'h04: return 32'(start_seq);
        'h08: return 32'(timeout_base);
        'h0c: return 32'(retry_base);
        'h10, 'h14, 'h18, 'h1c: return 32'(link_delay[(address - 'h10) / 4]);
        'h20: return 32'(decay_interval);
        default: return 0;
      endcase
    endfunction
  endclass

  // a change of the core's settings that takes effect somewhere in [from, until]
  class arq_settings_change;
    longint from_cycle;
    longint until_cycle;
    arq_settings value;
  endclass

  class arq_packet;
    int lane;
    int seq;
    int attempt;
    int carrier_field;
    longint first_visible;
    longint finish;
    bit ended;
    bit aborted;
    bit cut;
    bit checked_begin;
    logic [63:0] words[$];
    longint word_cycles[$];
    longint queue_low;

    function new(int lane_index, logic [63:0] header, longint cycle);
      lane = lane_index;
      seq = header[11:0];
      attempt = header[15:12];
      carrier_field = header[17:16];
      first_visible = cycle;
      finish = NEVER;
      queue_low = 0;
    endfunction
  endclass

  class arq_block;
    int epoch;
    int index;
    int seq;
    logic [63:0] payload[PAYLOAD_WORDS];
    int words;
    logic [31:0] crc;
    longint alloc_cycle;
    longint last_word_cycle;
    longint reuse_cycle;
    longint epoch_end;
    arq_packet packets[$];
    longint acks[$];
    bit ack_sure[$];
    longint losses[$];

    function new(int epoch_index, int block_index, longint cycle);
      epoch = epoch_index;
      index = block_index;
      seq = -1;
      words = 0;
      crc = 0;
      alloc_cycle = cycle;
      last_word_cycle = NEVER;
      reuse_cycle = NEVER;
      epoch_end = NEVER;
      foreach (payload[word]) payload[word] = 0;
    endfunction

    function bit complete();
      return words == PAYLOAD_WORDS;
    endfunction

    function longint first_ack();
      return (acks.size() == 0) ? NEVER : acks[0];
    endfunction

    function int last_attempt();
      return (packets.size() == 0) ? -1 : packets[$].attempt;
    endfunction

    function int complete_sends();
      int count;
      count = 0;
      foreach (packets[index_packet])
        if (packets[index_packet].ended && !packets[index_packet].aborted && !packets[index_packet].cut)
          count++;
      return count;
    endfunction

    function longint first_start();
      return (packets.size() == 0) ? NEVER : packets[0].first_visible;
    endfunction
  endclass

  class arq_ref_model;
    int window;
    string messages[$];
    string traces[$];
    int trace_seq;
    int error_count;

    arq_settings ring_file;
    arq_settings_change history[$];

    int epoch;
    epoch_kind_t epoch_kind;
    longint epoch_begin;
    int epoch_start_seq;
    bit epoch_start_known;
    int previous_next_seq;
    arq_block blocks[$];
    arq_block retired[$];
    arq_block filling;
    int accepted_in_epoch;

    // pending until the start sequence of a core-reset epoch is known
    int pending_channel[$];
    logic [47:0] pending_word[$];
    longint pending_cycle[$];
    arq_packet pending_packets[$];

    // per-carrier loss events, for the upper bound of the loss level
    longint loss_events[4][$];

    longint rate_zero_since[4];

    longint sweep_cycle;
    bit inject_early_ack;
    bit inject_no_scan_time;
    int trigger_slack;

    longint counter_low[COUNTERS];
    longint counter_high[COUNTERS];
    longint sent_count[4];

    function new();
      window = 0;
      error_count = 0;
      trace_seq = -1;
      ring_file = new();
      epoch = 0;
      epoch_kind = EPOCH_JOINT;
      epoch_begin = 0;
      epoch_start_seq = 0;
      epoch_start_known = 0;
      previous_next_seq = 0;
      sweep_cycle = NEVER;
      inject_early_ack = 0;
      inject_no_scan_time = 0;
      filling = null;
      accepted_in_epoch = 0;
      foreach (rate_zero_since[carrier]) rate_zero_since[carrier] = NEVER;
      foreach (sent_count[carrier]) sent_count[carrier] = 0;
      begin
        arq_settings_change change;
        change = new();
        change.from_cycle = 0;
        change.until_cycle = 0;
        change.value = ring_file.copy();
        history.push_back(change);
      end
    endfunction

    function void trace(int seq, string text);
      if (seq >= 0 && seq == trace_seq) traces.push_back($sformatf("trace %0d: %s", seq, text));
    endfunction

    function void error(string text);
      error_count++;
      messages.push_back(text);
    endfunction

    // settings

    function void settings_change(longint from_cycle, longint until_cycle);
      arq_settings_change change;
      change = new();
      change.from_cycle = from_cycle;
      change.until_cycle = until_cycle;
      change.value = ring_file.copy();
      history.push_back(change);
    endfunction

    function void ring_write(int address, logic [31:0] data, longint from_cycle, longint until_cycle);
      ring_file.write(address, data);
      settings_change(from_cycle, until_cycle);
    endfunction

    function void ring_reset(longint from_cycle, longint until_cycle);
      ring_file = new();
      settings_change(from_cycle, until_cycle);
    endfunction

    // every setting value that can be in force at this cycle
    function void settings_at(longint cycle, ref arq_settings possible[$]);
      int last_settled;
      possible.delete();
      last_settled = 0;
      foreach (history[index_change])
        if (history[index_change].until_cycle <= cycle) last_settled = index_change;
      possible.push_back(history[last_settled].value);
      foreach (history[index_change])
        if (index_change > last_settled && history[index_change].from_cycle <= cycle)
          possible.push_back(history[index_change].value);
    endfunction

    function int level_high(int carrier, longint cycle);
      int count;
      count = 0;
      foreach (loss_events[carrier][index_event])
        if (loss_events[carrier][index_event] >= epoch_begin && loss_events[carrier][index_event] <= cycle)
          count++;
      return (count > 15) ? 15 : count;
    endfunction

    function void limit_bounds(longint cycle, int carrier, output int low, output int high);
      arq_settings possible[$];
      int level;
      settings_at(cycle, possible);
      level = (carrier < 0) ? 15 : level_high(carrier, cycle);
      low = 15;
      high = 0;
      foreach (possible[index_setting]) begin
        if (retry_limit(possible[index_setting].retry_base, 0) < low)
          low = retry_limit(possible[index_setting].retry_base, 0);
        if (retry_limit(possible[index_setting].retry_base, level) > high)
          high = retry_limit(possible[index_setting].retry_base, level);
      end
    endfunction

    // shortest timeout that can be in force for this carrier
    function int timeout_low(longint cycle, int carrier);
      arq_settings possible[$];
      int level;
      int shortest;
      settings_at(cycle, possible);
      level = (carrier < 0) ? 15 : level_high(carrier, cycle);
      shortest = 65535;
      foreach (possible[index_setting])
        if (timeout_cycles(possible[index_setting].timeout_base, level) < shortest)
          shortest = timeout_cycles(possible[index_setting].timeout_base, level);
      return shortest;
    endfunction

    // shortest timeout that any setting of the run allows
    function int timeout_floor();
      int shortest;
      shortest = 65535;
      foreach (history[index_change])
        if (timeout_cycles(history[index_change].value.timeout_base, 15) < shortest)
          shortest = timeout_cycles(history[index_change].value.timeout_base, 15);
      return shortest;
    endfunction

    function int timeout_high(longint cycle);
      arq_settings possible[$];
      int longest;
      settings_at(cycle, possible);
      longest = 0;
      foreach (possible[index_setting])
        if (possible[index_setting].timeout_base > longest) longest = possible[index_setting].timeout_base;
      return longest;
    endfunction

    // longest TIMEOUT_BASE that can be in force at some cycle of [from_cycle, to_cycle]
    function int timeout_ceiling(longint from_cycle, longint to_cycle);
      arq_settings possible[$];
      int longest;
      settings_at(from_cycle, possible);
      longest = 0;
      foreach (possible[index_setting])
        if (possible[index_setting].timeout_base > longest) longest = possible[index_setting].timeout_base;
      foreach (history[index_change])
        if (history[index_change].from_cycle > from_cycle && history[index_change].from_cycle <= to_cycle
            && history[index_change].value.timeout_base > longest)
          longest = history[index_change].value.timeout_base;
      return longest;
    endfunction

    // last cycle by which an attempt queued no later than queued_by has timed out
    function longint timeout_deadline(longint queued_by);
      longint deadline;
      if (inject_no_scan_time) return queued_by;
      deadline = queued_by + timeout_ceiling(queued_by, queued_by) + 1 + 4 * window + DECIDE_CYCLES;
      deadline = queued_by + timeout_ceiling(queued_by, deadline) + 1 + 4 * window + DECIDE_CYCLES;
      return deadline;
    endfunction

    // epochs

    function void begin_epoch(epoch_kind_t kind, longint cycle);
      epoch++;
      epoch_kind = kind;
      epoch_begin = cycle;
      epoch_start_known = 0;
      accepted_in_epoch = 0;
      filling = null;
      pending_channel.delete();
      pending_word.delete();
      pending_cycle.delete();
      pending_packets.delete();
      foreach (sent_count[carrier]) sent_count[carrier] = 0;
    endfunction

    // a core reset closes the epoch: what is left in the core is lost
    function void core_reset(longint cycle, bit joint);
      if (blocks.size() > 0) begin
        if (epoch_start_known)
          previous_next_seq = (epoch_start_seq + blocks.size()) & 12'hfff;
        foreach (blocks[index_block]) begin
          blocks[index_block].epoch_end = cycle;
          retired.push_back(blocks[index_block]);
        end
      end
      blocks.delete();
      begin_epoch(joint ? EPOCH_JOINT : EPOCH_CORE, cycle);
    endfunction

    function bit resolve_start(int seq, int index, longint cycle);
      int expected;
      epoch_start_seq = (seq - index) & 12'hfff;
      epoch_start_known = 1;
      if (epoch_kind == EPOCH_JOINT) begin
        arq_settings possible[$];
        bit match;
        settings_at(blocks[0].alloc_cycle, possible);
        match = 0;
        foreach (possible[index_setting])
          if (possible[index_setting].start_seq == epoch_start_seq) match = 1;
        if (!match)
          error($sformatf("first sequence after a joint reset is %0d, START_SEQ is %0d",
                          epoch_start_seq, possible[0].start_seq));
      end else begin
        expected = previous_next_seq;
        if (seq_distance(expected, epoch_start_seq) > 16)
          error($sformatf("sequence after a core reset resumes at %0d, the last block before it was %0d",
                          epoch_start_seq, (expected - 1) & 12'hfff));
      end
      foreach (blocks[index_block])
        blocks[index_block].seq = (epoch_start_seq + index_block) & 12'hfff;
      for (int index_word = 0; index_word < pending_word.size(); index_word++)
        map_ack(pending_channel[index_word], pending_word[index_word], pending_cycle[index_word]);
      pending_channel.delete();
      pending_word.delete();
      pending_cycle.delete();
      return 1;
    endfunction

    // ingress

    function void ingress_word(logic [63:0] data, longint cycle);
      int position;
      if (filling == null) begin
        filling = new(epoch, blocks.size(), cycle);
        if (epoch_start_known) filling.seq = (epoch_start_seq + blocks.size()) & 12'hfff;
        if (window > 0 && blocks.size() >= window) begin
          blocks[blocks.size() - window].reuse_cycle = cycle;
          trace(blocks[blocks.size() - window].seq, $sformatf("slot reallocated at cycle %0d", cycle));
        end
        blocks.push_back(filling);
      end
      position = filling.words;
      filling.payload[position] = data;
      filling.words++;
      accepted_in_epoch++;
      if (filling.complete()) begin
        filling.last_word_cycle = cycle;
        trace(filling.seq, $sformatf("last payload word accepted at cycle %0d", cycle));
        filling.crc = crc32_words(filling.payload);
        if (inject_early_ack && filling.index == 5) begin
          filling.acks.push_back(cycle - 40);
          filling.ack_sure.push_back(1);
        end
        filling = null;
      end
    endfunction

    function arq_block block_by_seq(int seq);
      int index;
      if (!epoch_start_known) return null;
      index = seq_distance(epoch_start_seq, seq);
      if (index >= blocks.size()) return null;
      return blocks[index];
    endfunction

    // acks and loss reports, as sampled at the port

    function void ack_word(int channel, logic [47:0] word, longint cycle);
      if (word[31:0] == 0) return;
      if (blocks.size() == 0) return;
      if (!epoch_start_known) begin
        pending_channel.push_back(channel);
        pending_word.push_back(word);
        pending_cycle.push_back(cycle);
        return;
      end
      map_ack(channel, word, cycle);
    endfunction

    function void map_ack(int channel, logic [47:0] word, longint cycle);
      int base_seq;
      arq_block block;
      base_seq = word[43:32];
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (!word[bit_index]) continue;
        block = block_by_seq((base_seq + bit_index) & 12'hfff);
        if (block == null) continue;
        if (block.alloc_cycle > cycle + APPLY_CYCLES) continue;
        if (word[44]) trace(block.seq, $sformatf("loss report on channel %0d sampled at cycle %0d, base %0d", channel,
                                                 cycle, base_seq));
        else trace(block.seq, $sformatf("ack on channel %0d sampled at cycle %0d, base %0d", channel, cycle, base_seq));
        if (word[44]) begin
          block.losses.push_back(cycle);
          if (block.packets.size() > 0) loss_events[block.packets[$].lane].push_back(cycle);
        end else if (block.acks.size() == 0 || block.acks[$] != cycle) begin
          block.acks.push_back(cycle);
          block.ack_sure.push_back(block.alloc_cycle < cycle);
        end
      end
    endfunction

    // egress packets

    function void packet_begin(arq_packet packet);
      if (!epoch_start_known) begin
        pending_packets.push_back(packet);
        return;
      end
      check_begin(packet, block_by_seq(packet.seq));
    endfunction

    function void check_begin(arq_packet packet, arq_block block);
      int previous;
      longint base_cycle;
      int steps;
      int loss_steps;
      int timeout_steps;
      int limit_low;
      int limit_high;
      int shortest;
      packet.checked_begin = 1;
      trace(packet.seq, $sformatf("attempt %0d visible on lane %0d at cycle %0d", packet.attempt, packet.lane,
                                  packet.first_visible));
      if (block == null) begin
        error($sformatf("lane %0d sends sequence %0d, which is not an allocated block", packet.lane, packet.seq));
        return;
      end
      if (packet.carrier_field != packet.lane)
        error($sformatf("lane %0d sends sequence %0d with carrier field %0d", packet.lane, packet.seq,
                        packet.carrier_field));
      if (!block.complete() || packet.first_visible <= block.last_word_cycle)
        error($sformatf("sequence %0d is sent on lane %0d before its last payload word was accepted",
                        packet.seq, packet.lane));
      previous = block.last_attempt();
      if (packet.attempt <= previous)
        error($sformatf("sequence %0d attempt %0d sent after attempt %0d", packet.seq, packet.attempt, previous));

      // every step of the attempt needs a loss report or a timeout
      if (previous < 0) begin
        base_cycle = block.last_word_cycle + 1;
        steps = packet.attempt;
        loss_steps = 0;
      end else begin
        arq_packet last;
        last = block.packets[$];
        base_cycle = last.queue_low;
        steps = packet.attempt - previous;
        loss_steps = 0;
        if (last.ended && !last.aborted && !last.cut)
          foreach (block.losses[index_loss])
            if (block.losses[index_loss] + APPLY_CYCLES >= last.finish
                && block.losses[index_loss] < packet.first_visible) loss_steps = 1;
      end
      shortest = timeout_low(packet.first_visible, -1);
      timeout_steps = int'((packet.first_visible - base_cycle) / longint'(shortest + 1));
      if (steps > loss_steps && previous >= 0)
        for (int step = loss_steps; step < steps; step++)
          loss_events[block.packets[$].lane].push_back(base_cycle + shortest + 1);
      if (steps > loss_steps + timeout_steps)
        error($sformatf("sequence %0d attempt %0d on lane %0d has no loss report or timeout behind it",
                        packet.seq, packet.attempt, packet.lane));
      if (loss_steps > 0) begin
        longint first_loss;
        first_loss = NEVER;
        foreach (block.losses[index_loss])
          if (block.losses[index_loss] + APPLY_CYCLES >= block.packets[$].finish && block.losses[index_loss] < first_loss)
            first_loss = block.losses[index_loss];
        packet.queue_low = (first_loss < base_cycle + shortest + 1) ? first_loss : base_cycle + shortest + 1;
      end else begin
        packet.queue_low = (steps == 0) ? base_cycle : base_cycle + longint'(steps) * longint'(shortest + 1);
      end

      limit_bounds(packet.first_visible, -1, limit_low, limit_high);
      if (packet.attempt > limit_high)
        error($sformatf("sequence %0d attempt %0d is above every retry limit (%0d)", packet.seq,
                        packet.attempt, limit_high));

      // nothing starts after its block was released
      if (block.first_ack() != NEVER && packet.first_visible > block.first_ack() + START_SLACK)
        error($sformatf("sequence %0d attempt %0d starts on lane %0d at cycle %0d, %0d cycles after its ack",
                        packet.seq, packet.attempt, packet.lane, packet.first_visible,
                        packet.first_visible - block.first_ack()));
      if (block.reuse_cycle != NEVER && packet.first_visible > block.reuse_cycle + START_SLACK)
        error($sformatf("sequence %0d attempt %0d starts on lane %0d %0d cycles after its slot was reallocated",
                        packet.seq, packet.attempt, packet.lane, packet.first_visible - block.reuse_cycle));
      block.packets.push_back(packet);
      if (block.complete_sends() + 1 > 1 + limit_high)
        error($sformatf("sequence %0d is sent more than 1 + retry limit (%0d) times", packet.seq, limit_high));
    endfunction

    // the first payload word names the block when the start sequence is not known yet
    function void packet_word(arq_packet packet);
      if (epoch_start_known || packet.words.size() != 2 || packet.words[1] == ABORT_WORD) return;
      foreach (blocks[index_block])
        if (blocks[index_block].words >= 1 && blocks[index_block].payload[0] == packet.words[1]) begin
          void'(resolve_start(packet.seq, index_block, packet.first_visible));
          break;
        end
      if (!epoch_start_known) return;
      foreach (pending_packets[index_packet]) begin
        arq_packet earlier;
        earlier = pending_packets[index_packet];
        check_begin(earlier, block_by_seq(earlier.seq));
        if (earlier.ended) check_end(earlier, block_by_seq(earlier.seq));
      end
      pending_packets.delete();
      if (!packet.checked_begin) check_begin(packet, block_by_seq(packet.seq));
    endfunction

    function void packet_end(arq_packet packet);
      arq_block block;
      if (!epoch_start_known) begin
        if (packet.words.size() >= 2) error($sformatf("packet of sequence %0d on lane %0d matches no block of this epoch", packet.seq,
                             packet.lane));
        return;
      end
      block = block_by_seq(packet.seq);
      if (!packet.checked_begin) check_begin(packet, block);
      check_end(packet, block);
    endfunction

    function void check_end(arq_packet packet, arq_block block);
      int length;
      int late_words;
      length = packet.words.size();
      if (packet.aborted)
        trace(packet.seq, $sformatf("attempt %0d on lane %0d aborted at cycle %0d after %0d words", packet.attempt,
                                    packet.lane, packet.finish, length));
      else
        trace(packet.seq, $sformatf("attempt %0d on lane %0d ends at cycle %0d after %0d words", packet.attempt,
                                    packet.lane, packet.finish, length));
      if (block == null) return;
      if (packet.cut) return;
      if (packet.aborted) begin
        if (length > BLOCK_WORDS)
          error($sformatf("aborted packet of sequence %0d on lane %0d is %0d words long", packet.seq, packet.lane, length));
      end else if (length != BLOCK_WORDS) begin
        error($sformatf("packet of sequence %0d on lane %0d is %0d words long", packet.seq, packet.lane, length));
      end
      for (int word = 1; word < length; word++) begin
        logic [63:0] expected;
        if (packet.aborted && word == length - 1) break;
        if (word <= PAYLOAD_WORDS) expected = block.payload[word - 1];
        else if (word == BLOCK_WORDS - 1) expected = {32'h0, block.crc};
        else expected = 'x;
        if (word >= BLOCK_WORDS || packet.words[word] !== expected) begin
          error($sformatf("sequence %0d attempt %0d lane %0d word %0d is %016h, expected %016h",
                          packet.seq, packet.attempt, packet.lane, word, packet.words[word], expected));
          break;
        end
      end
      if (packet.words[0][63:18] != 0)
        error($sformatf("header of sequence %0d on lane %0d has bits [63:18] = %h", packet.seq, packet.lane,
                        packet.words[0][63:18]));

      if (packet.aborted) begin
        bit reused;
        bit timed_out;
        reused = block.reuse_cycle <= packet.finish;
        timed_out = packet.finish - packet.queue_low > longint'(timeout_low(packet.finish, -1));
        if (!reused && !timed_out)
          error($sformatf("sequence %0d attempt %0d is aborted on lane %0d at cycle %0d without a slot reuse or timeout",
                          packet.seq, packet.attempt, packet.lane, packet.finish));
      end else begin
        sent_count[packet.lane]++;
        late_words = 0;
        foreach (packet.word_cycles[index_word])
          if (packet.word_cycles[index_word] > block.reuse_cycle + ABORT_SLACK) late_words++;
        if (late_words > 4)
          error($sformatf("sequence %0d attempt %0d on lane %0d goes on for %0d words after its slot was reallocated",
                          packet.seq, packet.attempt, packet.lane, late_words));
      end
    endfunction

    // status words, for the check that an unavailable carrier is not picked
    function void status_word(int carrier, int rate, longint cycle);
      if (rate == 0) begin
        if (rate_zero_since[carrier] == NEVER) rate_zero_since[carrier] = cycle;
      end else begin
        rate_zero_since[carrier] = NEVER;
      end
    endfunction

    // end of a run: outcome of each block and counter bounds

    function void add(int counter, int low, int high);
      counter_low[counter] += low;
      counter_high[counter] += high;
    endfunction

    function void finish(longint cycle, bit drained);
      foreach (counter_low[counter]) begin
        counter_low[counter] = 0;
        counter_high[counter] = 0;
      end
      trigger_slack = 0;
      add(CNT_BLOCKS_IN, blocks.size(), blocks.size());
      foreach (sent_count[carrier]) add(CNT_SENT0 + carrier, int'(sent_count[carrier]), int'(sent_count[carrier]));
      foreach (pending_packets[index_packet])
        error($sformatf("packet of sequence %0d could not be matched to a block", pending_packets[index_packet].seq));
      foreach (blocks[index_block]) judge(blocks[index_block], cycle, drained);
      if (filling != null) error($sformatf("the run ends with block %0d holding %0d of 30 words", filling.index, filling.words));
    endfunction

    function void judge(arq_block block, longint cycle, bit drained);
      longint ack;
      longint reuse;
      int last;
      int sure_losses;
      int possible_losses;
      int sure_timeouts;
      int possible_timeouts;
      int unseen_resends;
      int limit_low;
      int limit_high;
      bit giveup_possible;
      bit giveup_sure;
      longint giveup_earliest;
      longint resolved;
      int shortest;
      arq_packet last_packet;
      int last_carrier;
      int sure_resend;

      ack = block.first_ack();
      reuse = block.reuse_cycle;
      last = block.last_attempt();
      shortest = timeout_floor();

      // attempts seen: each step was a loss report or a timeout
      sure_losses = 0;
      possible_losses = 0;
      sure_timeouts = 0;
      possible_timeouts = 0;
      for (int index_packet = 1; index_packet < block.packets.size(); index_packet++) begin
        arq_packet earlier;
        arq_packet later;
        int steps;
        bit loss_seen;
        earlier = block.packets[index_packet - 1];
        later = block.packets[index_packet];
        steps = later.attempt - earlier.attempt;
        loss_seen = 0;
        if (earlier.ended && !earlier.aborted && !earlier.cut)
          foreach (block.losses[index_loss])
            if (block.losses[index_loss] + APPLY_CYCLES >= earlier.finish && block.losses[index_loss] < later.first_visible)
              loss_seen = 1;
        if (loss_seen) begin
          bit loss_clear;
          loss_clear = 0;
          foreach (block.losses[index_loss])
            if (block.losses[index_loss] > earlier.finish + 1 && block.losses[index_loss] + APPLY_CYCLES < later.first_visible
                && block.losses[index_loss] + APPLY_CYCLES - earlier.queue_low <= longint'(shortest))
              loss_clear = 1;
          sure_losses += loss_clear;
          possible_losses += 1;
          sure_timeouts += steps - 1;
          possible_timeouts += steps - loss_clear;
        end else begin
          sure_timeouts += steps;
          possible_timeouts += steps;
        end
      end
      if (block.packets.size() > 0 && block.packets[0].attempt > 0) begin
        sure_timeouts += block.packets[0].attempt;
        possible_timeouts += block.packets[0].attempt;
      end

      // after the last attempt seen
      resolved = (ack < reuse) ? ack : reuse;
      if (block.epoch_end < resolved) resolved = block.epoch_end;
      if (cycle < resolved) resolved = cycle;
      last_packet = (block.packets.size() > 0) ? block.packets[$] : null;
      unseen_resends = 0;
      sure_resend = 0;
      giveup_possible = 0;
      giveup_sure = 0;
      giveup_earliest = NEVER;
      last_carrier = -1;
      if (last_packet != null) last_carrier = last_packet.carrier_field;
      limit_low = 15;
      limit_high = 0;
      foreach (history[index_change]) begin
        if (retry_limit(history[index_change].value.retry_base, 0) < limit_low)
          limit_low = retry_limit(history[index_change].value.retry_base, 0);
        if (retry_limit(history[index_change].value.retry_base, 15) > limit_high)
          limit_high = retry_limit(history[index_change].value.retry_base, 15);
      end
      foreach (block.losses[index_loss]) begin
        longint loss;
        loss = block.losses[index_loss];
        if (last_packet == null) continue;
        if (loss + APPLY_CYCLES < last_packet.finish) continue;
        if (loss >= resolved) continue;
        if (last_packet.aborted || last_packet.cut) continue;
        possible_losses++;
        limit_bounds(loss, last_carrier, limit_low, limit_high);
        if (loss > last_packet.finish + 1 && loss + APPLY_CYCLES < resolved
            && loss + APPLY_CYCLES - last_packet.queue_low <= longint'(shortest)) begin
          sure_losses++;
          if (last >= limit_high) begin
            giveup_sure = 1;
            if (loss + 1 < giveup_earliest) giveup_earliest = loss + 1;
          end else if (last < limit_low) begin
            unseen_resends = 1;
            sure_resend = 1;
          end
        end
        if (last >= limit_low) begin
          giveup_possible = 1;
          if (loss + 1 < giveup_earliest) giveup_earliest = loss + 1;
        end
        break;
      end
      begin
        longint queued;
        longint open_time;
        int more;
        queued = block.last_word_cycle + 1;
        if (last_packet != null) queued = last_packet.queue_low;
        if (sure_resend) queued = block.losses[block.losses.size() - 1];
        open_time = resolved - queued;
        more = (open_time > 0) ? int'(open_time / longint'(shortest + 1)) : 0;
        possible_timeouts += more;
        if (more > 0 && (last < 0 ? 0 : last) + more > limit_low - 1) begin
          giveup_possible = 1;
          if (queued + shortest + 1 < giveup_earliest) giveup_earliest = queued + shortest + 1;
        end
        unseen_resends += more;
      end

      // the latest attempt seen times out within the scan time unless a loss
      // report or a release comes first
      if (last_packet != null && window > 0) begin
        bit reported;
        reported = last_packet.cut;
        foreach (block.losses[index_loss])
          if (block.losses[index_loss] + APPLY_CYCLES >= last_packet.first_visible) reported = 1;
        if (!reported && resolved > timeout_deadline(last_packet.first_visible)) begin
          sure_timeouts++;
          if (possible_timeouts < sure_timeouts) possible_timeouts = sure_timeouts;
          trace(block.seq, $sformatf("attempt %0d must have timed out by cycle %0d", last,
                                     timeout_deadline(last_packet.first_visible)));
        end
      end

      add(CNT_RESENDS, (last > 0 ? last : 0) + sure_resend,
          (last > 0 ? last : 0) + unseen_resends + 1);
      add(CNT_LOSSES, sure_losses, possible_losses);
      add(CNT_TIMEOUTS, sure_timeouts, possible_timeouts);

      // release
      begin
        bit ack_sure;
        bit ack_possible;
        bit drop_sure;
        bit drop_possible;
        ack_possible = ack != NEVER && ack <= reuse + APPLY_CYCLES && ack < block.epoch_end
                       && !(giveup_sure && ack >= giveup_earliest + APPLY_CYCLES);
        ack_sure = ack_possible && block.ack_sure[0] && ack + 1 < reuse && ack + APPLY_CYCLES < giveup_earliest
                   && !giveup_sure;
        drop_possible = reuse != NEVER && reuse <= ack + APPLY_CYCLES && reuse < block.epoch_end
                        && !(giveup_sure && reuse >= giveup_earliest + APPLY_CYCLES);
        drop_sure = drop_possible && reuse + APPLY_CYCLES < ack && !giveup_possible;
        // a trigger that meets the release may be counted without its resend or give-up
        foreach (block.losses[index_loss])
          if ((ack != NEVER && ack >= block.losses[index_loss] && ack <= block.losses[index_loss] + 2 * APPLY_CYCLES)
              || (reuse != NEVER && reuse >= block.losses[index_loss] && reuse <= block.losses[index_loss] + 2 * APPLY_CYCLES)) begin
            trigger_slack++;
            break;
          end
        if (possible_timeouts > sure_timeouts) trigger_slack++;
        add(CNT_ACKED, ack_sure, ack_possible);
        add(CNT_DROPS, drop_sure, drop_possible);
        add(CNT_GIVEUPS, giveup_sure && !ack_possible && !drop_possible, giveup_possible);

        // every block goes out at least once unless it was dropped
        if (drained && block.complete_sends() == 0 && !drop_possible && !giveup_possible
            && !(ack < sweep_cycle && ack <= block.first_start()))
          error($sformatf("sequence %0d (block %0d) was never sent to its end", block.seq, block.index));
        if (drained && sure_resend && !giveup_possible && ack >= sweep_cycle && reuse == NEVER)
          error($sformatf("sequence %0d: a loss report was applied after attempt %0d but no resend went out",
                          block.seq, last));
        if (drained && !ack_possible && !drop_possible && !giveup_possible)
          error($sformatf("sequence %0d (block %0d) is neither acknowledged, dropped nor given up",
                          block.seq, block.index));
      end
    endfunction
  endclass

endpackage
