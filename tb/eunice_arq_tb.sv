`timescale 1ns / 1ps

module eunice_arq_tb;
  import arq_ref_pkg::*;
  import arq_far_end_pkg::*;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam real RESET_SETTLE_NS = 0.1;
  localparam int HOLDOFF_CYCLES = 4096;
  localparam int MAX_ERRORS = 12;
  // a bank takes one block's 32 writes in consecutive cycles and serves
  // waiting lanes round robin, so a longer pause inside a packet has no cause
  // that the interface allows (32 writes, one read for each of the other 3
  // lanes, 5 cycles from a read grant to the lane's output register)
  localparam int GAP_LIMIT = 40;
  // a lane with an entry waits at most for the start rule (62 cycles), stale
  // entries ahead (8 of about 4 cycles) and the resend queue's order
  localparam int IDLE_LIMIT = 200;
  // from a timeout taking effect to word 0 of the resend on an idle lane
  localparam int REPICK_CYCLES = 16;

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_START_SEQ = 'h04;
  localparam int ADDR_TIMEOUT_BASE = 'h08;
  localparam int ADDR_RETRY_BASE = 'h0c;
  localparam int ADDR_LINK_DELAY0 = 'h10;
  localparam int ADDR_DECAY = 'h20;
  localparam int ADDR_BLOCKS_IN = 'h40;
  localparam int ADDR_STATUS = 'h5c;
  localparam int ADDR_SENT3 = 'h6c;
  localparam int ADDR_RESENDS = 'h44;
  localparam int ADDR_DROPS = 'h48;
  localparam int ADDR_LOSSES = 'h54;
  localparam int ADDR_TIMEOUTS = 'h58;

  // clocks, resets, run control

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  // cleared to stop a clock low, for resets and transfers with that clock held
  bit core_clock_run = 1'b1;
  bit ring_clock_run = 1'b1;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  real period_ns = 8.533;
  real ring_phase_ns = 0.0;
  string test_name = "workload";
  // +inject plants one fault in what the bench observes, to show that its checks fail
  string inject = "";
  bit inject_done = 1'b0;
  int seed = 1;
  realtime test_start_ns = 0.0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  int window = 0;

  arq_ref_model model = new();
  arq_random random = new(64'd1);
  arq_far_end far_end[4];

  // ports

  logic [63:0] igr_tdata = '0;
  logic igr_tvalid = 1'b0;
  logic igr_tready;
  logic [63:0] egr_tdata[4];
  logic egr_tvalid[4];
  logic egr_tlast[4];
  logic egr_tready[4] = '{default: 1'b0};
  logic ack_valid[4] = '{default: 1'b0};
  logic [47:0] ack_data[4] = '{default: '0};
  logic sts_valid[4] = '{default: 1'b0};
  logic [7:0] sts_rate[4] = '{default: '0};
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

  eunice_arq dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .igr_tdata(igr_tdata),
    .igr_tvalid(igr_tvalid),
    .igr_tready(igr_tready),
    .egr0_tdata(egr_tdata[0]),
    .egr0_tvalid(egr_tvalid[0]),
    .egr0_tlast(egr_tlast[0]),
    .egr0_tready(egr_tready[0]),
    .egr1_tdata(egr_tdata[1]),
    .egr1_tvalid(egr_tvalid[1]),
    .egr1_tlast(egr_tlast[1]),
    .egr1_tready(egr_tready[1]),
    .egr2_tdata(egr_tdata[2]),
    .egr2_tvalid(egr_tvalid[2]),
    .egr2_tlast(egr_tlast[2]),
    .egr2_tready(egr_tready[2]),
    .egr3_tdata(egr_tdata[3]),
    .egr3_tvalid(egr_tvalid[3]),
    .egr3_tlast(egr_tlast[3]),
    .egr3_tready(egr_tready[3]),
    .ack0_valid(ack_valid[0]),
    .ack0_data(ack_data[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_data(ack_data[1]),
    .ack2_valid(ack_valid[2]),
    .ack2_data(ack_data[2]),
    .ack3_valid(ack_valid[3]),
    .ack3_data(ack_data[3]),
    .sts0_valid(sts_valid[0]),
    .sts0_rate(sts_rate[0]),
    .sts1_valid(sts_valid[1]),
    .sts1_rate(sts_rate[1]),
    .sts2_valid(sts_valid[2]),
    .sts2_rate(sts_rate[2]),
    .sts3_valid(sts_valid[3]),
    .sts3_rate(sts_rate[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS && !finished)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    if (!finished) $display("NOTE %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void drain_model_messages();
    while (model.traces.size() > 0) note(model.traces.pop_front());
    while (model.messages.size() > 0) fail(model.messages.pop_front());
  endfunction

  task automatic finish_run();
    drain_model_messages();
    $display("lane starts held to the banks due for ingress writes: %0d", start_rule_checked);
    if (errors > 0) $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    else $display("BENCH PASS");
    finished = 1'b1;
    $finish(0);
    forever #1000.0;
  endtask

  // ingress source, with the block of each word taken in the last cycles

  int ingress_words_left = 0;
  int ingress_duty = 256;
  bit ingress_force_valid = 1'b0;
  longint ingress_accepted = 0;
  longint ingress_last_accept = -1000;
  bit measure_on = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_words = 0;
  longint measure_stalls = 0;
  localparam int ACCEPT_HISTORY = 64;
  int accept_block[ACCEPT_HISTORY];
  int accept_word[ACCEPT_HISTORY];
  longint accept_cycle[ACCEPT_HISTORY] = '{default: -1};
  int start_rule_checked = 0;

  // egress sink

  int ready_rate[4] = '{default: 256};
  int ready_accumulator[4] = '{default: 0};
  bit ready_hold[4] = '{default: 1'b0};
  bit hold_last_word[4] = '{default: 1'b0};
  int hold_word[4] = '{default: -1};
  arq_packet current_packet[4];
  bit word_held[4] = '{default: 1'b0};
  logic [63:0] held_data[4] = '{default: '0};
  logic held_last[4] = '{default: 1'b0};
  longint lane_busy_until[4] = '{default: 0};
  longint lane_idle_from[4] = '{default: 0};
  int idle_limit = IDLE_LIMIT;
  longint idle_from[4][$];
  longint idle_until[4][$];
  longint gap_cycles = 0;
  longint gap_events = 0;
  int gap_longest = 0;
  int gap_run[4] = '{default: 0};
  longint packets_done = 0;
  longint resent_packets = 0;
  longint aborted_packets = 0;
  int latency_worst = -1;
  int latency_count = 0;
  bit latency_measure = 1'b0;

  // far end and ack channels

  bit drain_mode = 1'b0;
  longint drain_start = NEVER;
  int duplicate_permille = 0;
  int stale_word_permille = 0;
  longint directed_due[$];
  int directed_channel[$];
  logic [47:0] directed_word[$];
  int status_pending[4] = '{default: -1};
  int status_interval = 0;
  int status_rate[4] = '{default: 64};
  int late_seq[$];
  int late_delay = 0;
  int fate_seq[$];
  int fate_attempt[$];
  fate_t fate_kind[$];
  int lose_every = 0;
  int lose_second_every = 0;
  int silent_every = 0;

  // resets as the bench sees them

  bit tready_may_be_low = 1'b1;
  realtime core_reset_time = -1.0;
  realtime ring_reset_time = -1.0;
  bit joint_reset = 1'b1;
  longint core_release_cycle = 0;
  int core_edges_since_release = 0;
  bit holdoff_check = 1'b1;
  longint ring_reset_cycle = -1;
  int holdoff_measured = 0;
  bit tready_seen_high = 1'b0;
  bit tready_fall_pending = 1'b0;

  function automatic logic [63:0] payload_word();
    logic [63:0] value;
    value = random.word64();
    if (value == ABORT_WORD) value[0] = 1'b1;
    return value;
  endfunction

  function automatic fate_t packet_fate(int seq, int attempt);
    if (drain_mode) return FATE_DELIVER;
    foreach (fate_seq[index_fate])
      if (fate_seq[index_fate] == seq && (fate_attempt[index_fate] < 0 || fate_attempt[index_fate] == attempt))
        return fate_kind[index_fate];
    if (attempt == 0 && lose_every > 0 && (seq * 37 + 11) % lose_every == 0) begin
      if (silent_every > 0 && (seq * 13 + 5) % silent_every == 0) return FATE_LOSE_SILENT;
      return FATE_LOSE_REPORT;
    end
    // a block that waited for its timeout once has no time left for a second loss
    if (attempt == 1 && lose_second_every > 0 && (seq * 29 + 3) % lose_second_every == 0
        && !(silent_every > 0 && (seq * 13 + 5) % silent_every == 0))
      return FATE_LOSE_REPORT;
    return FATE_DELIVER;
  endfunction

  function automatic bit payload_crc_ok(arq_packet packet);
    logic [63:0] payload[PAYLOAD_WORDS];
    if (packet.words.size() != BLOCK_WORDS) return 1'b0;
    for (int word = 0; word < PAYLOAD_WORDS; word++) payload[word] = packet.words[word + 1];
    return packet.words[BLOCK_WORDS - 1] == {32'h0, crc32_words(payload)};
  endfunction

  // core clock: sample every port, then drive the next cycle

  always @(posedge clk_core) begin
    cycle++;
    sample_reset();
    sample_ingress();
    for (int lane = 0; lane < 4; lane++) sample_egress(lane);
    sample_acks();
    drain_model_messages();
    drive_ingress();
    drive_egress_ready();
    drive_acks();
    drive_status();
    if (errors >= MAX_ERRORS && !finished) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      finished = 1'b1;
      $finish;
    end
  end

  function automatic void sample_reset();
    if (!rst_core_n) begin
      core_edges_since_release = 0;
      // from a random start the asynchronous clear can first act on this edge,
      // when the reset synchronizer already held reset at time 0, and a reset
      // that falls in this edge's time step reaches the outputs in no set order
      if (cycle == 1 || $realtime == core_reset_time) return;
      if (igr_tready) fail("igr_tready is high while the core is in reset");
      for (int lane = 0; lane < 4; lane++)
        if (egr_tvalid[lane]) fail($sformatf("egr%0d_tvalid is high while the core is in reset", lane));
      return;
    end
    core_edges_since_release++;
    if (core_edges_since_release == 1) core_release_cycle = cycle;
    // a fall on the third edge after rst_ring_n falls is first sampled on the fourth
    if (ring_reset_cycle >= 0 && cycle >= ring_reset_cycle + 4 && tready_fall_pending) begin
      if (!igr_tready) begin
        if (cycle > ring_reset_cycle + 4)
          fail($sformatf("igr_tready fell on the clk_core edge %0d after rst_ring_n fell, not by the third",
                         cycle - ring_reset_cycle - 1));
        tready_fall_pending = 1'b0;
      end else if (cycle > ring_reset_cycle + 400) begin
        fail("igr_tready did not fall within 400 cycles of a ring reset");
        tready_fall_pending = 1'b0;
      end
    end
    if (igr_tready) begin
      if (!tready_seen_high && rst_ring_n) begin
        holdoff_measured = int'(cycle - core_release_cycle);
        if (joint_reset && holdoff_check && holdoff_measured < HOLDOFF_CYCLES)
          fail($sformatf("igr_tready rose %0d cycles after a joint reset, the hold-off is %0d",
                         holdoff_measured, HOLDOFF_CYCLES));
        tready_seen_high = 1'b1;
        joint_reset = 1'b0;
        if (rst_ring_n) tready_may_be_low = 1'b0;
      end
    end else if (!tready_may_be_low) begin
      fail("igr_tready fell without a reset");
      tready_may_be_low = 1'b1;
    end
  endfunction

  function automatic void sample_ingress();
    if (measure_on && igr_tvalid) begin
      if (measure_first < 0) measure_first = cycle;
      measure_last = cycle;
      if (!igr_tready || inject == "stall" && measure_words == 100) measure_stalls++;
    end
    if (igr_tvalid && igr_tready && rst_core_n) begin
      logic [63:0] data;
      data = igr_tdata;
      if (inject == "payload" && ingress_accepted == 95) data[7] = ~data[7];
      model.ingress_word(data, cycle);
      accept_block[cycle % ACCEPT_HISTORY] = model.blocks.size() - 1;
      accept_word[cycle % ACCEPT_HISTORY] = model.blocks[model.blocks.size() - 1].words - 1;
      accept_cycle[cycle % ACCEPT_HISTORY] = cycle;
      ingress_accepted++;
      ingress_last_accept = cycle;
      if (ingress_words_left > 0) ingress_words_left--;
      if (measure_on) measure_words++;
      ingress_hook();
    end
  endfunction

  function automatic void sample_egress(int lane);
    logic [63:0] data;
    logic last;
    if (!rst_core_n) begin
      if (current_packet[lane] != null) begin
        current_packet[lane].cut = 1'b1;
        current_packet[lane] = null;
      end
      word_held[lane] = 1'b0;
      gap_run[lane] = 0;
      return;
    end
    data = egr_tdata[lane];
    last = egr_tlast[lane];
    if (inject == "crc" && !inject_done && packets_done >= 7 && egr_tvalid[lane] && egr_tready[lane] && last) begin
      data[3] = ~data[3];
      inject_done = 1'b1;
    end
    if (inject == "tlast" && !inject_done && packets_done >= 9 && egr_tvalid[lane] && egr_tready[lane] && last) begin
      last = 1'b0;
      inject_done = 1'b1;
    end

    // axi4-stream source rules
    if (word_held[lane]) begin
      if (!egr_tvalid[lane]) fail($sformatf("egr%0d_tvalid fell before its word was taken", lane));
      else if (data !== held_data[lane] || last !== held_last[lane])
        fail($sformatf("egr%0d word changed while egr%0d_tready was low", lane, lane));
    end
    word_held[lane] = egr_tvalid[lane] && !egr_tready[lane];
    held_data[lane] = data;
    held_last[lane] = last;

    // long idle stretches of each lane, for the resend checks
    if (egr_tvalid[lane] || current_packet[lane] != null) begin
      if (lane_idle_from[lane] >= 0 && cycle - lane_idle_from[lane] >= idle_limit) begin
        idle_from[lane].push_back(lane_idle_from[lane]);
        idle_until[lane].push_back(cycle);
      end
      lane_idle_from[lane] = -1;
    end else if (lane_idle_from[lane] < 0) begin
      lane_idle_from[lane] = cycle;
    end

    if (egr_tvalid[lane] && current_packet[lane] == null) begin
      if (data == ABORT_WORD) fail($sformatf("egr%0d starts a packet with an abort word", lane));
      current_packet[lane] = new(lane, data, cycle);
      model.packet_begin(current_packet[lane]);
      packet_started(current_packet[lane]);
    end

    if (inject == "pause" && errors == 0 && inside_packet(lane) && current_packet[lane].words.size() == 2
        && current_packet[lane].word_cycles[1] == cycle - 1 && egr_tvalid[lane]
        && cycle - ingress_last_accept <= 40) begin
      gap_run[lane] = 1;
      gap_cycles++;
    end
    if (inside_packet(lane) && !egr_tvalid[lane]) begin
      gap_run[lane]++;
      gap_cycles++;
    end else if (gap_run[lane] > 0) begin
      if (inject == "gap" && !inject_done) begin
        gap_run[lane] += GAP_LIMIT;
        inject_done = 1'b1;
      end
      gap_events++;
      if (gap_run[lane] > gap_longest) gap_longest = gap_run[lane];
      if (gap_run[lane] > GAP_LIMIT)
        fail($sformatf("egr%0d_tvalid was low for %0d cycles inside a packet, more than one block's writes to a bank",
                       lane, gap_run[lane]));
      if (cycle - ingress_last_accept > 40 + gap_run[lane] && !other_lane_busy(lane))
        fail($sformatf("egr%0d_tvalid was low for %0d cycles inside a packet with ingress idle and no other lane busy",
                       lane, gap_run[lane]));
      check_lone_pause(lane, cycle - gap_run[lane], cycle - 1);
      gap_run[lane] = 0;
    end

    if (egr_tvalid[lane] && egr_tready[lane]) begin
      arq_packet packet;
      packet = current_packet[lane];
      packet.words.push_back(data);
      packet.word_cycles.push_back(cycle);
      model.packet_word(packet);
      lane_busy_until[lane] = cycle + 8;
      if (last) begin
        packet.finish = cycle;
        packet.ended = 1'b1;
        packet.aborted = (data == ABORT_WORD);
        current_packet[lane] = null;
        packets_done++;
        if (packet.aborted) aborted_packets++;
        model.packet_end(packet);
        packet_ended(packet);
      end else if (packet.words.size() >= BLOCK_WORDS) begin
        fail($sformatf("egr%0d packet of sequence %0d has no tlast on word 31", lane, packet.seq));
        packet.finish = cycle;
        packet.ended = 1'b1;
        packet.cut = 1'b1;
        current_packet[lane] = null;
      end
    end
  endfunction

  // A lane pauses inside a packet only for an ingress write to the bank of its
  // slot or a read of that bank by another lane. The start rule holds back the
  // first read alone, so a bank that falls due once the block has started is no
  // cause. This is checked only where every other lane has been idle for 1000
  // cycles, since a lane can read a bank for an entry that it then discards as
  // stale, which the ports never show.
  function automatic void check_lone_pause(int lane, longint first_cycle, longint last_cycle);
    arq_block block;
    int bank_count;
    if (current_packet[lane] == null) return;
    block = model.block_by_seq(current_packet[lane].seq);
    if (block == null || block.epoch != model.epoch) return;
    for (int other = 0; other < 4; other++)
      if (other != lane && (current_packet[other] != null || lane_busy_until[other] + 1000 > first_cycle)) return;
    bank_count = window / 16;
    for (int index = model.blocks.size() - 1; index >= 0; index--) begin
      longint write_end;
      write_end = (model.blocks[index].last_word_cycle == NEVER) ? last_cycle : model.blocks[index].last_word_cycle + 2;
      if (write_end < first_cycle - 12) break;
      if (index % bank_count == block.index % bank_count && model.blocks[index].alloc_cycle <= last_cycle) return;
    end
    fail($sformatf("egr%0d_tvalid fell for %0d cycles after word %0d of sequence %0d (bank %0d) with no write to that bank and the other lanes idle",
                   lane, last_cycle - first_cycle + 1, current_packet[lane].words.size() - 1, block.seq,
                   block.index % bank_count));
  endfunction

  function automatic bit inside_packet(int lane);
    if (current_packet[lane] == null) return 1'b0;
    return current_packet[lane].words.size() > 0;
  endfunction

  // a lane holding an entry never stays idle, so a resend that comes after the
  // latest cycle of its timeout waited behind other packets on its lane
  function automatic bit lane_idle_between(int lane, longint from_cycle, longint until_cycle);
    longint start;
    longint stop;
    foreach (idle_from[lane][index_idle]) begin
      start = (idle_from[lane][index_idle] > from_cycle) ? idle_from[lane][index_idle] : from_cycle;
      stop = (idle_until[lane][index_idle] < until_cycle) ? idle_until[lane][index_idle] : until_cycle;
      if (stop - start >= idle_limit) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit other_lane_busy(int lane);
    for (int other = 0; other < 4; other++)
      if (other != lane && lane_busy_until[other] >= cycle) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void packet_started(arq_packet packet);
    arq_block block;
    if (packet.attempt > 0) resent_packets++;
    block = model.block_by_seq(packet.seq);
    if (block == null) return;
    check_start_bank(packet, block);
    if (packet.attempt == 0 && pick_queue.size() > 0) pick_seen(packet, block);
    if (latency_measure && packet.attempt == 0 && block.complete()) begin
      int latency;
      latency = int'(packet.first_visible - block.last_word_cycle);
      latency_count++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency > 8)
        fail($sformatf("word 0 of sequence %0d is on egr%0d %0d cycles after its last payload word", packet.seq,
                       packet.lane, latency));
    end

    // an unavailable carrier is never picked
    if (model.rate_zero_since[packet.lane] != NEVER && packet.queue_low > model.rate_zero_since[packet.lane] + 24) begin
      bit any_rate;
      any_rate = 1'b0;
      for (int carrier = 0; carrier < 4; carrier++)
        if (model.rate_zero_since[carrier] == NEVER) any_rate = 1'b1;
      if (any_rate)
        fail($sformatf("sequence %0d attempt %0d was queued on carrier %0d, which reports rate 0", packet.seq,
                       packet.attempt, packet.lane));
    end
  endfunction

  // Slot s is in bank s mod NB and slots follow the sequence, so block i of an
  // epoch is in bank (first slot + i) mod NB. A lane starts a block only when
  // its bank is not due for an ingress write, and while ingress takes a word
  // every cycle the banks due are those of the block being received and the
  // next one. The lane decides 5 cycles before word 0 shows, and arbitration
  // can hold its first read 3 more cycles, so a start is checked only when
  // ingress took a word of one block in every cycle of that span, none of them
  // its first or last word.
  function automatic void check_start_bank(arq_packet packet, arq_block block);
    longint decided;
    int receiving;
    int bank_count;
    int bank;
    if (block.epoch != model.epoch) return;
    decided = packet.first_visible - 5;
    receiving = -1;
    for (longint at = decided - 6; at <= decided + 1; at++) begin
      int slot;
      slot = int'(at % ACCEPT_HISTORY);
      if (accept_cycle[slot] != at || accept_word[slot] == 0 || accept_word[slot] == PAYLOAD_WORDS - 1) return;
      if (receiving < 0) receiving = accept_block[slot];
      else if (accept_block[slot] != receiving) return;
    end
    bank_count = window / 16;
    bank = block.index % bank_count;
    if (inject == "bank") bank = (block.index + 1) % bank_count;
    start_rule_checked++;
    if (bank == receiving % bank_count || bank == (receiving + 1) % bank_count)
      fail($sformatf("egr%0d started sequence %0d (block %0d of the epoch) while ingress received block %0d, so its bank %0d of %0d was due for a write",
                     packet.lane, packet.seq, block.index, receiving, bank, bank_count));
  endfunction

  // backlog estimate of the interface's carrier selection. Blocks are judged in
  // the order they complete, with the rates of that moment, once the carrier
  // that took each is known; the estimate follows the carriers seen.
  bit pick_check = 1'b0;
  bit trace_pick = 1'b0;
  int pick_checked = 0;
  longint pick_backlog[4] = '{default: 0};
  longint pick_time[4] = '{default: 0};
  int pick_link[4] = '{default: 0};
  int pick_queue[$];
  int pick_rates[$];
  int pick_lane[int];

  function automatic longint backlog_at(int carrier, longint at);
    longint left;
    left = pick_backlog[carrier] - (at - pick_time[carrier]);
    return (left > 0) ? left : 0;
  endfunction

  function automatic void pick_complete(int index);
    pick_queue.push_back(index);
    for (int carrier = 0; carrier < 4; carrier++) pick_rates.push_back(status_rate[carrier]);
  endfunction

  function automatic void pick_seen(arq_packet packet, arq_block block);
    pick_lane[block.index] = packet.lane;
    while (pick_queue.size() > 0 && pick_lane.exists(pick_queue[0])) begin
      int rate[4];
      int index;
      for (int carrier = 0; carrier < 4; carrier++) rate[carrier] = pick_rates.pop_front();
      index = pick_queue.pop_front();
      pick_judge(model.blocks[index], pick_lane[index], rate);
    end
  endfunction

  function automatic void pick_judge(arq_block block, int lane, int rate[4]);
    longint decided;
    longint estimate[4];
    longint best;
    bit any_rate;
    longint waited;
    decided = block.last_word_cycle + 1;
    best = -1;
    any_rate = 1'b0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      estimate[carrier] = backlog_at(carrier, decided) + pick_link[carrier];
      if (rate[carrier] != 0) begin
        any_rate = 1'b1;
        if (best < 0 || estimate[carrier] < best) best = estimate[carrier];
      end
    end

    // two cycles of slack, since the pick is registered
    if (!any_rate) begin
      if (lane != 0) fail($sformatf("sequence %0d went to carrier %0d with every rate 0", block.seq, lane));
    end else if (rate[lane] == 0 || estimate[lane] > best + 2) begin
      fail($sformatf("sequence %0d went to carrier %0d, estimates %0d %0d %0d %0d, rates %0d %0d %0d %0d", block.seq,
                     lane, estimate[0], estimate[1], estimate[2], estimate[3], rate[0], rate[1], rate[2], rate[3]));
    end
    waited = block.packets[0].first_visible - decided;
    if (waited > 300)
      fail($sformatf("sequence %0d waited %0d cycles for carrier %0d to start it", block.seq, waited, lane));
    pick_checked++;
    if (trace_pick)
      note($sformatf("pick: sequence %0d on carrier %0d, decided at cycle %0d, estimates %0d %0d %0d %0d", block.seq, lane,
                     decided, estimate[0], estimate[1], estimate[2], estimate[3]));
    if (rate[lane] != 0) begin
      pick_backlog[lane] = backlog_at(lane, decided + 1) + 8192 / rate[lane];
      pick_time[lane] = decided + 1;
    end
  endfunction

  function automatic void packet_ended(arq_packet packet);
    fate_t fate;
    int extra;
    if (packet.aborted || packet.cut) return;
    if (!payload_crc_ok(packet)) return;
    fate = packet_fate(packet.seq, packet.attempt);
    extra = 0;
    foreach (late_seq[index_late]) if (late_seq[index_late] == packet.seq) extra = late_delay;
    far_end[packet.lane].receive(packet.seq, fate, cycle, extra);
  endfunction

  function automatic void sample_acks();
    if (!rst_core_n || core_edges_since_release < 4) return;
    for (int channel = 0; channel < 4; channel++) begin
      if (ack_valid[channel]) model.ack_word(channel, ack_data[channel], cycle);
      if (sts_valid[channel]) model.status_word(channel, sts_rate[channel], cycle);
    end
  endfunction

  function automatic void drive_ingress();
    if (igr_tvalid && !igr_tready) return;
    if (ingress_force_valid || ingress_words_left > 0 && random.below(256) < ingress_duty) begin
      igr_tvalid <= 1'b1;
      igr_tdata <= payload_word();
    end else begin
      igr_tvalid <= 1'b0;
    end
  endfunction

  function automatic bit last_word_waits(int lane);
    if (!hold_last_word[lane] || current_packet[lane] == null) return 1'b0;
    return current_packet[lane].words.size() == BLOCK_WORDS - 1;
  endfunction

  // tready falls once hold_word words of the packet are taken
  function automatic bit word_waits(int lane);
    if (hold_word[lane] < 0 || current_packet[lane] == null) return 1'b0;
    return current_packet[lane].words.size() == hold_word[lane];
  endfunction

  function automatic void drive_egress_ready();
    for (int lane = 0; lane < 4; lane++) begin
      if (ready_hold[lane] || last_word_waits(lane) || word_waits(lane)) begin
        egr_tready[lane] <= 1'b0;
      end else begin
        ready_accumulator[lane] += ready_rate[lane];
        if (ready_accumulator[lane] >= 256) begin
          ready_accumulator[lane] -= 256;
          egr_tready[lane] <= 1'b1;
        end else begin
          egr_tready[lane] <= 1'b0;
        end
      end
    end
  endfunction

  function automatic void drive_acks();
    bit taken[4];
    logic [47:0] word[4];
    longint due;
    due = cycle + 1;
    foreach (taken[channel]) begin
      taken[channel] = 1'b0;
      word[channel] = '0;
    end
    for (int index_word = directed_due.size() - 1; index_word >= 0; index_word--)
      if (directed_due[index_word] <= due && !taken[directed_channel[index_word]]) begin
        taken[directed_channel[index_word]] = 1'b1;
        word[directed_channel[index_word]] = directed_word[index_word];
        directed_due.delete(index_word);
        directed_channel.delete(index_word);
        directed_word.delete(index_word);
      end
    for (int channel = 0; channel < 4; channel++)
      if (!taken[channel] && far_end[channel].next_word(due, word[channel])) taken[channel] = 1'b1;
    for (int channel = 0; channel < 4; channel++)
      if (taken[channel] && duplicate_permille > 0 && random.below(1000) < duplicate_permille)
        for (int other = 0; other < 4; other++)
          if (!taken[other] && random.below(2) == 0) begin
            taken[other] = 1'b1;
            word[other] = word[channel];
          end
    for (int channel = 0; channel < 4; channel++)
      if (!taken[channel] && stale_word_permille > 0 && random.below(1000) < stale_word_permille)
        if (far_end[random.below(4)].stale_word(word[channel])) taken[channel] = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      ack_valid[channel] <= taken[channel];
      ack_data[channel] <= taken[channel] ? word[channel] : 48'h0;
    end
  endfunction

  function automatic void drive_status();
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (status_interval > 0 && cycle % status_interval == 10 * carrier) status_pending[carrier] = status_rate[carrier];
      if (status_pending[carrier] >= 0) begin
        sts_valid[carrier] <= 1'b1;
        sts_rate[carrier] <= 8'(status_pending[carrier]);
        status_pending[carrier] = -1;
      end else begin
        sts_valid[carrier] <= 1'b0;
      end
    end
  endfunction

  // directed ack words, placed at the edge that samples them

  function automatic void ack_at(longint sample_cycle, int channel, bit loss, int base_seq, logic [31:0] bitmap);
    directed_due.push_back(sample_cycle);
    directed_channel.push_back(channel);
    directed_word.push_back({3'b000, loss, 12'(base_seq), bitmap});
  endfunction

  // test hooks on ingress, for acks placed against an allocation
  int hook_kind = 0;
  int hook_count = 0;

  function automatic void ingress_hook();
    int index;
    int position;
    index = (model.blocks.size() > 0) ? model.blocks.size() - 1 : 0;
    position = (model.blocks.size() > 0) ? model.blocks[index].words : 0;
    if (pick_check && position == PAYLOAD_WORDS) pick_complete(index);
    if (hook_kind == 1 && position == 25 && window > 0) begin
      int victim;
      int offset;
      victim = index + 1 - window;
      if (victim >= 0 && model.blocks[victim].seq >= 0 && hook_count < 9) begin
        offset = hook_count - 4;
        if (is_withheld(model.blocks[victim].seq)) begin
          ack_at(cycle + 5 + offset, hook_count % 4, 1'b0, model.blocks[victim].seq, 32'h1);
          hook_count++;
        end
      end
    end
  endfunction

  function automatic bit is_withheld(int seq);
    foreach (fate_seq[index_fate])
      if (fate_seq[index_fate] == seq && fate_kind[index_fate] == FATE_LOSE_SILENT) return 1'b1;
    return 1'b0;
  endfunction

  // ring node driver and monitor

  class ring_frame;
    logic [7:0] bytes[6];
    logic [7:0] reply[6];
    longint sample_cycle;
    int gap_after[6];
    int received;
    bit discard;
    bit lost;
    bit done;
  endclass

  ring_frame ring_queue[$];
  ring_frame ring_sending;
  int ring_byte_index = 0;
  int ring_gap = 0;
  ring_frame ring_expect_frame[longint];
  int ring_expect_byte[longint];
  int ring_edges_since_release = 0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (!rst_ring_n) begin
      ring_edges_since_release = 0;
      if (ring_out_valid && ring_cycle > 1 && $realtime != ring_reset_time)
        fail("ring_out_valid is high while the ring is in reset");
    end else begin
      ring_edges_since_release++;
      ring_sample();
    end
    ring_drive();
  end

  function automatic void ring_sample();
    if (ring_expect_frame.exists(ring_cycle)) begin
      ring_frame frame;
      int byte_index;
      frame = ring_expect_frame[ring_cycle];
      byte_index = ring_expect_byte[ring_cycle];
      ring_expect_frame.delete(ring_cycle);
      ring_expect_byte.delete(ring_cycle);
      if (frame.lost) begin
        if (ring_out_valid && byte_index == 0) frame.done = 1'b1;
        return;
      end
      if (frame.discard) begin
        if (ring_out_valid) fail($sformatf("ring frame sampled %0d cycles after ring reset should be discarded",
                                            ring_edges_since_release - 2));
        if (byte_index == 5) frame.done = 1'b1;
        return;
      end
      if (!ring_out_valid) begin
        fail($sformatf("ring byte %0d of a frame did not leave 2 cycles after it entered", byte_index));
        frame.lost = 1'b1;
        frame.done = 1'b1;
        return;
      end
      frame.reply[byte_index] = ring_out_data;
      if (byte_index == 5) begin
        frame.done = 1'b1;
        ring_check_reply(frame);
      end
    end else if (ring_out_valid) begin
      fail("ring_out_valid is high with no byte entering 2 cycles before");
    end
  endfunction

  function automatic void ring_check_reply(ring_frame frame);
    logic [1:0] op;
    logic [5:0] hop;
    op = frame.bytes[0][7:6];
    hop = frame.bytes[0][5:0];
    if (op[1] || hop != 0) begin
      logic [7:0] expected[6];
      expected = frame.bytes;
      if (!op[1]) expected[0] = {op, hop - 6'd1};
      for (int index_byte = 0; index_byte < 6; index_byte++)
        if (frame.reply[index_byte] !== expected[index_byte])
          fail($sformatf("forwarded ring frame byte %0d is %02h, expected %02h", index_byte,
                         frame.reply[index_byte], expected[index_byte]));
    end else begin
      if (frame.reply[0] !== {~op[0] ? 2'b10 : 2'b11, 6'd0})
        fail($sformatf("ring response byte 0 is %02h for a request with op %0d", frame.reply[0], op));
      if (frame.reply[1] !== frame.bytes[1])
        fail($sformatf("ring response carries address %02h, the request %02h", frame.reply[1], frame.bytes[1]));
      if (op[0])
        for (int index_byte = 2; index_byte < 6; index_byte++)
          if (frame.reply[index_byte] !== frame.bytes[index_byte])
            fail($sformatf("write response data byte %0d is %02h, written %02h", index_byte,
                           frame.reply[index_byte], frame.bytes[index_byte]));
    end
  endfunction

  function automatic void ring_drive();
    if (ring_gap > 0) begin
      ring_gap--;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      return;
    end
    if (ring_sending == null && ring_queue.size() > 0) begin
      ring_sending = ring_queue.pop_front();
      ring_byte_index = 0;
    end
    if (ring_sending != null) begin
      longint sample_cycle;
      sample_cycle = ring_cycle + 1;
      if (ring_byte_index == 0) begin
        ring_sending.sample_cycle = sample_cycle;
        ring_sending.discard = rst_ring_n && ring_edges_since_release + 1 <= 3 || !rst_ring_n;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_sending.bytes[ring_byte_index];
      ring_expect_frame[sample_cycle + 2] = ring_sending;
      ring_expect_byte[sample_cycle + 2] = ring_byte_index;
      ring_gap = ring_sending.gap_after[ring_byte_index];
      ring_byte_index++;
      if (ring_byte_index == 6) ring_sending = null;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  endfunction

  // frames in flight through a ring reset are lost
  function automatic void ring_lose_in_flight();
    foreach (ring_expect_frame[sample_cycle]) ring_expect_frame[sample_cycle].lost = 1'b1;
    if (ring_sending != null) ring_sending.lost = 1'b1;
  endfunction

  task automatic ring_send(logic [7:0] byte0, logic [7:0] address, logic [31:0] data, output ring_frame frame);
    frame = new();
    frame.bytes[0] = byte0;
    frame.bytes[1] = address;
    frame.bytes[2] = data[7:0];
    frame.bytes[3] = data[15:8];
    frame.bytes[4] = data[23:16];
    frame.bytes[5] = data[31:24];
    frame.received = 0;
    foreach (frame.gap_after[index_byte]) frame.gap_after[index_byte] = 0;
    frame.discard = 1'b0;
    frame.lost = 1'b0;
    frame.done = 1'b0;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(ring_frame frame);
    int guard;
    guard = 0;
    while (!frame.done && guard < 200) begin
      @(posedge clk_ring);
      guard++;
    end
    if (!frame.done) fail("ring frame never completed");
  endtask

  task automatic ring_read(int address, output logic [31:0] data);
    ring_frame frame;
    ring_send(8'h00, 8'(address), 32'h0, frame);
    ring_wait(frame);
    data = {frame.reply[5], frame.reply[4], frame.reply[3], frame.reply[2]};
    if (frame.lost || frame.discard) data = 'x;
    if (inject == "counter" && address == 'h50) data = data + 1;
  endtask

  task automatic ring_write(int address, logic [31:0] data);
    ring_frame frame;
    ring_send(8'h40, 8'(address), data, frame);
    ring_wait(frame);
    if (!frame.lost && !frame.discard) model.ring_write(address, data, cycle - 30, cycle + 600);
  endtask

  task automatic ring_expect(int address, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_ingress_done();
    int guard;
    guard = 0;
    while ((ingress_words_left > 0 || igr_tvalid) && guard < 400000) begin
      @(posedge clk_core);
      guard++;
    end
  endtask

  task automatic wait_tready();
    int guard;
    guard = 0;
    while (!igr_tready && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (!igr_tready) fail("igr_tready never rose after the reset");
  endtask

  // traffic helpers

  task automatic offer_blocks(int blocks, int duty);
    ingress_duty = duty;
    ingress_words_left += blocks * PAYLOAD_WORDS;
  endtask

  task automatic send_blocks(int blocks, int duty);
    offer_blocks(blocks, duty);
    wait_ingress_done();
  endtask

  function automatic void set_rate(int carrier, int rate);
    status_rate[carrier] = rate;
    status_pending[carrier] = rate;
  endfunction

  function automatic void set_ready(int carrier, int rate);
    ready_rate[carrier] = rate;
  endfunction

  function automatic void far_end_setup(int carrier, int round_trip, int jitter, int batch, int straddle, int stale);
    far_end[carrier].round_trip = round_trip;
    far_end[carrier].jitter = jitter;
    far_end[carrier].batch = batch;
    far_end[carrier].straddle = straddle;
    far_end[carrier].stale_permille = stale;
  endfunction

  function automatic void lose(int seq, int attempt, fate_t kind);
    fate_seq.push_back(seq & 12'hfff);
    fate_attempt.push_back(attempt);
    fate_kind.push_back(kind);
  endfunction

  function automatic bit far_ends_idle();
    for (int carrier = 0; carrier < 4; carrier++) if (!far_end[carrier].idle()) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++) if (current_packet[lane] != null) return 1'b0;
    return 1'b1;
  endfunction

  // resets

  task automatic core_reset_pulse(real length_ns);
    bit overlap;
    overlap = !rst_ring_n;
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    core_edges_since_release = 0;
    end_packets_at_reset();
    tready_fall_pending = 1'b0;
    tready_may_be_low = 1'b1;
    tready_seen_high = 1'b0;
    model.core_reset(cycle, 1'b0);
    ingress_words_left = ((ingress_words_left + PAYLOAD_WORDS - 1) / PAYLOAD_WORDS) * PAYLOAD_WORDS;
    #(RESET_SETTLE_NS);
    check_core_ports_in_reset();
    #(length_ns - RESET_SETTLE_NS);
    overlap |= !rst_ring_n;
    joint_reset = overlap;
    if (overlap) model.epoch_kind = EPOCH_JOINT;
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_reset_time = $realtime;
    rst_ring_n = 1'b0;
    ring_reset_cycle = cycle;
    tready_fall_pending = rst_core_n;
    tready_may_be_low = 1'b1;
    tready_seen_high = 1'b0;
    ring_lose_in_flight();
    model.ring_reset(cycle, cycle + 2000);
    if (!rst_core_n) joint_reset = 1'b1;
    #(RESET_SETTLE_NS);
    check_ring_port_in_reset();
    #(length_ns - RESET_SETTLE_NS);
    rst_ring_n = 1'b1;
  endtask

  // both resets clear asynchronously, so the ports must show their reset
  // values just after the assertion, whether or not a clock edge has come
  function automatic void check_core_ports_in_reset();
    logic ready;
    ready = igr_tready;
    if (inject == "reset_ports") ready = 1'b1;
    if (ready !== 1'b0) fail($sformatf("igr_tready is %b just after rst_core_n fell", ready));
    for (int lane = 0; lane < 4; lane++)
      if (egr_tvalid[lane] !== 1'b0) fail($sformatf("egr%0d_tvalid is %b just after rst_core_n fell", lane, egr_tvalid[lane]));
  endfunction

  function automatic void check_ring_port_in_reset();
    logic valid;
    valid = ring_out_valid;
    if (inject == "reset_ports") valid = 1'b1;
    if (valid !== 1'b0) fail($sformatf("ring_out_valid is %b just after rst_ring_n fell", valid));
  endfunction

  // a packet ends at the core reset, which may come with the core clock stopped
  function automatic void end_packets_at_reset();
    foreach (accept_cycle[slot]) accept_cycle[slot] = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (current_packet[lane] != null) begin
        current_packet[lane].cut = 1'b1;
        current_packet[lane] = null;
      end
      word_held[lane] = 1'b0;
      gap_run[lane] = 0;
    end
  endfunction

  // clk_core stops low after its current high phase
  task automatic core_clock_stop();
    core_clock_run = 1'b0;
    wait (!clk_core);
  endtask

  // exactly this many rising edges of clk_core, then stopped again
  task automatic core_clock_step(int edges);
    repeat (edges) begin
      core_clock_run = 1'b1;
      @(posedge clk_core);
      core_clock_run = 1'b0;
    end
    wait (!clk_core);
  endtask

  task automatic core_clock_start();
    core_clock_run = 1'b1;
  endtask

  task automatic ring_clock_stop();
    ring_clock_run = 1'b0;
    wait (!clk_ring);
  endtask

  // both resets from power-up or from a running state, overlapping
  task automatic joint_reset_pulse(real length_ns, real stagger_ns);
    fork
      ring_reset_pulse(length_ns);
      begin
        #(stagger_ns);
        core_reset_pulse(length_ns);
      end
    join
    joint_reset = 1'b1;
    model.epoch_kind = EPOCH_JOINT;
    for (int carrier = 0; carrier < 4; carrier++) far_end[carrier].forget();
  endtask

  // common start: joint reset, block window from the ID register, settings

  task automatic start_up();
    logic [31:0] id;

    // both resets fall after time 0, so that their asynchronous clear acts
    // before the first clock edge whatever state the registers start in
    #1.0;
    joint_reset_pulse(RESET_MIN_NS + 40.0 + real'(random.below(40)), 0.0);
    wait_ring_cycles(5);
    ring_read(ADDR_ID, id);
    window = id[7:0];
    model.window = window;
    if (id[31:8] !== 24'h454101) fail($sformatf("ID reads %08h", id));
    if (!(window == 96 || window == 112 || window == 128)) begin
      fail($sformatf("block window %0d read from ID is not 96, 112 or 128", window));
      finish_run();
    end
    note($sformatf("test %s, seed %0d, block window %0d, clk_ring phase %0.3f ns", test_name, seed, window,
                   ring_phase_ns));
  endtask

  task automatic send_rates();
    for (int carrier = 0; carrier < 4; carrier++) status_pending[carrier] = status_rate[carrier];
    wait_cycles(20);
  endtask

  // end of a run: let everything settle, acknowledge what is left, read counters

  task automatic drain_and_check(bit check_counters);
    longint quiet_since;
    longint limit;
    int timeout_wait;
    drain_mode = 1'b1;
    drain_start = cycle;
    wait_ingress_done();
    for (int lane = 0; lane < 4; lane++) begin
      ready_hold[lane] = 1'b0;
      hold_word[lane] = -1;
      ready_rate[lane] = 256;
    end
    timeout_wait = model.timeout_high(cycle) + 4 * window + 400;
    quiet_since = cycle;
    limit = cycle + 3 * timeout_wait + 20000;
    while (cycle < limit) begin
      @(posedge clk_core);
      if (!lanes_idle() || !far_ends_idle() || directed_due.size() > 0 || igr_tvalid) quiet_since = cycle;
      if (cycle - quiet_since > 64 && all_acknowledged()) break;
      if (cycle - quiet_since > timeout_wait) break;
    end

    // every packet ends with tlast, an aborted one with the abort word
    for (int lane = 0; lane < 4; lane++)
      if (current_packet[lane] != null || inject == "open_packet" && lane == 3)
        fail($sformatf("egr%0d still holds a packet open %0d cycles into the drain, with egr%0d_tready high",
                       lane, cycle - drain_start, lane));
    model.sweep_cycle = cycle;
    sweep_acks();
    wait_cycles(40);
    wait_ns(4000.0);
    model.finish(cycle, 1'b1);
    drain_model_messages();
    if (check_counters) compare_counters();
  endtask

  function automatic bit all_acknowledged();
    foreach (model.blocks[index_block]) begin
      arq_block block;
      block = model.blocks[index_block];
      if (block.acks.size() == 0 && block.reuse_cycle == NEVER) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic sweep_acks();
    int first;
    int count;
    if (model.blocks.size() == 0 || !model.epoch_start_known) return;
    count = model.blocks.size();
    first = (count > window + 32) ? count - window - 32 : 0;
    for (int index_block = first; index_block < count; index_block += 32) begin
      logic [31:0] bitmap;
      bitmap = '1;
      if (count - index_block < 32) bitmap = (32'h1 << (count - index_block)) - 1;
      ack_at(cycle + 2 + (index_block - first) / 32, 0, 1'b0, (model.epoch_start_seq + index_block) & 12'hfff, bitmap);
    end
    wait_cycles(8 + (count - first) / 32);
  endtask

  longint counter_value[COUNTERS];

  task automatic compare_counters();
    logic [31:0] value;
    logic [31:0] status;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      int address;
      address = (counter <= CNT_TIMEOUTS) ? 'h40 + 4 * counter : 'h44 + 4 * counter;
      ring_read(address, value);
      counter_value[counter] = value;
      if (value < model.counter_low[counter] || value > model.counter_high[counter])
        fail($sformatf("%s reads %0d, the model allows %0d to %0d", counter_name(counter), value,
                       model.counter_low[counter], model.counter_high[counter]));
    end
    // every applied report or timeout resends or gives up, unless an ack or a
    // drop meets it on its way
    begin
      longint triggers;
      longint outcomes;
      triggers = counter_value[CNT_LOSSES] + counter_value[CNT_TIMEOUTS];
      outcomes = counter_value[CNT_RESENDS] + counter_value[CNT_GIVEUPS];
      if (outcomes > triggers || triggers - outcomes > model.trigger_slack)
        fail($sformatf("RESENDS %0d + GIVEUPS %0d against LOSSES %0d + TIMEOUTS %0d, %0d of them may meet a release",
                       counter_value[CNT_RESENDS], counter_value[CNT_GIVEUPS], counter_value[CNT_LOSSES],
                       counter_value[CNT_TIMEOUTS], model.trigger_slack));
    end
    if (counter_value[CNT_ACKED] + counter_value[CNT_DROPS] + counter_value[CNT_GIVEUPS] != counter_value[CNT_BLOCKS_IN])
      fail($sformatf("ACKED %0d + DROPS %0d + GIVEUPS %0d differ from BLOCKS_IN %0d with the window empty",
                     counter_value[CNT_ACKED], counter_value[CNT_DROPS], counter_value[CNT_GIVEUPS],
                     counter_value[CNT_BLOCKS_IN]));
    ring_read(ADDR_STATUS, status);
    if (model.epoch_start_known && status[11:0] != 12'((model.epoch_start_seq + model.blocks.size()) & 12'hfff))
      fail($sformatf("STATUS next sequence is %0d, expected %0d", status[11:0],
                     (model.epoch_start_seq + model.blocks.size()) & 12'hfff));
    if (status[17:16] !== 2'b01) fail($sformatf("STATUS reads %08h at the end, expected the file held and no hold-off",
                                                status));
    $display("counters: BLOCKS_IN %0d RESENDS %0d DROPS %0d GIVEUPS %0d ACKED %0d LOSSES %0d TIMEOUTS %0d SENT %0d %0d %0d %0d",
             counter_value[0], counter_value[1], counter_value[2], counter_value[3], counter_value[4],
             counter_value[5], counter_value[6], counter_value[7], counter_value[8], counter_value[9],
             counter_value[10]);
  endtask

  function automatic int count_attempts(int seq);
    arq_block block;
    block = model.block_by_seq(seq);
    if (block == null) return -1;
    return block.packets.size();
  endfunction

  function automatic int last_attempt_of(int seq);
    arq_block block;
    block = model.block_by_seq(seq);
    if (block == null) return -2;
    return block.last_attempt();
  endfunction

  function automatic int carrier_of(int index);
    if (index >= model.blocks.size() || model.blocks[index].packets.size() == 0) return -1;
    return model.blocks[index].packets[0].lane;
  endfunction

  function automatic int seq_of(int index);
    return (model.epoch_start_seq + index) & 12'hfff;
  endfunction

  function automatic void print_gaps();
    $display("egress gaps inside packets: %0d, %0d cycles in all, longest %0d cycles", gap_events, gap_cycles, gap_longest);
  endfunction

  // a single block on an idle design goes to the carrier with the smallest
  // link delay, so it shows which LINK_DELAY values the core holds
  task automatic probe_pick(int expected_carrier, string what);
    int index;
    int carrier;
    wait_cycles(300);
    index = model.blocks.size();
    send_blocks(1, 256);
    for (int guard = 0; guard < 300 && carrier_of(index) < 0; guard++) @(posedge clk_core);
    carrier = carrier_of(index);
    if (carrier != expected_carrier)
      fail($sformatf("%s: an isolated block went to carrier %0d, expected %0d", what, carrier, expected_carrier));
  endtask


  // tests

  // a comma-separated list runs its tests one after the other, each from its
  // own joint reset, so that the sign-off's twelve runs can carry more cases
  task automatic run_tests();
    string names[$];
    int from;
    from = 0;
    for (int index_char = 0; index_char <= test_name.len(); index_char++)
      if (index_char == test_name.len() || test_name[index_char] == ",") begin
        names.push_back(test_name.substr(from, index_char - 1));
        from = index_char + 1;
      end
    foreach (names[index_name]) begin
      if (index_name > 0) clear_bench_state();
      test_start_ns = $realtime;
      run_test(names[index_name]);
    end
  endtask

  function automatic void clear_bench_state();
    drain_model_messages();
    ingress_words_left = 0;
    ingress_duty = 256;
    ingress_force_valid = 1'b0;
    measure_on = 1'b0;
    latency_measure = 1'b0;
    pick_check = 1'b0;
    hook_kind = 0;
    hook_count = 0;
    drain_mode = 1'b0;
    drain_start = NEVER;
    duplicate_permille = 0;
    stale_word_permille = 0;
    status_interval = 0;
    late_seq.delete();
    late_delay = 0;
    fate_seq.delete();
    fate_attempt.delete();
    fate_kind.delete();
    lose_every = 0;
    lose_second_every = 0;
    silent_every = 0;
    test_mode = 1'b0;
    core_clock_run = 1'b1;
    ring_clock_run = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      ready_rate[lane] = 256;
      ready_accumulator[lane] = 0;
      ready_hold[lane] = 1'b0;
      hold_last_word[lane] = 1'b0;
      hold_word[lane] = -1;
      status_rate[lane] = 64;
      status_pending[lane] = -1;
      idle_from[lane].delete();
      idle_until[lane].delete();
      lane_idle_from[lane] = 0;
      model.rate_zero_since[lane] = NEVER;
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "wrap": test_wrap();
      "giveup": test_giveup();
      "stall": test_stall();
      "loss": test_loss();
      "roundtrip": test_roundtrip();
      "collide": test_collide();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "joint_reset": test_joint_reset();
      "reset_order": test_reset_order();
      "queue_edge": test_queue_edge();
      "loss_reuse": test_loss_reuse();
      "overwrite": test_overwrite();
      "send_time": test_send_time();
      "new_before_resend": test_new_before_resend();
      "bank_round_robin": test_bank_round_robin();
      "timeout_bits": test_timeout_bits();
      "report_meets_timeout": test_report_meets_timeout();
      "config_transfer": test_config_transfer();
      "rate_bits": test_rate_bits();
      "link_bits": test_link_bits();
      "deep_retry": test_deep_retry();
      "abort_lanes": test_abort_lanes();
      "held_clock_lanes": test_held_clock_lanes();
      "base_wrap_1": test_base_wrap(0);
      "base_wrap_2": test_base_wrap(1);
      "base_wrap_3": test_base_wrap(2);
      "base_wrap_4": test_base_wrap(3);
      "base_wrap_5": test_base_wrap(4);
      "timeout_carriers": test_timeout_carriers();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic test_workload();
    int link_delay[4] = '{60, 90, 120, 150};
    int rate[4] = '{120, 100, 88, 76};
    real words_per_cycle;
    start_up();

    // half the span of the window: a block lost without a report is resent
    // before its slot is reused, and the timeout stays above the round trip
    // with queueing
    ring_write(ADDR_TIMEOUT_BASE, window * PAYLOAD_WORDS / 2);

    // a short decay keeps every loss level below 4, so the timeout stays at
    // TIMEOUT_BASE and only the blocks lost without a report time out
    ring_write(ADDR_DECAY, 256);
    for (int carrier = 0; carrier < 4; carrier++) begin
      ring_write(ADDR_LINK_DELAY0 + 4 * carrier, link_delay[carrier]);
      far_end_setup(carrier, 2 * link_delay[carrier] + 40, 24, 8, 6, 100);
      status_rate[carrier] = rate[carrier];
      set_ready(carrier, rate[carrier]);
    end
    status_interval = 2000;
    duplicate_permille = 100;
    stale_word_permille = 20;
    lose_every = 7;
    silent_every = 5;
    lose_second_every = 4;
    wait_tready();
    send_rates();

    measure_on = 1'b1;
    send_blocks(240, 256);
    measure_on = 1'b0;
    drain_and_check(1'b1);

    // every block lost without a report timed out at TIMEOUT_BASE, since the
    // loss levels stay below 4, and was resent within the scan time
    foreach (model.blocks[index_block]) begin
      arq_block block;
      longint timeout;
      block = model.blocks[index_block];
      timeout = window * PAYLOAD_WORDS / 2;
      if (!((block.seq * 37 + 11) % lose_every == 0 && (block.seq * 13 + 5) % silent_every == 0)) continue;
      if (block.packets.size() > 0 && block.packets[0].finish >= drain_start) continue;
      if (block.packets.size() < 2) begin
        fail($sformatf("sequence %0d lost without a report was not resent", block.seq));
      end else if (block.packets[1].first_visible - block.last_word_cycle < timeout + 1) begin
        fail($sformatf("sequence %0d completed at cycle %0d and was resent at %0d, before its timeout of %0d",
                       block.seq, block.last_word_cycle, block.packets[1].first_visible, timeout));
      end else if (lane_idle_between(block.packets[1].lane, model.timeout_deadline(block.packets[0].first_visible),
                                     block.packets[1].first_visible)) begin
        fail($sformatf("sequence %0d first sent at %0d was resent at %0d, although egr%0d stood idle for %0d cycles after its timeout was due at %0d",
                       block.seq, block.packets[0].first_visible, block.packets[1].first_visible, block.packets[1].lane,
                       idle_limit, model.timeout_deadline(block.packets[0].first_visible)));
      end
    end

    words_per_cycle = real'(measure_words) / real'(measure_last - measure_first + 1);
    if (measure_stalls != 0) fail($sformatf("ingress stalled for %0d cycles", measure_stalls));
    if (words_per_cycle < 1.0) fail($sformatf("ingress took %0.4f words per cycle", words_per_cycle));
    $display("measured over cycles %0d to %0d: %0d words accepted, %0d resent packets, %0d aborted",
             measure_first, measure_last, measure_words, resent_packets, aborted_packets);
    print_gaps();
    $display("FIGURE words_per_cycle %0.4f", words_per_cycle);
    $display("FIGURE stall_cycles %0d", measure_stalls);
    $display("FIGURE resend_permille %0d", (resent_packets * 1000) / counter_value[CNT_BLOCKS_IN]);
  endtask

  task automatic test_latency();
    start_up();
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 60, 8, 1, 0, 0);
      status_rate[carrier] = 255;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();
    latency_measure = 1'b1;
    for (int block = 0; block < 16; block++) begin
      send_blocks(1, 256);
      wait_cycles(40 + random.below(100));
    end
    for (int burst = 0; burst < 2; burst++) begin
      send_blocks(6, 256);
      wait_cycles(300);
    end
    latency_measure = 1'b0;

    // carrier pick: blocks far enough apart that each is queued before the next
    // completes, with unequal rates and link delays, then unavailable carriers
    begin
      int rate[4] = '{200, 120, 60, 30};
      int link[4] = '{0, 20, 0, 50};
      for (int carrier = 0; carrier < 4; carrier++) begin
        ring_write(ADDR_LINK_DELAY0 + 4 * carrier, link[carrier]);
        pick_link[carrier] = link[carrier];
        set_rate(carrier, rate[carrier]);
      end
      wait_cycles(1000);
      pick_check = 1'b1;
      send_blocks(24, 256);
      pick_check = 1'b0;
      wait_cycles(1500);
      // equal link delays, and each carrier at each rate in turn, so that the
      // block time of every carrier decides picks
      for (int carrier = 0; carrier < 4; carrier++) begin
        ring_write(ADDR_LINK_DELAY0 + 4 * carrier, 0);
        pick_link[carrier] = 0;
      end
      wait_cycles(600);

      // then one fast and one slow carrier, so that the fast one takes block
      // after block and its backlog decides; every rate 0 comes last, since the
      // interface gives no block time for rate 0 and the backlog that carrier 0
      // then takes is not known
      for (int round = 0; round < 11; round++) begin
        int mixed[4] = '{100, 60, 160, 255};
        for (int carrier = 0; carrier < 4; carrier++) begin
          if (round < 4) set_rate(carrier, mixed[(carrier + round) % 4]);
          else if (round < 8) set_rate(carrier, (carrier == round - 4) ? 255 : (carrier == (round - 3) % 4) ? 40 : 0);
          else set_rate(carrier, (round == 8 && carrier == 2) ? 90 : (round == 9 && carrier == 3) ? 255 : 0);
        end
        wait_cycles(60);
        pick_check = 1'b1;
        send_blocks((round < 4) ? 16 : (round < 8) ? 8 : 6, 256);
        pick_check = 1'b0;
        wait_cycles(1500);
      end

      // rate 1 on carrier 0 alone: each block adds 8192 cycles, so the backlog
      // saturates, and a carrier that then becomes available takes the next blocks
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 0) ? 1 : 0);
      wait_cycles(60);
      pick_check = 1'b1;
      send_blocks(136, 200);
      set_rate(1, 255);
      wait_cycles(60);
      send_blocks(4, 256);
      pick_check = 1'b0;
      wait_cycles(300);
      note($sformatf("carrier pick checked on %0d blocks", pick_checked));
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 255);
    end
    drain_and_check(1'b1);
    $display("latency of %0d new blocks, counted to the edge that samples word 0", latency_count);
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  // sequence wrap with acks that span it and start before the window base
  task automatic test_wrap();
    int start_seq;
    int held[$];
    start_up();
    start_seq = 4070;
    ring_write(ADDR_START_SEQ, start_seq);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 200, 40, 4, 8, 200);
      status_rate[carrier] = 100;
      set_ready(carrier, 100);
    end
    duplicate_permille = 100;
    stale_word_permille = 30;
    held = '{4080, 4081, 4082, 4083};
    late_seq = held;
    late_delay = 2500;
    lose(2, 0, FATE_LOSE_REPORT);
    lose(9, 0, FATE_LOSE_REPORT);
    lose(4093, 0, FATE_LOSE_REPORT);
    wait_tready();
    send_rates();
    offer_blocks(window + 40, 256);

    // ack from before the wrap into the blocks after it
    while (!(model.blocks.size() >= 60)) @(posedge clk_core);
    wait_cycles(200);
    begin
      logic [31:0] bitmap;
      bitmap = 0;
      for (int bit_index = 4; bit_index < 32; bit_index++) begin
        int seq;
        seq = (4080 + bit_index) & 12'hfff;
        if (seq != 2 && seq != 9 && seq != 4093 && count_attempts(seq) > 0) bitmap[bit_index] = 1'b1;
      end
      ack_at(cycle + 2, 2, 1'b0, 4080, bitmap);
      wait_cycles(20);

      // starts ten before the window base, which is still 4080
      ack_at(cycle + 2, 1, 1'b0, 4070, bitmap << 10 | 32'h3ff);
      wait_cycles(20);

      // beyond the next sequence: must be ignored
      ack_at(cycle + 2, 3, 1'b0, (model.epoch_start_seq + model.blocks.size() + 6) & 12'hfff, 32'hffff_ffff);
      wait_cycles(40);

      // one before the base, naming only the base block through bit 1
      ack_at(cycle + 2, 0, 1'b0, 4079, 32'h0000_0002);
      wait_cycles(40);

      // releases the other held blocks from an ack that starts 5 before them
      ack_at(cycle + 2, 0, 1'b0, 4075, 32'h0000_01c0);
    end
    wait_ingress_done();

    // the resend queue across the slot wrap: one block stays outstanding at the
    // window base while the next W - 1 blocks, which take every other slot, are
    // each reported lost once, and with the lanes idle every resend leaves at
    // once. The base block is put in the last slot on the assumption that the
    // slot counter starts at 0 after a joint reset; from any other start the
    // case holds with fewer slots behind the base.
    ring_write(ADDR_TIMEOUT_BASE, 30000);
    wait_cycles(3000);
    sweep_acks();
    wait_cycles(200);
    send_blocks((window - 1 - model.blocks.size() % window) % window, 256);
    wait_cycles(1000);
    sweep_acks();
    wait_cycles(200);
    begin
      int base_index;
      base_index = model.blocks.size();
      lose(seq_of(base_index), -1, FATE_LOSE_SILENT);
      for (int index = 1; index < window; index++) lose(seq_of(base_index + index), 0, FATE_LOSE_REPORT);
      for (int index = 0; index < window; index++) begin
        send_blocks(1, 256);
        wait_cycles(60);
      end
      wait_cycles(1000);
      for (int index = 1; index < window; index++) begin
        arq_block block;
        block = model.blocks[base_index + index];
        if (block.losses.size() == 0 || block.packets.size() < 2)
          fail($sformatf("sequence %0d behind the window base was not resent after its loss report", block.seq));
        else if (block.packets[1].first_visible - block.losses[0] > 64)
          fail($sformatf("sequence %0d behind the window base was resent %0d cycles after its loss report with the lanes idle",
                         block.seq, block.packets[1].first_visible - block.losses[0]));
      end
      ack_at(cycle + 2, 0, 1'b0, seq_of(base_index), 32'h1);
      ring_write(ADDR_TIMEOUT_BASE, 3072);
    end
    drain_and_check(1'b1);
    foreach (held[index_held])
      if (count_attempts(held[index_held]) < 1) fail($sformatf("sequence %0d was never sent", held[index_held]));
    if (last_attempt_of(2) < 1 || last_attempt_of(9) < 1 || last_attempt_of(4093) < 1)
      fail("a block reported lost across the wrap was not resent");
  endtask

  // one block lost on every attempt until its retry limit, then acks of later blocks
  task automatic test_giveup();
    int lost_index;
    int lost_seq;
    int reused_seq;
    start_up();
    ring_write(ADDR_RETRY_BASE, 2);
    ring_write(ADDR_DECAY, 0);
    ring_write(ADDR_TIMEOUT_BASE, 6000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 150, 20, 4, 4, 50);
      status_rate[carrier] = 110;
      set_ready(carrier, 110);
    end
    wait_tready();
    send_rates();

    // exact retry limits: all traffic on one carrier, two blocks lost on every
    // attempt, carrier 1 last so that it follows the events of the others
    ring_write(ADDR_RETRY_BASE, 1);
    for (int order = 0; order < 4; order++) begin
      int carrier;
      int expected[2] = '{2, 3};
      carrier = (order == 3) ? 1 : (order == 0) ? 0 : order + 1;
      for (int other = 0; other < 4; other++) set_rate(other, (other == carrier) ? 128 : 0);
      wait_cycles(60);
      for (int block = 0; block < 2; block++) begin
        int index;
        index = model.blocks.size();
        lose(seq_of(index), -1, FATE_LOSE_REPORT);
        send_blocks(1, 256);
        wait_cycles(1500);
        if (count_attempts(seq_of(index)) != expected[block])
          fail($sformatf("carrier %0d: block %0d lost on every attempt was sent %0d times, expected %0d at retry base 1",
                         carrier, block, count_attempts(seq_of(index)), expected[block]));
      end
    end

    // timeouts: every carrier is at loss level 4 to 7 now, so the timeout is 3/4 of
    // TIMEOUT_BASE, and each takes effect within 4 * W cycles of falling due
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 110);
    ring_write(ADDR_TIMEOUT_BASE, 600);
    wait_cycles(600);
    begin
      int index;
      index = model.blocks.size();
      lose(seq_of(index), 0, FATE_LOSE_SILENT);
      lose(seq_of(index), 1, FATE_LOSE_SILENT);
      send_blocks(1, 256);
      wait_cycles(2 * (600 + 4 * window) + 400);
      // twenty more that time out together, each within the scan time
      begin
        int batch;
        batch = model.blocks.size();
        for (int more = 0; more < 20; more++) lose(seq_of(batch + more), 0, FATE_LOSE_SILENT);
        send_blocks(20, 256);
        wait_cycles(600 + 4 * window + 800);
        for (int more = 0; more < 20; more++) begin
          arq_block block;
          block = model.blocks[batch + more];
          // queued no earlier than its completion and no later than its first
          // send; the batch's own timeouts take the loss levels to 8 and over, so
          // the timeout is between 300 and 450
          if (block.packets.size() < 2) begin
            fail($sformatf("sequence %0d lost once without a report was not resent", block.seq));
          end else if (block.packets[1].first_visible - block.last_word_cycle < 300 + 1
                       || block.packets[1].first_visible - block.packets[0].first_visible > 450 + 4 * window + 400) begin
            fail($sformatf("sequence %0d completed at cycle %0d, first sent at %0d, resent at %0d: the timeout is 300 to 450 and the scan %0d",
                           block.seq, block.last_word_cycle, block.packets[0].first_visible, block.packets[1].first_visible,
                           4 * window));
          end
        end
      end
      if (model.blocks[index].packets.size() != 3) begin
        fail($sformatf("a block lost twice without reports was sent %0d times, expected 3",
                       model.blocks[index].packets.size()));
      end else begin
        for (int attempt = 1; attempt < 3; attempt++) begin
          longint delay;
          delay = model.blocks[index].packets[attempt].first_visible - model.blocks[index].packets[attempt - 1].first_visible;
          if (inject == "repick") delay = 450 + 1 + 4 * window + REPICK_CYCLES + 1;
          // each attempt was queued before its word 0 showed, so the timeout,
          // the scan and the re-pick bound the delay between the two
          if (delay < 450 - 8 || delay > 450 + 1 + 4 * window + REPICK_CYCLES)
            fail($sformatf("attempt %0d followed attempt %0d after %0d cycles, the timeout is 450, the scan %0d and the re-pick %0d",
                           attempt, attempt - 1, delay, 4 * window, REPICK_CYCLES));
        end
      end
    end

    // retry base 15 with every loss level at 4 or more: the limit stays at 15,
    // so a reported loss is resent and not given up
    ring_write(ADDR_RETRY_BASE, 15);
    ring_write(ADDR_TIMEOUT_BASE, 6000);
    wait_cycles(600);
    begin
      int index;
      index = model.blocks.size();
      lose(seq_of(index), 0, FATE_LOSE_REPORT);
      send_blocks(1, 256);
      wait_cycles(1200);
      if (last_attempt_of(seq_of(index)) != 1)
        fail($sformatf("sequence %0d reported lost at retry base 15 went up to attempt %0d, expected 1", seq_of(index),
                       last_attempt_of(seq_of(index))));
    end

    // a whole window falls due at once: W blocks are sent and never
    // acknowledged under a long timeout, which is then cut to 100 cycles. At
    // retry base 0, with the loss levels decaying every cycle, each timeout
    // gives its block up, and every block must be timed out within 4 * W cycles
    // of the cut taking effect. Acks sent after that time must release nothing.
    begin
      int first;
      int addresses[2] = '{'h4c, 'h50};
      logic [31:0] counts_before[2];
      logic [31:0] counts_after[2];
      longint giveups;
      longint acked;
      ring_write(ADDR_RETRY_BASE, 0);
      ring_write(ADDR_DECAY, 1);
      ring_write(ADDR_TIMEOUT_BASE, 60000);
      wait_cycles(600);
      first = model.blocks.size();
      for (int index = 0; index < window; index++) lose(seq_of(first + index), -1, FATE_LOSE_SILENT);
      send_blocks(window, 256);
      for (int guard = 0; guard < 1000 && model.blocks[first + window - 1].complete_sends() == 0; guard++)
        @(posedge clk_core);
      wait_cycles(200);
      foreach (addresses[index]) ring_read(addresses[index], counts_before[index]);

      // the cut is in force 32 clk_ring cycles after its frame, and a timeout
      // then needs the decision and release cycles of the carrier unit
      ring_write(ADDR_TIMEOUT_BASE, 100);
      wait_ring_cycles(32);
      wait_cycles(4 * window + DECIDE_CYCLES);
      for (int word = 0; word * 32 < window; word++)
        ack_at(cycle + 2 + word, word, 1'b0, seq_of(first + 32 * word),
               (window - 32 * word >= 32) ? 32'hffff_ffff : (32'h1 << (window - 32 * word)) - 1);
      wait_ring_cycles(140);
      foreach (addresses[index]) ring_read(addresses[index], counts_after[index]);
      giveups = longint'(counts_after[0]) - longint'(counts_before[0]);
      acked = longint'(counts_after[1]) - longint'(counts_before[1]);
      if (inject == "scan_time") acked++;
      if (giveups != window || acked != 0)
        fail($sformatf("%0d blocks timed out together at retry base 0: GIVEUPS +%0d, and acks sent %0d cycles after the timeout cut was in force gave ACKED +%0d",
                       window, giveups, 4 * window + DECIDE_CYCLES, acked));
    end

    ring_write(ADDR_DECAY, 1);
    wait_cycles(200);
    ring_write(ADDR_DECAY, 0);
    ring_write(ADDR_RETRY_BASE, 2);
    ring_write(ADDR_TIMEOUT_BASE, 6000);
    wait_cycles(600);

    lost_index = model.blocks.size() + 4;
    lost_seq = seq_of(lost_index);
    reused_seq = seq_of(lost_index + window);
    lose(lost_seq, -1, FATE_LOSE_REPORT);
    lose(reused_seq, 0, FATE_LOSE_REPORT);
    offer_blocks(window + 60, 256);

    // stale ack for the given-up block once its slot holds the next owner
    while (!(model.blocks.size() > lost_index + window + 2)) @(posedge clk_core);
    wait_cycles(4);
    ack_at(cycle + 2, 1, 1'b0, lost_seq, 32'h1);
    ack_at(cycle + 3, 2, 1'b0, (lost_seq - 3) & 12'hfff, 32'h8);
    wait_ingress_done();
    drain_and_check(1'b1);

    if (last_attempt_of(lost_seq) != 2 || count_attempts(lost_seq) != 3)
      fail($sformatf("sequence %0d was sent %0d times up to attempt %0d, expected attempts 0 to 2 at retry base 2",
                     lost_seq, count_attempts(lost_seq), last_attempt_of(lost_seq)));
    if (counter_value[CNT_GIVEUPS] != 9 + window)
      fail($sformatf("GIVEUPS reads %0d, expected 8 from the retry limit phase, %0d from the timeout cut and 1 from the window phase",
                     counter_value[CNT_GIVEUPS], window));
    if (last_attempt_of(reused_seq) != 1)
      fail($sformatf("sequence %0d in the slot of the given-up block was not resent once after its loss report",
                     reused_seq));
  endtask

  // a carrier that holds tready low for longer than the window covers: first
  // with a timeout longer than the window, so that its blocks are dropped, then
  // with a short one, so that they time out and are picked again
  task automatic test_stall();
    int stalled;
    int stall_cycles;
    int drops_before;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 9000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 120, 20, 4, 4, 50);
      status_rate[carrier] = 128;
      set_ready(carrier, 128);
    end
    lose_every = 6;
    wait_tready();
    send_rates();
    stall_cycles = window * PAYLOAD_WORDS + 800;

    // a short stall fills one lane queue; nothing times out, so every block
    // queued behind it goes out once, with attempt 0
    begin
      int first;
      lose_every = 0;
      first = model.blocks.size();
      offer_blocks(60, 256);
      while (model.blocks.size() < first + 4) @(posedge clk_core);
      ready_hold[3] = 1'b1;
      wait_cycles(1400);
      ready_hold[3] = 1'b0;
      wait_ingress_done();
      wait_cycles(1500);
      for (int index = first; index < first + 60; index++)
        if (model.blocks[index].packets.size() != 1 || model.blocks[index].last_attempt() != 0)
          fail($sformatf("sequence %0d was sent %0d times up to attempt %0d after a short stall", seq_of(index),
                         model.blocks[index].packets.size(), model.blocks[index].last_attempt()));
      lose_every = 6;
    end

    for (int phase = 0; phase < 2; phase++) begin
      int first;
      stalled = (phase == 0) ? 2 : 1;
      first = model.blocks.size();
      offer_blocks(window + 60, 230);
      while (model.blocks.size() < first + 20) @(posedge clk_core);
      ready_hold[stalled] = 1'b1;
      note($sformatf("carrier %0d holds tready low for %0d cycles", stalled, stall_cycles));
      wait_cycles(stall_cycles);
      ready_hold[stalled] = 1'b0;
      wait_ingress_done();
      if (phase == 0) begin
        drops_before = 0;
        foreach (model.blocks[index_block])
          if (model.blocks[index_block].reuse_cycle != NEVER && model.blocks[index_block].first_ack() > model.blocks[index_block].reuse_cycle)
            drops_before++;
        note($sformatf("%0d blocks were reallocated before any ack, %0d packets aborted", drops_before, aborted_packets));
        if (drops_before == 0) fail("no block was dropped behind the stalled carrier");
        ring_write(ADDR_TIMEOUT_BASE, 1000);
        wait_cycles(1500);
      end
    end

    // the last word waits on the port while its block times out: the packet
    // still ends with its CRC word, and no abort word follows it. The wait is
    // one timeout and one scan, so the resend that follows is acknowledged
    // before it can time out too.
    lose_every = 0;
    wait_cycles(3000);
    ring_write(ADDR_DECAY, 1);
    wait_cycles(200);
    ring_write(ADDR_DECAY, 0);
    ring_write(ADDR_TIMEOUT_BASE, 600);
    for (int carrier = 0; carrier < 4; carrier++) far_end_setup(carrier, 60, 4, 1, 0, 0);
    wait_cycles(600);
    for (int carrier = 0; carrier < 4; carrier++) begin
      int index;
      for (int other = 0; other < 4; other++) set_rate(other, (other == carrier) ? 128 : 0);
      wait_cycles(60);
      index = model.blocks.size();
      hold_last_word[carrier] = 1'b1;
      send_blocks(1, 256);
      while (count_attempts(seq_of(index)) < 1) @(posedge clk_core);
      wait_cycles(600 + 4 * window + 50);
      hold_last_word[carrier] = 1'b0;
      wait_cycles(400);
      if (model.blocks[index].complete_sends() == 0 || model.blocks[index].packets[0].aborted
          || model.blocks[index].packets[0].lane != carrier)
        fail($sformatf("sequence %0d held on its last word on carrier %0d did not end with its CRC word",
                       seq_of(index), carrier));
      else if (model.blocks[index].packets.size() < 2)
        fail($sformatf("sequence %0d was not resent after a timeout while its last word waited", seq_of(index)));
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    drain_and_check(1'b1);
    $display("stall: %0d resent packets, %0d aborted packets, DROPS %0d, TIMEOUTS %0d", resent_packets,
             aborted_packets, counter_value[CNT_DROPS], counter_value[CNT_TIMEOUTS]);
  endtask

  // loss reports that must be ignored, and a resend while ingress is idle
  task automatic test_loss();
    int first;
    longint report_cycle;
    int resend_delay;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 16000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 10, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    // reports for blocks whose first attempt is still queued, in rounds of 32
    // blocks that together take every slot
    for (int round = 0; round * 32 < window + 6; round++) begin
      for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b1;
      first = model.blocks.size();
      send_blocks(32, 256);
      wait_cycles(12);
      for (int channel = 0; channel < 4; channel++)
        ack_at(cycle + 2 + round, channel, 1'b1, seq_of(first + 8 * channel), 32'hff);
      wait_cycles(40);
      for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b0;
      wait_cycles(800);
      for (int index = 0; index < 32; index++)
        if (last_attempt_of(seq_of(first + index)) != 0)
          fail($sformatf("sequence %0d was resent after a loss report that came before its first send",
                         seq_of(first + index)));
    end

    // a report while the packet is being sent
    for (int carrier = 0; carrier < 4; carrier++) set_ready(carrier, 12);
    first = model.blocks.size();
    send_blocks(1, 256);
    while (!(count_attempts(seq_of(first)) > 0)) @(posedge clk_core);
    wait_cycles(60);
    ack_at(cycle + 2, 3, 1'b1, seq_of(first), 32'h1);
    for (int carrier = 0; carrier < 4; carrier++) set_ready(carrier, 256);
    wait_cycles(600);
    if (last_attempt_of(seq_of(first)) != 0)
      fail($sformatf("sequence %0d was resent after a loss report that came while it was being sent", seq_of(first)));

    // ack and loss report in one cycle: the ack wins
    first = model.blocks.size();
    lose(seq_of(first), 0, FATE_LOSE_SILENT);
    send_blocks(1, 256);
    while (!(model.blocks[first].complete_sends() > 0)) @(posedge clk_core);
    wait_cycles(20);
    ack_at(cycle + 2, 0, 1'b0, seq_of(first), 32'h1);
    ack_at(cycle + 2, 1, 1'b1, seq_of(first), 32'h1);
    wait_cycles(300);
    if (last_attempt_of(seq_of(first)) != 0)
      fail($sformatf("sequence %0d was resent after an ack and a loss report in one cycle", seq_of(first)));

    // report for a block that is no longer outstanding
    ack_at(cycle + 2, 2, 1'b1, seq_of(first), 32'h1);
    wait_cycles(300);

    // resend with ingress idle on a block boundary
    first = model.blocks.size();
    lose(seq_of(first + 2), 0, FATE_LOSE_REPORT);
    send_blocks(4, 256);
    while (!(model.blocks[first + 2].losses.size() > 0)) @(posedge clk_core);
    report_cycle = model.blocks[first + 2].losses[0];
    wait_cycles(400);
    if (last_attempt_of(seq_of(first + 2)) != 1)
      fail($sformatf("sequence %0d was not resent within 400 cycles of its loss report with ingress idle",
                     seq_of(first + 2)));
    else begin
      resend_delay = int'(model.blocks[first + 2].packets[1].first_visible - report_cycle);
      $display("resend with ingress idle: word 0 on egress %0d cycles after the loss report", resend_delay);
    end

    // resends while ingress pauses in the middle of a block: a lane whose bank
    // is due for the partial block may wait until the source resumes
    first = model.blocks.size();
    for (int index = 0; index < 8; index++) lose(seq_of(first + index), 0, FATE_LOSE_REPORT);
    send_blocks(8, 256);
    ingress_words_left = 12;
    ingress_duty = 256;
    wait_ingress_done();
    wait_cycles(1500);
    begin
      int resent;
      resent = 0;
      for (int index = 0; index < 8; index++) resent += (last_attempt_of(seq_of(first + index)) == 1);
      note($sformatf("%0d of 8 resends went out while ingress paused inside a block", resent));
    end
    ingress_words_left = 18;
    wait_ingress_done();
    wait_cycles(600);
    for (int index = 0; index < 8; index++)
      if (last_attempt_of(seq_of(first + index)) != 1)
        fail($sformatf("sequence %0d was not resent once ingress resumed after a pause inside a block",
                       seq_of(first + index)));

    // the same report repeated in consecutive cycles and on several channels:
    // the first is applied, the rest find the resend queued and are ignored
    first = model.blocks.size();
    for (int index = 0; index < 8; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
    send_blocks(8, 256);
    wait_cycles(200);
    for (int index = 0; index < 8; index++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++)
        ack_at(cycle + 2 + repeat_index, (index + repeat_index) % 4, 1'b1, seq_of(first + index), 32'h1);
      if (index % 2 == 1) ack_at(cycle + 2, (index + 3) % 4, 1'b1, seq_of(first + index), 32'h1);
      wait_cycles(6);
    end
    wait_cycles(400);
    for (int index = 0; index < 8; index++)
      if (last_attempt_of(seq_of(first + index)) != 1)
        fail($sformatf("sequence %0d reported lost three times in a row went up to attempt %0d, expected 1",
                       seq_of(first + index), last_attempt_of(seq_of(first + index))));

    // reports whose bits are four apart, so that one report hands out slots
    // four apart in consecutive cycles
    first = model.blocks.size();
    for (int index = 0; index < 32; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
    send_blocks(32, 256);
    wait_cycles(300);
    for (int word = 0; word < 4; word++) begin
      ack_at(cycle + 2, word, 1'b1, seq_of(first), 32'h1111_1111 << word);
      wait_cycles(40);
    end
    wait_cycles(600);
    for (int index = 0; index < 32; index++)
      if (last_attempt_of(seq_of(first + index)) != 1)
        fail($sformatf("sequence %0d was not resent once after a report with bits four apart", seq_of(first + index)));

    // many resends waiting at once: reports for every block of two bursts that
    // together cover every slot, while each lane is stalled with a full queue
    for (int burst = 0; burst < 2; burst++) begin
      int count;
      count = window - 48;
      first = model.blocks.size();
      for (int index = 0; index < count; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
      send_blocks(count, 256);
      wait_cycles(300);
      for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b1;
      send_blocks(36, 256);
      wait_cycles(40);
      for (int word = 0; word * 32 < count; word++)
        ack_at(cycle + 2 + word, word % 4, 1'b1, seq_of(first + 32 * word),
               (count - 32 * word >= 32) ? 32'hffff_ffff : (32'h1 << (count - 32 * word)) - 1);
      wait_cycles(200);
      for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b0;
      wait_cycles(2500);
      for (int index = 0; index < count; index++)
        if (last_attempt_of(seq_of(first + index)) != 1)
          fail($sformatf("sequence %0d was not resent once after a report that came while the lanes were full",
                         seq_of(first + index)));
    end

    // every slot reported lost once; the far ends batch the reports into
    // words of several bits
    first = model.blocks.size();
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end[carrier].batch = 32;
      set_ready(carrier, 200);
    end
    for (int index = 0; index < window + 4; index++) lose(seq_of(first + index), 0, FATE_LOSE_REPORT);
    send_blocks(window + 4, 256);
    wait_cycles(1500);
    for (int index = 0; index < window + 4; index++)
      if (last_attempt_of(seq_of(first + index)) != 1)
        fail($sformatf("sequence %0d was not resent once after its loss report", seq_of(first + index)));
    for (int carrier = 0; carrier < 4; carrier++) far_end[carrier].batch = 1;

    // timeouts of blocks held in stalled lanes, with loss reports for the same
    // blocks arriving throughout: the reports are ignored, since each latest
    // attempt is queued or being sent, and every block times out
    begin
      logic [31:0] losses_before;
      logic [31:0] losses_after;
      ring_write(ADDR_TIMEOUT_BASE, 600);
      wait_cycles(600);
      ring_read('h54, losses_before);
      for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b1;
      first = model.blocks.size();
      offer_blocks(16, 256);
      for (int report = 0; report < 60; report++) begin
        wait_cycles(24);
        ack_at(cycle + 2, report % 4, 1'b1, seq_of(first), 32'hffff);
      end
      for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b0;
      ring_write(ADDR_TIMEOUT_BASE, 16000);
      wait_cycles(1500);
      ring_read('h54, losses_after);
      if (losses_after != losses_before)
        fail($sformatf("LOSSES moved from %0d to %0d on reports for blocks whose latest attempt was queued",
                       losses_before, losses_after));
      for (int index = 0; index < 16; index++)
        if (last_attempt_of(seq_of(first + index)) < 1)
          fail($sformatf("sequence %0d held in a stalled lane did not time out", seq_of(first + index)));
    end

    // blocks lost on every attempt at retry base 15, half of them reported and
    // half timing out: each goes up to attempt 15 and is then given up
    ring_write(ADDR_RETRY_BASE, 15);
    ring_write(ADDR_TIMEOUT_BASE, 400);
    for (int carrier = 0; carrier < 4; carrier++) far_end_setup(carrier, 60, 10, 1, 0, 0);
    wait_cycles(600);
    first = model.blocks.size();
    for (int index = 0; index < 4; index++)
      lose(seq_of(first + index), -1, index[0] ? FATE_LOSE_SILENT : FATE_LOSE_REPORT);
    send_blocks(4, 256);
    for (int guard = 0; guard < 16 * (400 + 4 * window); guard += 100) begin
      int done;
      done = 0;
      for (int index = 0; index < 4; index++) done += (last_attempt_of(seq_of(first + index)) >= 15);
      if (done == 4) break;
      wait_cycles(100);
    end
    wait_cycles(1200);
    for (int index = 0; index < 4; index++)
      if (last_attempt_of(seq_of(first + index)) != 15)
        fail($sformatf("sequence %0d lost on every attempt at retry base 15 was sent %0d times up to attempt %0d",
                       seq_of(first + index), count_attempts(seq_of(first + index)), last_attempt_of(seq_of(first + index))));

    // a timeout of 0 times a block out at every scan visit, while reports for
    // the same blocks arrive every four cycles
    ring_write(ADDR_TIMEOUT_BASE, 0);
    wait_cycles(600);
    first = model.blocks.size();
    offer_blocks(8, 256);
    for (int report = 0; report < 120; report++) begin
      wait_cycles(4);
      ack_at(cycle + 2, report % 4, 1'b1, seq_of(first), 32'hff);
    end
    wait_ingress_done();
    wait_cycles(400);

    ring_write(ADDR_RETRY_BASE, 3);
    ring_write(ADDR_TIMEOUT_BASE, 3072);
    for (int carrier = 0; carrier < 4; carrier++) far_end_setup(carrier, 100, 10, 1, 0, 0);

    // a carrier that reports rate 0 is not picked
    for (int carrier = 0; carrier < 4; carrier++) set_ready(carrier, 100);
    set_rate(3, 0);
    lose_every = 5;
    wait_cycles(40);
    send_blocks(40, 256);
    wait_cycles(400);
    set_rate(3, 128);
    lose_every = 0;

    // loss report and timeout offered to the carrier unit in one cycle. The
    // whole window goes to carrier 0 and lane 0 is then held with a full queue,
    // so no resend can be queued and the descriptor port serves the scan alone.
    // Every block has waited between TIMEOUT_BASE / 2 and TIMEOUT_BASE when a
    // first report for 8 blocks raises the carrier's loss level to 8, which
    // halves its timeout at once. A second report, 40 cycles later, names the
    // rest of the sent blocks and keeps the loss path busy for about W cycles,
    // while the scan meets an overdue block at least every few cycles. Loss
    // reports are handed out lowest slot first, so the window is placed from
    // slot 0 and the first report takes its top blocks. The second report then
    // never starts just ahead of the scan, which would skip each slot it leaves
    // waiting.
    begin
      int timeout;
      int count;
      int rest;
      longint raise_cycle;
      longint oldest_wait;
      int addresses[4] = '{'h44, 'h4c, 'h54, 'h58};
      logic [31:0] counts_before[4];
      logic [31:0] counts_after[4];
      longint resends;
      longint giveups;
      longint losses;
      longint timeouts;

      timeout = 12000;
      for (int carrier = 0; carrier < 4; carrier++) begin
        set_rate(carrier, (carrier == 0) ? 128 : 0);
        set_ready(carrier, 256);
      end
      ring_write(ADDR_TIMEOUT_BASE, timeout);
      ring_write(ADDR_DECAY, 1);
      wait_cycles(200);
      ring_write(ADDR_DECAY, 0);
      wait_cycles(400);
      sweep_acks();
      send_blocks((window - model.blocks.size() % window) % window, 256);
      wait_cycles(600);
      sweep_acks();
      wait_cycles(200);

      first = model.blocks.size();
      count = window - 9;
      for (int index = 0; index < count; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
      // one block at a time, so that lane 0 never holds a queue and every block
      // has left on it before the lane is held
      for (int index = first; index < first + count; index++) begin
        send_blocks(1, 256);
        for (int guard = 0; guard < 400 && model.blocks[index].packets.size() == 0; guard++) @(posedge clk_core);
      end
      for (int guard = 0; guard < 400 && model.blocks[first + count - 1].complete_sends() == 0; guard++)
        @(posedge clk_core);
      for (int index = first; index < first + count; index++)
        if (model.blocks[index].complete_sends() != 1 || model.blocks[index].packets[0].lane != 0)
          fail($sformatf("sequence %0d was not sent once on carrier 0 before lane 0 was held", seq_of(index)));

      // one packet held on the port and 8 entries fill lane 0
      ready_hold[0] = 1'b1;
      send_blocks(9, 256);

      // block-complete is one cycle after the last payload word, and the push
      // follows it; 8 cycles cover both
      raise_cycle = model.blocks[first + window - 1].last_word_cycle + 8 + timeout / 2 + 100;
      oldest_wait = raise_cycle + 80 - model.blocks[first].last_word_cycle;
      if (oldest_wait > timeout)
        fail($sformatf("the first block of the window would wait %0d cycles, beyond TIMEOUT_BASE %0d, before its loss level rises",
                       oldest_wait, timeout));
      while (cycle < raise_cycle - 2000) @(posedge clk_core);
      foreach (addresses[index]) ring_read(addresses[index], counts_before[index]);

      while (cycle < raise_cycle - 2) @(posedge clk_core);
      ack_at(cycle + 2, 0, 1'b1, seq_of(first + count - 8), 32'hff);
      wait_cycles(40);
      rest = count - 8;
      for (int word = 0; word * 32 < rest; word++)
        ack_at(cycle + 2, word, 1'b1, seq_of(first + 32 * word),
               (rest - 32 * word >= 32) ? 32'hffff_ffff : (32'h1 << (rest - 32 * word)) - 1);

      // the counters reach the ring within 64 clk_ring cycles
      wait_cycles(4 * window + 600);
      foreach (addresses[index]) ring_read(addresses[index], counts_after[index]);
      if (inject == "collide") counts_after[0] = counts_after[0] - 1;
      resends = longint'(counts_after[0]) - longint'(counts_before[0]);
      giveups = longint'(counts_after[1]) - longint'(counts_before[1]);
      losses = longint'(counts_after[2]) - longint'(counts_before[2]);
      timeouts = longint'(counts_after[3]) - longint'(counts_before[3]);
      note($sformatf("loss reports and timeouts that met: %0d blocks resent, %0d after a loss report, %0d after a timeout",
                     resends, losses, timeouts));
      if (resends != window || giveups != 0)
        fail($sformatf("%0d blocks each reported lost or timed out once gave RESENDS +%0d and GIVEUPS +%0d",
                       window, resends, giveups));
      if (losses + timeouts != window)
        fail($sformatf("LOSSES +%0d and TIMEOUTS +%0d for %0d blocks, each with one applied trigger", losses, timeouts,
                       window));
      if (losses < 9)
        fail($sformatf("LOSSES +%0d: the second report found no block left to resend", losses));
      // lane 0 holds 9 blocks whose latest attempt is queued, which can only time out
      if (timeouts < 9)
        fail($sformatf("TIMEOUTS +%0d: the blocks held in lane 0 did not all time out", timeouts));

      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
      ready_hold[0] = 1'b0;
      ring_write(ADDR_TIMEOUT_BASE, 3072);
      ring_write(ADDR_DECAY, 4096);
      wait_cycles(3000);
      for (int index = 0; index < window; index++)
        if (last_attempt_of(seq_of(first + index)) != 1)
          fail($sformatf("sequence %0d reported lost or timed out once went up to attempt %0d, expected 1",
                         seq_of(first + index), last_attempt_of(seq_of(first + index))));
    end
    drain_and_check(1'b1);
  endtask

  // 25 us round trip, one block lost twice
  task automatic test_roundtrip();
    int round_trip;
    int lost_index;
    int lost_seq;
    int duty;
    start_up();
    round_trip = int'(25000.0 / period_ns);
    ring_write(ADDR_TIMEOUT_BASE, 9000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      ring_write(ADDR_LINK_DELAY0 + 4 * carrier, round_trip / 2);
      far_end_setup(carrier, round_trip, 16, 8, 4, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 192);
    end
    wait_tready();
    send_rates();

    // the window then covers about 1.5 round trips: a first resend fits, a second does not
    duty = (window * PAYLOAD_WORDS * 256) / ((round_trip * 3) / 2);
    if (duty > 256) duty = 256;
    lost_index = 10;
    lost_seq = seq_of(lost_index);
    lose(lost_seq, 0, FATE_LOSE_REPORT);
    lose(lost_seq, 1, FATE_LOSE_REPORT);
    note($sformatf("round trip %0d cycles, ingress duty %0d/256", round_trip, duty));
    send_blocks(window + 40, duty);
    drain_and_check(1'b1);
    if (count_attempts(lost_seq) != 2)
      fail($sformatf("sequence %0d was sent %0d times, expected twice before its drop", lost_seq,
                     count_attempts(lost_seq)));
    if (counter_value[CNT_DROPS] != 1)
      fail($sformatf("DROPS reads %0d after the second loss, expected 1", counter_value[CNT_DROPS]));
    if (model.blocks[lost_index].reuse_cycle == NEVER) fail("the twice-lost block was never reallocated");
  endtask

  // requests that meet on one block
  task automatic test_collide();
    int first;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 16000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 120, 16, 4, 4, 100);
      status_rate[carrier] = 110;
      set_ready(carrier, 80 + 10 * carrier);
    end
    duplicate_permille = 300;
    lose_every = 8;
    wait_tready();
    send_rates();

    // ack against drop: nine blocks never acknowledged by the far end, each
    // acknowledged directly within four cycles of the allocation that drops it
    for (int index = 0; index < 9; index++) lose(seq_of(5 + 3 * index), -1, FATE_LOSE_SILENT);
    hook_kind = 1;
    send_blocks(window + 40, 256);
    hook_kind = 0;
    if (hook_count != 9) fail($sformatf("only %0d of 9 ack-against-drop cases were placed", hook_count));
    print_gaps();

    // every bit of every ack channel: each block is acknowledged by one bit
    // alone, then reported lost, which must be ignored since it is released
    duplicate_permille = 0;
    for (int batch = 0; batch < 2; batch++) begin
      first = model.blocks.size();
      for (int index = 0; index < 64; index++) lose(seq_of(first + index), -1, FATE_LOSE_SILENT);
      send_blocks(64, 256);
      for (int guard = 0; guard < 3000 && model.blocks[first + 63].complete_sends() == 0; guard++) @(posedge clk_core);
      wait_cycles(100);
      for (int index = 0; index < 64; index++) begin
        int bit_index;
        int channel;
        bit_index = index % 32;
        channel = 2 * batch + index / 32;
        ack_at(cycle + 2, channel, 1'b0, (seq_of(first + index) - bit_index) & 12'hfff, 32'h1 << bit_index);
        wait_cycles(1);
      end
      wait_cycles(30);
      for (int index = 0; index < 64; index++) begin
        ack_at(cycle + 2, (index + 1) % 4, 1'b1, seq_of(first + index), 32'h1);
        wait_cycles(1);
      end
      wait_cycles(200);
    end
    duplicate_permille = 300;

    // ack on every channel in one cycle
    first = model.blocks.size();
    lose(seq_of(first), 0, FATE_LOSE_SILENT);
    send_blocks(1, 256);
    while (!(model.blocks[first].complete_sends() > 0)) @(posedge clk_core);
    for (int channel = 0; channel < 4; channel++) ack_at(cycle + 2, channel, 1'b0, seq_of(first), 32'h1);
    wait_cycles(100);

    // ack for blocks waiting in a lane queue behind a stalled packet
    for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b1;
    send_blocks(4, 256);
    first = model.blocks.size();
    send_blocks(4, 256);
    wait_cycles(20);
    for (int index = 0; index < 4; index++) ack_at(cycle + 2, index, 1'b0, seq_of(first + index), 32'h1);
    wait_cycles(20);
    for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b0;
    wait_cycles(500);
    for (int index = 0; index < 4; index++)
      if (model.blocks[first + index].packets.size() > 0 && model.blocks[first + index].packets[0].first_visible >
          model.blocks[first + index].first_ack() + START_SLACK)
        fail($sformatf("sequence %0d was sent after its ack while queued", seq_of(first + index)));

    // acks that start 128 to 191 sequences before the queued blocks, on every
    // channel, all bits set: the signed distance puts them behind the window
    for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b1;
    send_blocks(4, 256);
    first = model.blocks.size();
    send_blocks(8, 256);
    wait_cycles(20);
    for (int behind = 128; behind < 192; behind++) begin
      ack_at(cycle + 2, behind % 4, 1'b0, (seq_of(first) - behind) & 12'hfff, 32'hffff_ffff);
      wait_cycles(1);
    end
    wait_cycles(20);
    for (int carrier = 0; carrier < 4; carrier++) ready_hold[carrier] = 1'b0;
    wait_cycles(600);
    for (int index = 0; index < 8; index++)
      if (model.blocks[first + index].complete_sends() == 0)
        fail($sformatf("sequence %0d was not sent after acks far behind the window", seq_of(first + index)));

    // ack while the packet is being sent: it is sent to its end
    for (int carrier = 0; carrier < 4; carrier++) set_ready(carrier, 10);
    first = model.blocks.size();
    lose(seq_of(first), 0, FATE_LOSE_SILENT);
    send_blocks(1, 256);
    while (!(count_attempts(seq_of(first)) > 0)) @(posedge clk_core);
    wait_cycles(80);
    ack_at(cycle + 2, 1, 1'b0, seq_of(first), 32'h1);
    for (int carrier = 0; carrier < 4; carrier++) set_ready(carrier, 256);
    wait_cycles(200);
    if (model.blocks[first].complete_sends() != 1)
      fail($sformatf("sequence %0d acknowledged while being sent did not finish its packet", seq_of(first)));

    // ack against give-up: retry base 0 gives up at the first loss report once
    // the loss levels have decayed to zero
    lose_every = 0;
    duplicate_permille = 0;
    ring_write(ADDR_RETRY_BASE, 0);
    ring_write(ADDR_DECAY, 1);
    wait_cycles(600);
    first = model.blocks.size();
    for (int index = 0; index < 6; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
    send_blocks(6, 256);
    wait_cycles(200);
    for (int index = 0; index < 6; index++) begin
      ack_at(cycle + 2, 0, 1'b1, seq_of(first + index), 32'h1);
      ack_at(cycle + 2 + index, 1, 1'b0, seq_of(first + index), 32'h1);
      wait_cycles(10);
    end
    wait_cycles(300);
    for (int index = 0; index < 6; index++)
      if (count_attempts(seq_of(first + index)) != 1)
        fail($sformatf("sequence %0d at retry limit 0 was sent %0d times", seq_of(first + index),
                       count_attempts(seq_of(first + index))));
    drain_and_check(1'b1);
  endtask

  // register ring
  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] status;
    ring_frame frames[$];
    int rw_address[7] = '{'h04, 'h08, 'h0c, 'h10, 'h14, 'h18, 'h1c};
    logic [31:0] rw_mask[7] = '{32'hfff, 32'hffff, 32'hf, 32'hffff, 32'hffff, 32'hffff, 32'hffff};
    start_up();

    // defaults, during the hold-off
    ring_expect(ADDR_START_SEQ, 0, "default");
    ring_expect(ADDR_TIMEOUT_BASE, 3072, "default");
    ring_expect(ADDR_RETRY_BASE, 3, "default");
    for (int carrier = 0; carrier < 4; carrier++) ring_expect(ADDR_LINK_DELAY0 + 4 * carrier, 0, "default");
    ring_expect(ADDR_DECAY, 4096, "default");
    for (int address = 'h40; address <= 'h6c; address += 4)
      if (address != ADDR_STATUS) ring_expect(address, 0, "counter after reset");
    wait_cycles(1000);
    ring_read(ADDR_STATUS, status);
    if (status[17:16] !== 2'b11 || status[11:0] !== 0)
      fail($sformatf("STATUS reads %08h during the hold-off", status));

    // read and write every field, unlisted bits read 0
    foreach (rw_address[index_reg]) begin
      ring_write(rw_address[index_reg], 32'hffff_ffff);
      ring_expect(rw_address[index_reg], rw_mask[index_reg], "all ones written");
      ring_write(rw_address[index_reg], 32'h5a5a_5a5a);
      ring_expect(rw_address[index_reg], 32'h5a5a_5a5a & rw_mask[index_reg], "pattern written");
    end
    ring_write(ADDR_DECAY, 32'hffff_ffff);
    ring_expect(ADDR_DECAY, 32'hffff, "all ones written");

    // read-only and unmapped addresses
    ring_write(ADDR_ID, 32'h1234_5678);
    ring_expect(ADDR_ID, {24'h454101, 8'(window)}, "ID after a write");
    ring_write('h40, 32'h0000_0055);
    ring_expect('h40, 0, "BLOCKS_IN after a write");
    for (int address = 'h24; address <= 'hfc; address += 'h14)
      if (address > 'h6c || address < 'h40) begin
        ring_write(address, 32'hffff_ffff);
        ring_expect(address, 0, "unmapped address");
      end

    // frames for other nodes and responses pass through
    begin
      ring_frame frame;
      ring_send(8'h05, 8'h0c, 32'h0000_0007, frame);
      ring_wait(frame);
      ring_send(8'h41, 8'h0c, 32'h0000_0009, frame);
      ring_wait(frame);
      ring_expect(ADDR_RETRY_BASE, 32'h5a5a_5a5a & 32'hf, "after a write addressed to the next node");
      ring_send(8'h83, 8'h00, 32'hdead_beef, frame);
      ring_wait(frame);
      ring_send(8'hc0, 8'h08, 32'h0000_0001, frame);
      ring_wait(frame);
      ring_expect(ADDR_TIMEOUT_BASE, 32'h5a5a, "after a write response passed through");
    end

    // idle cycles between the bytes of a frame
    begin
      ring_frame frame;
      for (int pattern = 0; pattern < 4; pattern++) begin
        ring_send(pattern[0] ? 8'h02 : 8'h00, 8'h08, 32'h0000_1234, frame);
        foreach (frame.gap_after[index_byte]) frame.gap_after[index_byte] = (index_byte + pattern) % 3;
        ring_wait(frame);
        if (!pattern[0] && {frame.reply[5], frame.reply[4], frame.reply[3], frame.reply[2]} !== 32'h5a5a)
          fail("a read with idle cycles between its bytes returned the wrong value");
      end
      ring_send(8'h42, 8'h0c, 32'h0000_0005, frame);
      frame.gap_after[1] = 2;
      frame.gap_after[3] = 1;
      ring_wait(frame);
      ring_send(8'h40, 8'h0c, 32'h0000_0006, frame);
      frame.gap_after[0] = 1;
      frame.gap_after[4] = 3;
      ring_wait(frame);
      ring_expect(ADDR_RETRY_BASE, 6, "after writes with idle cycles between bytes");
      ring_write(ADDR_RETRY_BASE, 32'h5a5a_5a5a);
    end

    // back to back frames
    for (int index = 0; index < 6; index++) begin
      ring_frame frame;
      ring_send(8'h00, 8'(4 * index), 32'h0, frame);
      frames.push_back(frame);
    end
    foreach (frames[index_frame]) ring_wait(frames[index_frame]);
    if ({frames[0].reply[5], frames[0].reply[4], frames[0].reply[3], frames[0].reply[2]} !== {24'h454101, 8'(window)})
      fail("back-to-back read of ID returned the wrong value");

    // settings in use follow writes that arrive during a transfer
    ring_write(ADDR_START_SEQ, 0);
    ring_write(ADDR_TIMEOUT_BASE, 3072);
    ring_write(ADDR_RETRY_BASE, 3);
    ring_write(ADDR_DECAY, 4096);
    for (int carrier = 0; carrier < 4; carrier++) begin
      ring_write(ADDR_LINK_DELAY0 + 4 * carrier, 0);
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
    end
    wait_tready();
    send_rates();
    probe_pick(0, "default link delays");
    begin
      ring_frame frame;
      ring_send(8'h40, 8'h10, 32'd500, frame);
      ring_send(8'h40, 8'h14, 32'd500, frame);
      ring_wait(frame);
      model.ring_write('h10, 500, cycle - 100, cycle + 600);
      model.ring_write('h14, 500, cycle - 100, cycle + 600);
      wait_cycles(600);
      probe_pick(2, "two back-to-back link delay writes");
      ring_send(8'h40, 8'h18, 32'd700, frame);
      ring_send(8'h40, 8'h10, 32'd0, frame);
      ring_send(8'h40, 8'h1c, 32'd0, frame);
      ring_send(8'h40, 8'h10, 32'd900, frame);
      ring_wait(frame);
      model.ring_write('h18, 700, cycle - 100, cycle + 600);
      model.ring_write('h10, 900, cycle - 100, cycle + 600);
      wait_cycles(600);
      probe_pick(3, "four back-to-back link delay writes");

      // a second write to one register, 0 to 9 idle cycles after the first, so
      // that it lands in every phase of the first one's transfer
      ring_write(ADDR_LINK_DELAY0 + 12, 900);
      for (int spacing = 0; spacing < 10; spacing++) begin
        ring_frame first;
        int register;
        register = 'h10 + 4 * (spacing % 2);
        ring_send(8'h40, 8'(register), 32'd2000, first);
        first.gap_after[5] = spacing;
        ring_send(8'h40, 8'(register), 32'd0, frame);
        ring_wait(frame);
        model.ring_write(register, 0, cycle - 100, cycle + 600);
        wait_ring_cycles(60);
        probe_pick(spacing % 2, $sformatf("second write %0d clk_ring cycles after the first", spacing));
        ring_write(register, 900);
      end

      // clk_core stops just after the core has taken a transfer and raised its
      // acknowledge, while a second write waits. The ring must see the
      // acknowledge fall before it requests again, or the core, which never
      // sees the request fall, keeps the first file.
      wait_ring_cycles(32);
      core_clock_stop();
      ring_write(ADDR_LINK_DELAY0, 300);
      ring_write(ADDR_LINK_DELAY0 + 4, 100);
      wait_ring_cycles(2);
      core_clock_step(3);
      wait_ring_cycles(12);
      core_clock_start();
      wait_cycles(300);
      probe_pick(1, "a write that waited while clk_core was stopped with the acknowledge high");
      ring_write(ADDR_LINK_DELAY0, 900);
      ring_write(ADDR_LINK_DELAY0 + 4, 900);
    end

    send_blocks(20, 256);
    drain_and_check(1'b1);
  endtask

  // core reset alone in mid-traffic, and across a ring write's transfer
  task automatic test_core_reset();
    int last_seq_before;
    longint copy_start;
    start_up();
    ring_write(ADDR_LINK_DELAY0, 3000);
    ring_write(ADDR_RETRY_BASE, 2);
    ring_write(ADDR_TIMEOUT_BASE, 2500);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 150, 20, 4, 4, 100);
      status_rate[carrier] = 110;
      set_ready(carrier, 110);
    end
    duplicate_permille = 50;
    stale_word_permille = 20;
    lose_every = 9;
    wait_tready();
    send_rates();

    // the last blocks before the reset are acknowledged only after it
    send_blocks(30, 230);
    for (int index = 0; index < 40; index++) late_seq.push_back(seq_of(30 + index));
    late_delay = 700;
    offer_blocks(40, 230);
    while (!(model.blocks.size() >= 50)) @(posedge clk_core);
    wait_cycles(random.below(30));
    wait_ns(real'(random.below(8533)) / 1000.0);
    last_seq_before = seq_of(model.blocks.size() - 1);
    core_reset_pulse(RESET_MIN_NS);

    // the source keeps offering: nothing is taken until the core holds the file
    status_pending[0] = 110;
    ack_at(cycle + 1, 0, 1'b0, (last_seq_before - 4) & 12'hfff, 32'h1f);
    ack_at(cycle + 2, 1, 1'b0, (last_seq_before - 4) & 12'hfff, 32'h1f);
    wait_tready();
    send_rates();
    wait_ns(3000.0);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      logic [31:0] value;
      int address;
      address = (counter <= CNT_TIMEOUTS) ? 'h40 + 4 * counter : 'h44 + 4 * counter;
      ring_read(address, value);
      if (value > model.blocks.size() + 2)
        fail($sformatf("%s reads %0d 3 us after a core reset, with %0d blocks allocated since", counter_name(counter),
                       value, model.blocks.size()));
    end
    wait_ingress_done();
    send_blocks(30, 230);
    wait_cycles(2000);
    probe_pick(1, "link delays after a core reset");
    begin
      logic [31:0] value;
      ring_read(ADDR_LINK_DELAY0, value);
      if (value != 3000) fail($sformatf("LINK_DELAY0 reads %0d after a core reset, written 3000", value));
    end

    // Counter copies after a core reset start again from BLOCKS_IN and RESENDS,
    // so SENT3, copied last, still reads its value from before the reset when
    // BLOCKS_IN is first read as cleared. A copy that meets the reset carries
    // its own pair, with that pair's index and values from before the reset, or
    // nothing, so BLOCKS_IN then reads either its value from before or 0.
    //
    // The copies resume when igr_tready rises, and each counter is copied at
    // least every 64 clk_ring cycles, so the resets step through 64 cycles from
    // that rise. A copy's request spends two cycles in the ring's two-flop
    // synchronizer before it is taken, so steps of two cycles meet every copy.
    // One block goes to carrier 2 first, so that SENT3 differs from BLOCKS_IN
    // and its pair shows if it lands under BLOCKS_IN.
    copy_start = ring_cycle;
    for (int round = 0; round < 32; round++) begin
      logic [31:0] blocks_before;
      logic [31:0] sent3_before;
      logic [31:0] blocks_after;
      logic [31:0] value;
      int reads;
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 2) ? 110 : 0);
      wait_cycles(40);
      send_blocks(1, 256);
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 3) ? 110 : 0);
      wait_cycles(40);
      send_blocks(2, 256);
      while (ring_cycle < copy_start + 200 + 2 * round) @(posedge clk_ring);
      ring_read(ADDR_BLOCKS_IN, blocks_before);
      ring_read(ADDR_SENT3, sent3_before);
      if (blocks_before == 0 || sent3_before == 0)
        fail($sformatf("BLOCKS_IN %0d and SENT3 %0d before a core reset, both must be counting", blocks_before,
                       sent3_before));
      while (ring_cycle < copy_start + 240 + 2 * round) @(posedge clk_ring);
      wait_ns(real'(5000 + random.below(30000)) / 1000.0);
      core_reset_pulse(RESET_MIN_NS);
      reads = 0;
      do begin
        ring_read(ADDR_BLOCKS_IN, blocks_after);
        reads++;
      end while (blocks_after == blocks_before && reads < 40);
      if (blocks_after == blocks_before) fail("BLOCKS_IN was not copied again within 40 reads after a core reset");
      if (inject == "copy_pair" && round == 0) blocks_after = sent3_before;
      if (blocks_after != 0)
        fail($sformatf("BLOCKS_IN reads %0d after a core reset, neither its %0d from before nor 0", blocks_after,
                       blocks_before));
      ring_read(ADDR_SENT3, value);
      if (inject == "copy_order" && round == 0) value = ~value;
      if (value != sent3_before)
        fail($sformatf("SENT3 reads %0d, not its %0d from before the core reset, when BLOCKS_IN was first read as %0d",
                       value, sent3_before, blocks_after));
      wait_tready();
      copy_start = ring_cycle;
      send_rates();
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 110);
    wait_cycles(40);
    send_blocks(2, 256);

    // sweep the reset across the transfer of a ring write, in steps of half a clk_ring period
    late_seq.delete();
    for (int step = 0; step < 12; step++) begin
      ring_frame frame;
      int delay_value;
      delay_value = (step % 2 == 0) ? 3000 : 0;
      wait_cycles(200);
      if (step % 2 == 1) begin
        for (int carrier = 0; carrier < 4; carrier++) set_ready(carrier, 40);
        send_blocks(4, 256);
        wait_cycles(30);
      end
      ring_send(8'h40, 8'h14, delay_value, frame);
      while (!(frame.sample_cycle > 0 && ring_cycle >= frame.sample_cycle + 5)) @(posedge clk_core);
      wait_ns(RING_PERIOD_NS * real'(step) / 2.0 + real'(random.below(4000)) / 1000.0);
      core_reset_pulse(RESET_MIN_NS);
      for (int carrier = 0; carrier < 4; carrier++) set_ready(carrier, 256);
      ring_wait(frame);
      model.ring_write('h14, delay_value, cycle - 200, cycle);
      wait_tready();
      send_rates();
      probe_pick((delay_value == 0) ? 1 : 2, $sformatf("core reset at step %0d of a LINK_DELAY1 transfer", step));
    end
    send_blocks(20, 230);
    drain_and_check(1'b1);
  endtask

  // ring reset alone in mid-traffic, frames right after it, and across a transfer
  task automatic test_ring_reset();
    start_up();
    ring_write(ADDR_LINK_DELAY0, 3000);
    ring_write(ADDR_RETRY_BASE, 1);
    ring_write(ADDR_TIMEOUT_BASE, 2500);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 150, 20, 4, 4, 100);
      status_rate[carrier] = 110;
      set_ready(carrier, 110);
    end
    duplicate_permille = 50;
    lose_every = 9;
    wait_tready();
    send_rates();
    probe_pick(1, "link delays before a ring reset");

    // in mid-traffic: the core carries on and takes the default file
    offer_blocks(60, 230);
    while (!(model.blocks.size() >= 30)) @(posedge clk_core);
    wait_ns(real'(random.below(40000)) / 1000.0);
    ring_reset_pulse(RESET_MIN_NS);
    wait_tready();
    wait_ingress_done();
    wait_cycles(2000);
    ring_expect(ADDR_LINK_DELAY0, 0, "after a ring reset");
    ring_expect(ADDR_RETRY_BASE, 3, "after a ring reset");
    ring_expect(ADDR_TIMEOUT_BASE, 3072, "after a ring reset");
    probe_pick(0, "default link delays after a ring reset");

    // frames whose byte 0 arrives in each of the first cycles after the reset ends
    for (int offset = 0; offset < 6; offset++) begin
      ring_frame frame;
      wait_cycles(300);
      @(posedge clk_ring);
      ring_reset_pulse(RESET_MIN_NS);
      wait_ring_cycles(offset);
      ring_send(8'h00, 8'(ADDR_ID), 32'h0, frame);
      ring_wait(frame);
      if (offset >= 3 && (frame.discard || frame.lost)) fail($sformatf("frame %0d cycles after a ring reset was not answered", offset + 1));
      wait_tready();
    end

    // sweep the reset across the transfer of a ring write
    for (int step = 0; step < 12; step++) begin
      ring_frame frame;
      wait_cycles(200);
      ring_send(8'h40, 8'h10, 32'd3000, frame);
      while (!(frame.sample_cycle > 0 && ring_cycle >= frame.sample_cycle + 5)) @(posedge clk_core);
      wait_ns(RING_PERIOD_NS * real'(step) / 2.0 + real'(random.below(4000)) / 1000.0);
      ring_reset_pulse(RESET_MIN_NS);
      wait_tready();
      wait_ring_cycles(6);
      ring_expect(ADDR_LINK_DELAY0, 0, $sformatf("ring reset at step %0d of a transfer", step));
      probe_pick(0, $sformatf("ring reset at step %0d of a LINK_DELAY0 transfer", step));
    end
    send_blocks(20, 230);
    drain_and_check(1'b1);
  endtask

  // both resets at minimum length from a running state, and stale acks after them
  task automatic test_joint_reset();
    logic [31:0] status;
    int old_count;
    start_up();
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 150 + 40 * carrier, 20, 4, 4, 0);
      status_rate[carrier] = 110;
      set_ready(carrier, 110);
    end
    lose_every = 7;
    wait_tready();
    send_rates();

    // the third and fourth rounds are in test mode, where the reset ports act
    // directly; in the fourth, clk_core is stopped across the resets
    for (int round = 0; round < 4; round++) begin
      int new_start;
      if (round == 3) begin
        for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 3) ? 110 : 0);
        set_ready(3, 256);
        wait_cycles(40);
      end
      offer_blocks(80, 200 + random.below(56));
      begin
        int target;
        target = 20 + random.below(40);
        while (model.blocks.size() < target) @(posedge clk_core);
      end
      wait_ns(real'(random.below(8533)) / 1000.0);
      old_count = model.blocks.size();
      if (round == 3) begin
        held_clock_joint_reset();
      end else if (round != 1) begin
        test_mode = (round == 2);
        joint_reset_pulse(RESET_MIN_NS, 0.0);
      end else begin
        fork
          core_reset_pulse(RESET_MIN_NS + 60.0);
          begin
            #(60.0 + real'(random.below(60)));
            ring_reset_pulse(RESET_MIN_NS);
          end
        join
        joint_reset = 1'b1;
        model.epoch_kind = EPOCH_JOINT;
      end
      for (int carrier = 0; carrier < 4; carrier++) far_end[carrier].history.delete();

      // stale acks for the sequences that the new blocks will take; in the
      // second round START_SEQ names a block that was outstanding before
      new_start = (round == 1) ? seq_of(old_count - 2) : 0;
      for (int index = 0; index < 4; index++)
        ack_at(cycle + 2 + 700 * index, index, 1'b0, (new_start + 32 * index) & 12'hfff, 32'hffff_ffff);
      ack_at(cycle + 4, 0, 1'b1, new_start, 32'hffff_ffff);
      wait_ring_cycles(6);
      test_mode = 1'b0;
      if (round == 1) ring_write(ADDR_START_SEQ, new_start);
      for (int carrier = 0; carrier < 4; carrier++) ring_write(ADDR_LINK_DELAY0 + 4 * carrier, 0);
      wait_cycles(1200);
      ring_read(ADDR_STATUS, status);
      if (status[17:16] !== 2'b11) fail($sformatf("STATUS reads %08h during the hold-off", status));
      wait_tready();
      note($sformatf("joint reset %0d: igr_tready rose %0d cycles after rst_core_n", round, holdoff_measured));
      send_rates();
      wait_ingress_done();
      if (model.epoch_start_known && model.epoch_start_seq != new_start)
        fail($sformatf("sequence after the joint reset starts at %0d, expected %0d", model.epoch_start_seq, new_start));
      for (int index = 0; index < 8 && index < model.blocks.size(); index++)
        if (model.blocks[index].acks.size() > 0 && model.blocks[index].acks[0] < model.blocks[index].alloc_cycle)
          fail("an ack from before the joint reset was counted against a new block");
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      set_rate(carrier, 110);
      set_ready(carrier, 110);
    end
    send_blocks(20, 256);
    drain_and_check(1'b1);
  endtask

  // A register write is made with clk_core stopped, and the core is then
  // clocked just far enough to see the file request. Lane 3 is inside a packet.
  // Both clocks stay stopped while both resets are applied in test mode, and
  // clk_core runs again before clk_ring, so every core register must take its
  // reset value from the reset alone, and the ring still holds the written
  // file, with its valid mirror, when the core is first clocked.
  task automatic held_clock_joint_reset();
    int guard;
    guard = 0;
    while (!(current_packet[3] != null && current_packet[3].words.size() >= 4) && guard < 3000) begin
      @(posedge clk_core);
      guard++;
    end
    if (current_packet[3] == null) fail("egr3 did not start a packet before the reset with clk_core stopped");
    core_clock_stop();
    ring_write(ADDR_LINK_DELAY0 + 12, 0);
    wait_ring_cycles(4);
    core_clock_step(2);
    ring_clock_stop();
    test_mode = 1'b1;
    joint_reset_pulse(RESET_MIN_NS, 0.0);
    wait_ns(10.0 + real'(random.below(20000)) / 1000.0);
    core_clock_start();
    wait_cycles(4);
    ring_clock_run = 1'b1;
  endtask

  // core reset after a ring reset, and core resets alone across the mirror copies

  // The first file after a core reset decides the restart, and it carries a
  // valid mirror only once the ring has copied the next sequence after its own
  // reset. A core reset that follows a ring reset closely can therefore go
  // either way, and both outcomes are accepted.
  task automatic test_reset_order();
    int offsets[14] = '{0, 4, 8, 12, 13, 14, 15, 16, 17, 20, 32, 48, 64, 80};
    int joint_count;
    int resumed_count;
    start_up();
    ring_write(ADDR_START_SEQ, 'h7f0);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 150, 20, 4, 0, 0);
      status_rate[carrier] = 110;
      set_ready(carrier, 200);
    end
    wait_tready();
    send_rates();

    // core resets alone in mid-traffic, spread over one mirror copy interval
    // and across the sequence 0x7ff
    for (int step = 0; step < 10; step++) begin
      offer_blocks(6, 256);
      while (model.blocks.size() < 3) @(posedge clk_core);
      wait_ns(64.0 * real'(step) + 0.5 * real'(step));
      core_reset_pulse(RESET_MIN_NS);
      wait_tready();
      wait_cycles(1);
      if (holdoff_measured > 400)
        fail($sformatf("igr_tready rose %0d cycles after a core reset alone", holdoff_measured));
      wait_ingress_done();
      check_restart(1'b0, $sformatf("core reset alone at step %0d", step));
    end

    // ring reset, then a core reset 0 to 20 clk_ring cycles after its release,
    // with the acks of the last blocks still on their way
    joint_count = 0;
    resumed_count = 0;
    foreach (offsets[index_offset]) begin
      int first;
      bit resumed;
      first = model.blocks.size();
      late_seq.delete();
      for (int index = 0; index < 8; index++) late_seq.push_back(seq_of(first + index));
      late_delay = 1500;
      send_blocks(8, 256);
      wait_cycles(400);
      wait_ns(1.0 + real'(random.below(6000)) / 1000.0);
      ring_reset_pulse(RESET_MIN_NS);
      wait_ns(RING_PERIOD_NS * real'(offsets[index_offset]) / 4.0);
      core_reset_pulse(RESET_MIN_NS);

      resumed = 1'b0;
      for (int guard = 0; guard < 400 && !resumed; guard++) begin
        @(posedge clk_core);
        resumed = igr_tready;
      end
      if (resumed) begin
        resumed_count++;
      end else begin
        logic [31:0] status;
        joint_count++;
        model.epoch_kind = EPOCH_JOINT;
        ring_read(ADDR_STATUS, status);
        if (status[17] !== 1'b1)
          fail($sformatf("core reset %0d/4 clk_ring cycles after a ring reset: ingress held, but STATUS reads %08h",
                         offsets[index_offset], status));
        wait_tready();
        wait_cycles(1);
        if (holdoff_measured < HOLDOFF_CYCLES)
          fail($sformatf("core reset %0d/4 clk_ring cycles after a ring reset: igr_tready rose after %0d cycles, neither at once nor after the hold-off",
                         offsets[index_offset], holdoff_measured));
      end
      send_blocks(4, 256);
      check_restart(!resumed, $sformatf("core reset %0d/4 clk_ring cycles after a ring reset", offsets[index_offset]));
      wait_cycles(1800);
    end
    note($sformatf("core reset after a ring reset: %0d restarts as a joint reset, %0d resumed", joint_count,
                   resumed_count));
    late_seq.delete();
    send_blocks(10, 256);
    drain_and_check(1'b1);
  endtask

  // the first sequence after a restart, once a packet has named it
  task automatic check_restart(bit joint, string what);
    int distance;
    for (int guard = 0; guard < 2000 && !model.epoch_start_known; guard++) @(posedge clk_core);
    if (!model.epoch_start_known) begin
      fail($sformatf("%s: no packet named the first sequence", what));
      return;
    end
    distance = seq_distance(model.previous_next_seq, model.epoch_start_seq);
    if (inject == "resume") distance = 0;
    if (joint && model.epoch_start_seq != 0)
      fail($sformatf("%s: restarted as a joint reset at sequence %0d, START_SEQ is 0", what, model.epoch_start_seq));
    if (!joint && (distance < 1 || distance > 16))
      fail($sformatf("%s: resumed at sequence %0d, the next sequence before it was %0d", what, model.epoch_start_seq,
                     model.previous_next_seq));
  endtask

  // three resends and a new block meeting one lane with two free entries

  // Lanes 1 to 3 hold a packet on the port and 8 entries each, lane 0 a packet
  // and 6 entries. A loss report for three sent blocks then competes with a
  // new block for the two entries, with the new block completing 0 to 30
  // cycles after the report.
  task automatic test_queue_edge();
    int rounds;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 60000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    rounds = 7;
    for (int round = 0; round < rounds; round++) begin
      int reported;
      int fresh;
      longint report_cycle;
      logic [31:0] resends_before;
      logic [31:0] resends_after;
      bit ack_pending;

      // three blocks sent to their end and not acknowledged
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
      wait_cycles(40);
      reported = model.blocks.size();
      for (int index = 0; index < 3; index++) lose(seq_of(reported + index), 0, FATE_LOSE_SILENT);
      send_blocks(3, 256);
      for (int guard = 0; guard < 600 && model.blocks[reported + 2].complete_sends() == 0; guard++)
        @(posedge clk_core);

      // fill the lanes
      for (int lane = 0; lane < 4; lane++) ready_hold[lane] = 1'b1;
      for (int order = 0; order < 4; order++) begin
        int carrier;
        carrier = (order + 1) % 4;
        for (int other = 0; other < 4; other++) set_rate(other, (other == carrier) ? 128 : 0);
        wait_cycles(40);
        send_blocks((carrier == 0) ? 7 : 9, 256);
      end
      wait_cycles(40);
      wait_ring_cycles(70);
      ring_read(ADDR_RESENDS, resends_before);

      // report, and the new block around it
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 64);
      wait_cycles(40);
      fresh = model.blocks.size();
      report_cycle = cycle + 40;
      ack_at(report_cycle, round % 4, 1'b1, seq_of(reported), 32'h7);
      while (cycle < report_cycle + 5 * round - 31) @(posedge clk_core);
      offer_blocks(1, 256);
      wait_ingress_done();
      wait_cycles(100);

      // in the last round the third block is acknowledged while it waits
      ack_pending = (round == rounds - 1);
      if (ack_pending) ack_at(cycle + 2, 3, 1'b0, seq_of(reported + 2), 32'h1);
      wait_cycles(20);
      note($sformatf("queue edge round %0d: new block completed %0d cycles after the report", round,
                     model.blocks[fresh].last_word_cycle - report_cycle));
      for (int lane = 0; lane < 4; lane++) ready_hold[lane] = 1'b0;
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
      wait_cycles(1500);
      wait_ring_cycles(70);
      ring_read(ADDR_RESENDS, resends_after);

      for (int index = 0; index < 3; index++) begin
        arq_block block;
        int resent;
        int expected;
        block = model.blocks[reported + index];
        resent = 0;
        foreach (block.packets[index_packet])
          if (block.packets[index_packet].attempt == 1 && block.packets[index_packet].ended
              && !block.packets[index_packet].aborted) resent++;
        if (inject == "double_resend" && round == 0 && index == 0) resent++;
        expected = (ack_pending && index == 2) ? 0 : 1;
        if (resent != expected || block.last_attempt() != expected)
          fail($sformatf("sequence %0d reported lost with the lanes full: %0d complete resends, latest attempt %0d, expected %0d",
                         block.seq, resent, block.last_attempt(), expected));
      end
      for (int index = reported + 3; index <= fresh; index++)
        if (model.blocks[index].packets.size() != 1 || model.blocks[index].complete_sends() != 1)
          fail($sformatf("sequence %0d was sent %0d times, %0d of them to the end, around a report with the lanes full",
                         seq_of(index), model.blocks[index].packets.size(), model.blocks[index].complete_sends()));
      if (resends_after - resends_before != 3)
        fail($sformatf("RESENDS rose by %0d after a loss report for 3 blocks", resends_after - resends_before));
    end
    drain_and_check(1'b1);
  endtask

  // a loss report that meets a resend waiting on its port

  // Block q times out on carrier 0 and its resend waits on egr1 with word 0
  // shown. A loss report for q then refers to the first attempt and must be
  // discarded, not held until the resend ends: first with an ack of q before
  // the port is released and the slot taken by block q + W, then without one.
  task automatic test_loss_reuse();
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 600);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    for (int variant = 0; variant < 2; variant++) begin
      int lost;
      logic [31:0] losses_before;
      logic [31:0] losses_after;
      ring_write(ADDR_TIMEOUT_BASE, 600);
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 0) ? 128 : 0);
      wait_cycles(200);
      lost = model.blocks.size();
      lose(seq_of(lost), 0, FATE_LOSE_SILENT);
      send_blocks(1, 256);
      for (int guard = 0; guard < 400 && model.blocks[lost].complete_sends() == 0; guard++) @(posedge clk_core);

      // the resend goes to carrier 1 and waits there
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 1) ? 128 : 0);
      ready_hold[1] = 1'b1;
      for (int guard = 0; guard < 600 + 4 * window + 400 && count_attempts(seq_of(lost)) < 2; guard++)
        @(posedge clk_core);
      if (count_attempts(seq_of(lost)) != 2 || model.blocks[lost].packets[1].lane != 1) begin
        fail($sformatf("sequence %0d did not time out onto carrier 1", seq_of(lost)));
        break;
      end
      ring_write(ADDR_TIMEOUT_BASE, 60000);
      wait_ring_cycles(70);
      ring_read(ADDR_LOSSES, losses_before);

      ack_at(cycle + 2, 2, 1'b1, seq_of(lost), 32'h1);
      wait_cycles(20);
      if (variant == 0) ack_at(cycle + 2, 3, 1'b0, seq_of(lost), 32'h1);
      wait_cycles(20);
      ready_hold[1] = 1'b0;
      wait_cycles(400);
      if (model.blocks[lost].complete_sends() != 2)
        fail($sformatf("the resend of sequence %0d held on egr1 did not end", seq_of(lost)));

      if (variant == 0) begin
        // the next owner of the slot goes to carrier 2
        int reuse;
        for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
        wait_cycles(40);
        send_blocks(window - 1, 256);
        for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 2) ? 128 : 0);
        wait_cycles(40);
        reuse = model.blocks.size();
        send_blocks(1, 256);
        wait_cycles(600);
        if (inject == "reuse") model.blocks[reuse].packets.push_back(model.blocks[reuse].packets[0]);
        if (reuse != lost + window || model.blocks[reuse].packets.size() != 1
            || model.blocks[reuse].last_attempt() != 0 || model.blocks[reuse].packets[0].lane != 2)
          fail($sformatf("sequence %0d in the slot of acknowledged sequence %0d was sent %0d times up to attempt %0d",
                         seq_of(reuse), seq_of(lost), model.blocks[reuse].packets.size(),
                         model.blocks[reuse].last_attempt()));
      end else if (count_attempts(seq_of(lost)) != 2) begin
        fail($sformatf("sequence %0d was sent %0d times after a loss report that came while its resend waited",
                       seq_of(lost), count_attempts(seq_of(lost))));
      end
      wait_ring_cycles(70);
      ring_read(ADDR_LOSSES, losses_after);
      if (losses_after != losses_before)
        fail($sformatf("LOSSES moved from %0d to %0d on a report that came while the resend waited", losses_before,
                       losses_after));
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    drain_and_check(1'b1);
  endtask

  // loss report of the base block of a full window as the next block drops it

  task automatic test_overwrite();
    int offsets[10] = '{0, 10, 20, 26, 28, 30, 32, 34, 45, -1};
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 60000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    foreach (offsets[round]) begin
      int base;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      arq_block block;
      sweep_acks();
      wait_cycles(200);
      base = model.blocks.size();
      for (int index = 0; index < window; index++) lose(seq_of(base + index), -1, FATE_LOSE_SILENT);
      offer_blocks(window - 1, 256);

      // back-to-back reads of BLOCKS_IN while it counts
      if (round == 0) begin
        logic [31:0] previous;
        previous = 0;
        for (int read = 0; read < 24; read++) begin
          logic [31:0] value;
          int size_before;
          size_before = model.blocks.size();
          ring_read(ADDR_BLOCKS_IN, value);
          if (value < previous || value > model.blocks.size() || value + 12 < size_before)
            fail($sformatf("BLOCKS_IN reads %0d after %0d, with %0d to %0d blocks allocated during the read", value,
                           previous, size_before, model.blocks.size()));
          previous = value;
        end
      end
      wait_ingress_done();
      wait_cycles(300);
      wait_ring_cycles(70);
      ring_read(ADDR_DROPS, drops_before);

      if (offsets[round] >= 0) begin
        // report while block base + W - 1 streams in, 10 words of base + W, a pause
        ingress_words_left += PAYLOAD_WORDS + 10;
        while (model.blocks.size() < base + window) @(posedge clk_core);
        wait_cycles(offsets[round]);
        ack_at(cycle + 2, round % 4, 1'b1, seq_of(base), 32'h1);
        wait_ingress_done();
        wait_cycles(300);
        ingress_words_left += PAYLOAD_WORDS - 10;
        wait_ingress_done();
      end else begin
        // the resend starts while ingress pauses, waits after word 0, and
        // ingress then resumes with the block that drops it
        send_blocks(1, 256);
        for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 0) ? 128 : 0);
        wait_cycles(100);
        ready_hold[0] = 1'b1;
        ack_at(cycle + 2, 0, 1'b1, seq_of(base), 32'h1);
        for (int guard = 0; guard < 200 && count_attempts(seq_of(base)) < 2; guard++) @(posedge clk_core);
        if (count_attempts(seq_of(base)) != 2) fail($sformatf("sequence %0d was not resent in the pause", seq_of(base)));
        send_blocks(1, 256);
        wait_cycles(20);
        ready_hold[0] = 1'b0;
        wait_cycles(100);
        for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
        if (count_attempts(seq_of(base)) == 2 && !(model.blocks[base].packets[1].ended && model.blocks[base].packets[1].aborted))
          fail($sformatf("the resend of sequence %0d waiting while its slot was taken did not end with the abort word",
                         seq_of(base)));
      end
      wait_cycles(400);
      wait_ring_cycles(70);
      ring_read(ADDR_DROPS, drops_after);
      if (inject == "drops" && round == 0) drops_after++;
      if (drops_after - drops_before != 1)
        fail($sformatf("DROPS rose by %0d when sequence %0d, reported lost, was dropped", drops_after - drops_before,
                       seq_of(base)));
      block = model.blocks[base];
      note($sformatf("overwrite: report %0d cycles into the last block, sequence %0d sent %0d times, %0d to the end",
                     offsets[round], block.seq, block.packets.size(), block.complete_sends()));
      foreach (block.packets[index_packet])
        if (block.packets[index_packet].attempt > 0 && block.packets[index_packet].ended && !block.packets[index_packet].aborted)
          fail($sformatf("sequence %0d was resent to its end from a slot that a new block took (report %0d cycles into the last block)",
                         block.seq, offsets[round]));
    end
    sweep_acks();
    wait_cycles(200);
    drain_and_check(1'b1);
  endtask

  // the timeout runs from queueing, not from the end of the send

  task automatic test_send_time();
    int first;
    int late;
    longint delay;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 3000);
    ring_write(ADDR_DECAY, 0);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = (carrier == 0) ? 128 : 0;
      set_ready(carrier, (carrier == 0) ? 32 : 256);
    end
    wait_tready();
    send_rates();

    // seven blocks ahead of q on a carrier that takes a word every eighth cycle
    first = model.blocks.size();
    late = first + 7;
    for (int index = 0; index < 8; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
    send_blocks(8, 256);
    for (int guard = 0; guard < 4000 && model.blocks[late].complete_sends() == 0; guard++) @(posedge clk_core);
    ack_at(cycle + 2, 0, 1'b0, seq_of(first), 32'h7f);
    for (int guard = 0; guard < 3000 + 4 * window + 400 && count_attempts(seq_of(late)) < 2; guard++)
      @(posedge clk_core);
    if (count_attempts(seq_of(late)) < 2) begin
      fail($sformatf("sequence %0d was not resent after its timeout", seq_of(late)));
    end else begin
      delay = model.blocks[late].packets[1].first_visible - model.blocks[late].last_word_cycle;
      // a timeout counted from the end of the first send would come this much later
      if (inject == "send_time") delay += model.blocks[late].packets[0].finish - model.blocks[late].last_word_cycle;
      note($sformatf("sequence %0d: attempt 0 ended %0d cycles and attempt 1 showed %0d cycles after the last payload word",
                     seq_of(late), model.blocks[late].packets[0].finish - model.blocks[late].last_word_cycle, delay));
      if (delay < 3000 + 1 || delay > 3000 + 2 + 4 * window + REPICK_CYCLES)
        fail($sformatf("sequence %0d was resent %0d cycles after its last payload word, the timeout of 3000 runs from queueing",
                       seq_of(late), delay));
    end
    set_ready(0, 256);
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    wait_cycles(600);

    // packets end on all four lanes in one cycle while a timeout is due
    begin
      int timed;
      longint due;
      logic [31:0] counts_before[5];
      logic [31:0] counts_after[5];
      int addresses[5] = '{'h60, 'h64, 'h68, 'h6c, 'h58};
      longint sent_total;
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 0) ? 128 : 0);
      wait_cycles(40);
      timed = model.blocks.size();
      lose(seq_of(timed), 0, FATE_LOSE_SILENT);
      send_blocks(1, 256);
      for (int guard = 0; guard < 400 && model.blocks[timed].complete_sends() == 0; guard++) @(posedge clk_core);
      wait_ring_cycles(70);
      foreach (addresses[index]) ring_read(addresses[index], counts_before[index]);
      due = model.blocks[timed].last_word_cycle + 3002;
      while (cycle < due - 1800) @(posedge clk_core);
      for (int carrier = 0; carrier < 4; carrier++) begin
        for (int other = 0; other < 4; other++) set_rate(other, (other == carrier) ? 128 : 0);
        wait_cycles(40);
        hold_last_word[carrier] = 1'b1;
        send_blocks(1, 256);
      end
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
      while (cycle < due + window) @(posedge clk_core);
      for (int lane = 0; lane < 4; lane++) hold_last_word[lane] = 1'b0;
      wait_cycles(4 * window + 600);
      for (int lane = 0; lane < 4; lane++) begin
        arq_block block;
        block = model.blocks[timed + 1 + lane];
        if (block.packets.size() != 1 || block.complete_sends() != 1 || block.packets[0].lane != lane
            || block.packets[0].finish != model.blocks[timed + 1].packets[0].finish)
          fail($sformatf("sequence %0d held on its last word on egr%0d did not end with the others", block.seq, lane));
      end
      if (model.blocks[timed].last_attempt() != 1)
        fail($sformatf("sequence %0d due for its timeout as four packets ended went up to attempt %0d, expected 1",
                       seq_of(timed), model.blocks[timed].last_attempt()));
      wait_ring_cycles(70);
      foreach (addresses[index]) ring_read(addresses[index], counts_after[index]);
      sent_total = 0;
      for (int lane = 0; lane < 4; lane++) begin
        sent_total += counts_after[lane] - counts_before[lane];
        if (counts_after[lane] - counts_before[lane] < 1)
          fail($sformatf("SENT%0d rose by %0d with a packet ended on egr%0d", lane, counts_after[lane] - counts_before[lane], lane));
      end
      if (sent_total != 5 || counts_after[4] - counts_before[4] != 1)
        fail($sformatf("SENT0 to SENT3 rose by %0d in all and TIMEOUTS by %0d, expected 5 and 1", sent_total,
                       counts_after[4] - counts_before[4]));
    end
    drain_and_check(1'b1);
  endtask

  // a new block and a resend ready for one carrier in one cycle

  // Carrier 0 alone has a rate. Block q is sent and not acknowledged, and a
  // loss report for q is sampled a swept number of cycles before the last
  // payload word of the next block n. Lone runs give the cycles from a report
  // to word 0 of its resend and from a last payload word to word 0 of its
  // block on the idle lane, and both are queued that many cycles before word 0
  // shows. The two meet where the resend would have been queued in the cycle
  // of the block-complete event of n, which must go first.
  task automatic test_new_before_resend();
    int resend_latency;
    int new_latency;
    int meet_lead;
    int meets;
    int rounds;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 60000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = (carrier == 0) ? 128 : 0;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    // resend alone
    begin
      int lost;
      longint report;
      send_lost_block(lost);
      report = cycle + 4;
      ack_at(report, 2, 1'b1, seq_of(lost), 32'h1);
      for (int guard = 0; guard < 400 && count_attempts(seq_of(lost)) < 2; guard++) @(posedge clk_core);
      if (count_attempts(seq_of(lost)) < 2) begin
        fail($sformatf("sequence %0d was not resent after a loss report on an idle carrier", seq_of(lost)));
        finish_run();
      end
      resend_latency = int'(model.blocks[lost].packets[1].first_visible - report);
      wait_cycles(200);
    end

    // new block alone
    begin
      int fresh;
      fresh = model.blocks.size();
      send_blocks(1, 256);
      for (int guard = 0; guard < 400 && count_attempts(seq_of(fresh)) < 1; guard++) @(posedge clk_core);
      if (count_attempts(seq_of(fresh)) < 1) begin
        fail($sformatf("sequence %0d was not sent on an idle carrier", seq_of(fresh)));
        finish_run();
      end
      new_latency = int'(model.blocks[fresh].packets[0].first_visible - model.blocks[fresh].last_word_cycle);
      wait_cycles(200);
    end
    meet_lead = resend_latency - new_latency;
    note($sformatf("word 0 shows %0d cycles after a loss report and %0d cycles after a last payload word, so the two meet with the report %0d cycles ahead",
                   resend_latency, new_latency, meet_lead));
    if (meet_lead < 0 || meet_lead > PAYLOAD_WORDS - 8) begin
      fail($sformatf("a report %0d cycles ahead of the last payload word cannot be placed", meet_lead));
      finish_run();
    end

    // from the resend clearly first to the new block clearly first
    meets = 0;
    rounds = 0;
    for (int lead = meet_lead + 3; lead >= meet_lead - 3; lead--) begin
      int lost;
      int fresh;
      longint report;
      longint last_word;
      longint resend_queued;
      longint new_queued;
      longint resend_shown;
      longint new_shown;
      bit met;
      send_lost_block(lost);
      fresh = model.blocks.size();
      offer_blocks(1, 256);
      while (model.blocks.size() <= fresh) @(posedge clk_core);
      report = model.blocks[fresh].alloc_cycle + PAYLOAD_WORDS - 1 - lead;
      if (report < cycle + 2) begin
        fail($sformatf("the report for sequence %0d %0d cycles ahead of the last payload word came too late to place",
                       seq_of(lost), lead));
        continue;
      end
      ack_at(report, 2, 1'b1, seq_of(lost), 32'h1);
      wait_ingress_done();
      for (int guard = 0; guard < 400 && (count_attempts(seq_of(lost)) < 2 || count_attempts(seq_of(fresh)) < 1); guard++)
        @(posedge clk_core);
      wait_cycles(100);
      rounds++;
      if (count_attempts(seq_of(lost)) != 2 || count_attempts(seq_of(fresh)) != 1) begin
        fail($sformatf("sequence %0d was sent %0d times and sequence %0d %0d times, with a report %0d cycles ahead of the last payload word",
                       seq_of(lost), count_attempts(seq_of(lost)), seq_of(fresh), count_attempts(seq_of(fresh)), lead));
        continue;
      end

      // where each would have been queued, from the lone runs
      last_word = model.blocks[fresh].last_word_cycle;
      resend_queued = report + resend_latency;
      new_queued = last_word + new_latency;
      met = (resend_queued == new_queued);
      resend_shown = model.blocks[lost].packets[1].first_visible;
      new_shown = model.blocks[fresh].packets[0].first_visible;
      if (inject == "resend_first" && met) resend_shown = new_shown - 1;
      note($sformatf("report %0d cycles ahead of the last payload word: resend due at %0d, new block at %0d, word 0 of the resend at %0d, of the new block at %0d",
                     last_word - report, resend_queued, new_queued, resend_shown, new_shown));
      if (met) meets++;

      if (model.blocks[lost].packets[1].lane != 0 || model.blocks[fresh].packets[0].lane != 0) begin
        fail($sformatf("sequences %0d and %0d went to carriers %0d and %0d, only carrier 0 has a rate", seq_of(lost),
                       seq_of(fresh), model.blocks[lost].packets[1].lane, model.blocks[fresh].packets[0].lane));
      end else if (resend_queued < new_queued) begin
        if (resend_shown != resend_queued || new_shown <= resend_shown)
          fail($sformatf("the resend of sequence %0d, due %0d cycles ahead of sequence %0d, showed word 0 at %0d, expected %0d, and the new block at %0d",
                         seq_of(lost), new_queued - resend_queued, seq_of(fresh), resend_shown, resend_queued, new_shown));
      end else begin
        if (new_shown != new_queued || resend_shown <= new_shown + BLOCK_WORDS - 1)
          fail($sformatf("sequence %0d showed word 0 at %0d, expected %0d, and the resend of sequence %0d at %0d, although the resend was due %s",
                         seq_of(fresh), new_shown, new_queued, seq_of(lost), resend_shown,
                         met ? "in the cycle of the new block's event" : $sformatf("%0d cycles after it", resend_queued - new_queued)));
      end
    end
    $display("new block and resend met in %0d of %0d rounds", meets, rounds);
    if (meets == 0) fail("the new block's event and the resend never met in one cycle");
    drain_and_check(1'b1);
  endtask

  // one block sent to its end on the idle lane and lost without a report
  task automatic send_lost_block(output int lost);
    lost = model.blocks.size();
    lose(seq_of(lost), 0, FATE_LOSE_SILENT);
    send_blocks(1, 256);
    for (int guard = 0; guard < 400 && model.blocks[lost].complete_sends() == 0; guard++) @(posedge clk_core);
    if (model.blocks[lost].complete_sends() == 0) fail($sformatf("sequence %0d was not sent to its end", seq_of(lost)));
    wait_cycles(60);
  endtask

  // reads of one bank by several lanes

  // Each lane in turn takes a block of its bank with its tready low, so that it
  // reads the bank alone until its skid buffer is full and then waits with word
  // 0 on its port. The lane served last on a bank is the last one filled from
  // it, or a lane that then sends a whole block of that bank. With ingress
  // paused, every tready rises in one cycle, and from the first word that the
  // lanes of one bank no longer take together, the bank must serve them in turn
  // from the lane after that one.
  task automatic test_bank_round_robin();
    int orders[8][4] = '{'{0, 1, 2, 3}, '{3, 0, 2, 1}, '{2, 0, 3, -1}, '{1, 3, 0, -1}, '{3, 1, 0, 2},
                         '{0, 3, 2, -1}, '{1, 2, 3, 0}, '{2, 1, 3, -1}};
    int presets[8] = '{-1, -1, 1, -1, -1, -1, -1, -1};
    int bank_count;
    int first_index;
    int period;
    bit covered[8][4];
    bit crowded[8];
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 60000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();
    bank_count = window / 16;
    first_index = model.blocks.size();
    foreach (covered[bank, lane]) covered[bank][lane] = 1'b0;
    foreach (crowded[bank]) crowded[bank] = 1'b0;

    // every pointer position of every bank, two banks at a time

    // Lanes s+1 and s are filled from one bank, and lanes s+3 and s+2 from the
    // next. Only a pointer at s serves s+1 ahead of s, so any other value that
    // the pointer takes while its bank idles changes the order. The blocks
    // between go out whole on lane s and read neither bank, and each round ends
    // on the first bank of the next. The rounds come back to bank 0 after half
    // the bank count, or after the whole count when it is odd, and s then steps.
    period = (bank_count % 2 == 0) ? bank_count / 2 : bank_count;
    for (int round = 0; round < 2 * bank_count; round++) begin
      int served;
      int bank;
      int lanes[$];
      int banks[$];
      served = round / period;
      bank = (2 * round) % bank_count;
      lanes = '{(served + 1) % 4, (served + 3) % 4, served, (served + 2) % 4};
      banks = '{bank, (bank + 1) % bank_count, bank, (bank + 1) % bank_count};
      contend(lanes, banks, -1, covered, crowded);
    end

    // three and four lanes on one bank, one case for each bank
    for (int scenario = 0; scenario < bank_count; scenario++) begin
      int lanes[$];
      int banks[$];
      int bank;
      bank = model.blocks.size() % bank_count;
      for (int position = 0; position < 4; position++)
        if (orders[scenario][position] >= 0) begin
          lanes.push_back(orders[scenario][position]);
          banks.push_back(bank);
        end
      contend(lanes, banks, presets[scenario], covered, crowded);
    end

    for (int bank = 0; bank < bank_count; bank++) begin
      for (int lane = 0; lane < 4; lane++)
        if (!covered[bank][lane]) fail($sformatf("the order of bank %0d was never checked with egr%0d served last", bank, lane));
      if (!crowded[bank]) fail($sformatf("the order of bank %0d was never checked with three or four lanes", bank));
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    wait_cycles(400);

    // a stale entry reads its bank before the lane discards it, which the ports
    // never show, so every block of the test must have been outstanding until
    // its packet started and kept its slot until acknowledged, and nothing may
    // have been resent, dropped or timed out
    for (int index = first_index; index < model.blocks.size(); index++) begin
      arq_block block;
      block = model.blocks[index];
      if (block.packets.size() != 1 || block.complete_sends() != 1 || block.last_attempt() != 0
          || block.first_ack() <= block.packets[0].first_visible || block.reuse_cycle < block.first_ack())
        fail($sformatf("sequence %0d was not sent once from an entry that stayed current, so a stale entry may have moved the round robin",
                       block.seq));
    end
    begin
      int addresses[5] = '{ADDR_RESENDS, ADDR_DROPS, 'h4c, ADDR_LOSSES, 'h58};
      wait_ring_cycles(70);
      foreach (addresses[index]) begin
        logic [31:0] value;
        ring_read(addresses[index], value);
        if (value !== 0)
          fail($sformatf("register %02h reads %0d during the round robin test, so its lane queues may have held stale entries",
                         addresses[index], value));
      end
    end
    drain_and_check(1'b1);
  endtask

  // Fills the lanes in order, each from its own bank with the blocks between
  // sent whole on that lane first, then releases them together and checks the
  // order of every bank that was read. A preset lane then sends a whole block of
  // the last bank before the release.
  task automatic contend(int lanes[$], int banks[$], int preset, ref bit covered[8][4], ref bit crowded[8]);
    int bank_count;
    int blocks[$];
    int preset_block;
    longint release_cycle;
    bank_count = window / 16;
    preset_block = -1;

    // fill each lane from its bank
    foreach (lanes[position]) begin
      int lane;
      int fillers;
      lane = lanes[position];
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == lane) ? 128 : 0);
      wait_cycles(12);
      fillers = (banks[position] - model.blocks.size() % bank_count + bank_count) % bank_count;
      if (fillers > 0) begin
        int last;
        last = model.blocks.size() + fillers - 1;
        send_blocks(fillers, 256);
        for (int guard = 0; guard < 1000 && model.blocks[last].complete_sends() == 0; guard++) @(posedge clk_core);
        wait_cycles(8);
      end
      ready_hold[lane] = 1'b1;
      blocks.push_back(model.blocks.size());
      send_blocks(1, 256);
      wait_cycles(16);
    end

    // a whole block of the bank on another lane moves the pointer there
    if (preset >= 0) begin
      int bank;
      bank = banks[banks.size() - 1];
      preset_block = model.blocks.size() + (bank - model.blocks.size() % bank_count + bank_count) % bank_count;
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == preset) ? 128 : 0);
      wait_cycles(12);
      send_blocks(preset_block - model.blocks.size() + 1, 256);
      for (int guard = 0; guard < 1000 && model.blocks[preset_block].complete_sends() == 0; guard++) @(posedge clk_core);
      if (model.blocks[preset_block].complete_sends() != 1 || model.blocks[preset_block].packets[0].lane != preset) begin
        fail($sformatf("sequence %0d of bank %0d did not go out whole on egr%0d", seq_of(preset_block), bank, preset));
        preset_block = -1;
      end
    end

    // The lane served last fills its skid buffer within a few cycles of word 0,
    // so 40 cycles from word 0 or from the preset's last word leave the bank
    // idle long enough to show that its pointer holds.
    for (int guard = 0; guard < 1000; guard++) begin
      bit settled;
      settled = (cycle >= ingress_last_accept + 40);
      foreach (blocks[position])
        if (cycle < model.blocks[blocks[position]].first_start() + 40) settled = 1'b0;
      if (preset_block >= 0 && cycle < model.blocks[preset_block].packets[0].finish + 40) settled = 1'b0;
      if (settled) break;
      @(posedge clk_core);
    end
    release_cycle = cycle;
    if (ingress_last_accept + 40 > release_cycle)
      fail($sformatf("ingress took a word at cycle %0d, too close to the release of the lanes at %0d",
                     ingress_last_accept, release_cycle));
    foreach (blocks[position]) begin
      longint shown;
      shown = model.blocks[blocks[position]].first_start();
      if (inject == "hold" && !inject_done && position == blocks.size() - 1) begin
        shown = release_cycle - 1;
        inject_done = 1'b1;
      end
      if (shown + 40 > release_cycle)
        fail($sformatf("sequence %0d of bank %0d did not wait on egr%0d with word 0 shown 40 cycles before the release",
                       seq_of(blocks[position]), banks[position], lanes[position]));
    end
    foreach (lanes[position]) ready_hold[lanes[position]] = 1'b0;
    for (int guard = 0; guard < 1000; guard++) begin
      bit done;
      done = 1'b1;
      foreach (blocks[position]) if (model.blocks[blocks[position]].complete_sends() == 0) done = 1'b0;
      if (done) break;
      @(posedge clk_core);
    end
    wait_cycles(8);

    // each bank's lanes in the order filled
    for (int bank = 0; bank < bank_count; bank++) begin
      int bank_lanes[$];
      int bank_blocks[$];
      int served_last;
      foreach (banks[position])
        if (banks[position] == bank) begin
          bank_lanes.push_back(lanes[position]);
          bank_blocks.push_back(blocks[position]);
        end
      if (bank_lanes.size() == 0) continue;
      served_last = bank_lanes[bank_lanes.size() - 1];
      if (preset >= 0 && bank == banks[banks.size() - 1]) begin
        if (preset_block < 0) continue;
        served_last = preset;
      end
      if (check_round_robin(bank, bank_lanes, bank_blocks, served_last)) begin
        covered[bank][served_last] = 1'b1;
        if (bank_lanes.size() >= 3) crowded[bank] = 1'b1;
      end
    end
  endtask

  bit round_robin_swapped[2] = '{default: 1'b0};

  // Words that the lanes take in one cycle came from their skid buffers. From
  // the first word that they take apart, each word was read from the bank in
  // its own cycle and shows a fixed number of edges after its grant, so the
  // port order is the grant order.
  function automatic bit check_round_robin(int bank, int lanes[$], int blocks[$], int served_last);
    int count;
    int expected[$];
    longint cycles[4][BLOCK_WORDS];
    int next_word[4];
    int apart;
    int served;
    string order;
    count = lanes.size();
    for (int step = 1; step <= 4; step++)
      foreach (lanes[position])
        if (lanes[position] == ((served_last + step) & 3)) expected.push_back(position);

    foreach (blocks[position]) begin
      arq_block block;
      block = model.blocks[blocks[position]];
      if (block.packets.size() != 1 || block.packets[0].lane != lanes[position] || block.complete_sends() != 1
          || block.packets[0].word_cycles.size() != BLOCK_WORDS) begin
        fail($sformatf("sequence %0d of bank %0d was not sent once to its end on egr%0d", block.seq, bank,
                       lanes[position]));
        return 1'b0;
      end
      for (int word = 0; word < BLOCK_WORDS; word++) cycles[position][word] = block.packets[0].word_cycles[word];
    end

    apart = -1;
    for (int word = 0; word < BLOCK_WORDS && apart < 0; word++)
      foreach (lanes[position])
        if (cycles[position][word] != cycles[0][word]) apart = word;
    if (apart <= 0) begin
      fail($sformatf("lanes %s took the words of bank %0d %s, so they never contended for it",
                     lane_list(lanes), bank, (apart == 0) ? "apart from word 0 on" : "all together"));
      return 1'b0;
    end
    if (inject == "round_robin" && !round_robin_swapped[count >= 3]) begin
      longint swapped;
      swapped = cycles[expected[0]][apart];
      cycles[expected[0]][apart] = cycles[expected[1]][apart];
      cycles[expected[1]][apart] = swapped;
      round_robin_swapped[count >= 3] = 1'b1;
    end

    // merge the lanes' words from there in port order
    foreach (lanes[position]) next_word[position] = apart;
    served = 0;
    order = "";
    while (1) begin
      int pick;
      pick = -1;
      foreach (lanes[position])
        if (next_word[position] < BLOCK_WORDS
            && (pick < 0 || cycles[position][next_word[position]] < cycles[pick][next_word[pick]]))
          pick = position;
      if (pick < 0) break;
      foreach (lanes[position])
        if (position != pick && next_word[position] < BLOCK_WORDS
            && cycles[position][next_word[position]] == cycles[pick][next_word[pick]]) begin
          fail($sformatf("egr%0d and egr%0d took words %0d and %0d of bank %0d in one cycle after they had been apart",
                         lanes[pick], lanes[position], next_word[pick], next_word[position], bank));
          return 1'b0;
        end
      if (served < 2 * count) order = $sformatf("%s %0d", order, lanes[pick]);
      if (pick != expected[served % count]) begin
        fail($sformatf("bank %0d served egr%0d where round robin after egr%0d gives egr%0d, at word %0d (port order from word %0d:%s)",
                       bank, lanes[pick], served_last, lanes[expected[served % count]], next_word[pick], apart, order));
        return 1'b0;
      end
      if (next_word[pick] > apart && cycles[pick][next_word[pick]] - cycles[pick][next_word[pick] - 1] != count) begin
        fail($sformatf("egr%0d took word %0d of bank %0d %0d cycles after word %0d, with %0d lanes reading the bank in turn",
                       lanes[pick], next_word[pick], bank, cycles[pick][next_word[pick]] - cycles[pick][next_word[pick] - 1],
                       next_word[pick] - 1, count));
        return 1'b0;
      end
      next_word[pick]++;
      served++;
    end
    note($sformatf("bank %0d: lanes %s filled in that order, egr%0d served last, port order from word %0d:%s ...",
                   bank, lane_list(lanes), served_last, apart, order));
    return 1'b1;
  endfunction

  function automatic string lane_list(int lanes[$]);
    string text;
    text = "";
    foreach (lanes[position])
      text = (position == 0) ? $sformatf("%0d", lanes[position]) : $sformatf("%s,%0d", text, lanes[position]);
    return text;
  endfunction

  // timeout bits

  // A stuck bit of the timeout in force moves a resend by its weight. The
  // interface's bounds (scan time, re-pick and the first send's start) resolve
  // only the weights above this window, so lower bits are shown by pairs of
  // timeouts whose scan visits come a whole number of periods apart.
  int timeout_level[4];
  bit timeout_one[3][16];
  bit timeout_zero[3][16];
  bit timeout_pair[4][16];
  int probe_repeat[int];
  int probe_timeouts = 0;
  int probe_shift = 0;
  int probe_carrier = 2;
  int scan_period = 0;
  int scan_step = 0;
  string timeout_test = "timeout_bits";

  function automatic int timeout_window();
    return 4 * window + REPICK_CYCLES + 8;
  endfunction

  function automatic int level_band(int level);
    return (level >= 8) ? 2 : (level >= 4) ? 1 : 0;
  endfunction

  task automatic wait_settled(int limit, string what);
    int guard;
    guard = 0;
    while (!(lanes_idle() && far_ends_idle() && directed_due.size() == 0 && all_acknowledged()) && guard < limit) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= limit) fail($sformatf("%s: blocks still outstanding %0d cycles later", what, limit));
  endtask

  // counter changes since the last call, from copies at most 64 clk_ring cycles old
  longint counter_mark[3];

  task automatic timeout_counters(int losses, int timeouts, int resends, string what);
    int addresses[3] = '{ADDR_LOSSES, ADDR_TIMEOUTS, ADDR_RESENDS};
    int expected[3];
    longint change[3];
    expected = '{losses, timeouts, resends};
    wait_ring_cycles(70);
    foreach (addresses[index]) begin
      logic [31:0] value;
      ring_read(addresses[index], value);
      change[index] = longint'(value) - counter_mark[index];
      counter_mark[index] = value;
    end
    if (inject == "timeout_bit" && what == "sweep") change[1]++;
    if (inject == "timeout_carrier" && what == "set bits") change[1]++;
    if (change[0] != expected[0] || change[1] != expected[1] || change[2] != expected[2])
      fail($sformatf("%s: LOSSES +%0d, TIMEOUTS +%0d, RESENDS +%0d, expected +%0d, +%0d, +%0d", what, change[0],
                     change[1], change[2], expected[0], expected[1], expected[2]));
  endtask

  // One block lost on every attempt. From attempt 1 on, each attempt is queued
  // a fixed time after the scan visit that timed out the one before, so two
  // consecutive attempts lie a whole number of scan periods apart. Below 64
  // cycles attempt 1 can cut attempt 0 short, so attempts 2 and 3 are used.
  task automatic timeout_probe(int timeout, output int repeats);
    int index;
    int seq;
    int first;
    longint deadline;
    longint interval;
    arq_block block;
    if (probe_repeat.exists(timeout)) begin
      repeats = probe_repeat[timeout];
      return;
    end
    repeats = -1;
    first = (timeout < 64) ? 2 : 1;
    ring_write(ADDR_TIMEOUT_BASE, timeout);
    wait_ring_cycles(34);
    index = model.blocks.size();
    seq = seq_of(index);
    lose(seq, -1, FATE_LOSE_SILENT);
    send_blocks(1, 256);
    deadline = cycle + (first + 1) * (timeout + 1 + 4 * window + REPICK_CYCLES) + 100;
    while (count_attempts(seq) < first + 2 && cycle < deadline) @(posedge clk_core);
    ack_at(cycle + 2, 0, 1'b0, seq, 32'h1);
    wait_settled(400, $sformatf("timeout %0d probe", timeout));
    block = model.blocks[index];
    probe_timeouts += block.packets.size() - 1;
    if (block.packets.size() != first + 2) begin
      fail($sformatf("timeout %0d: sequence %0d lost on every attempt was sent %0d times, expected attempts 0 to %0d",
                     timeout, seq, block.packets.size(), first + 1));
      return;
    end
    foreach (block.packets[attempt]) begin
      int lane;
      lane = block.packets[attempt].lane;
      if (inject == "timeout_carrier" && probe_carrier == 3 && timeout >= 2 * scan_period && attempt == 1) lane = 0;
      if (lane != probe_carrier) begin
        fail($sformatf("timeout %0d: attempt %0d of sequence %0d went to carrier %0d, expected carrier %0d, the only one with a rate",
                       timeout, attempt, seq, lane, probe_carrier));
        return;
      end
    end
    if (block.packets[1].first_visible - block.last_word_cycle < timeout + 1)
      fail($sformatf("timeout %0d: sequence %0d was resent %0d cycles after its last payload word", timeout, seq,
                     block.packets[1].first_visible - block.last_word_cycle));
    if (!block.packets[first - 1].ended || block.packets[first - 1].finish + 8 > block.packets[first].first_visible)
      fail($sformatf("timeout %0d: attempt %0d of sequence %0d did not start on an idle lane", timeout, first, seq));
    interval = block.packets[first + 1].first_visible - block.packets[first].first_visible + probe_shift;
    probe_shift = 0;
    if (scan_period == 0) scan_period = int'(interval);
    if (scan_period < 1 || scan_period > 4 * window) begin
      fail($sformatf("timeout 0: attempts %0d and %0d of sequence %0d lie %0d cycles apart, not one scan of at most %0d",
                     first, first + 1, seq, scan_period, 4 * window));
      scan_period = -1;
      return;
    end
    if (interval % scan_period != 0)
      fail($sformatf("timeout %0d: attempts %0d and %0d of sequence %0d lie %0d cycles apart, not a whole number of %0d-cycle scan periods",
                     timeout, first, first + 1, seq, interval, scan_period));
    repeats = int'(interval / scan_period);
    probe_repeat[timeout] = repeats;
  endtask

  function automatic int expected_repeats(int timeout, int step);
    return (timeout < step) ? 1 : (timeout - step) / scan_period + 2;
  endfunction

  // the smallest timeout that waits for a second scan visit, then each low bit
  // clear and set on either side of a step, with the level held at 0 or 1
  task automatic timeout_pairs(int carrier);
    int low;
    int high;
    int step;
    int repeats;
    ring_write(ADDR_DECAY, 1);
    for (int other = 0; other < 4; other++) set_rate(other, (other == carrier) ? 64 : 0);
    wait_cycles(60);
    probe_repeat.delete();
    probe_carrier = carrier;

    // the step found on another carrier is tried first
    step = -1;
    if (scan_step > 0) begin
      int repeats_below;
      timeout_probe(scan_step - 1, repeats_below);
      timeout_probe(scan_step, repeats);
      if (repeats_below == 1 && repeats == 2) step = scan_step;
    end

    if (step < 0) begin
      timeout_probe(0, repeats);
      if (scan_period < 1) return;
      timeout_probe(scan_period, repeats);
      if (repeats != 2) begin
        fail($sformatf("carrier %0d: a timeout of one scan period (%0d cycles) waited %0d periods of the scan's visits to a lone block",
                       carrier, scan_period, repeats));
        return;
      end
      low = 0;
      high = scan_period;
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        timeout_probe(middle, repeats);
        if (repeats == 1) begin
          low = middle;
        end else if (repeats == 2) begin
          high = middle;
        end else begin
          fail($sformatf("carrier %0d: timeout %0d, below one scan period, waited %0d periods of the scan's visits to a lone block",
                         carrier, middle, repeats));
          return;
        end
      end
      step = high;
      scan_step = step;
    end
    $display("%s: carrier %0d: scan period %0d cycles, a second visit from timeout %0d", timeout_test, carrier,
             scan_period, step);

    for (int bit_index = 0; (1 << bit_index) <= timeout_window(); bit_index++) begin
      int weight;
      int below;
      int best;
      int repeats_low;
      int repeats_high;
      weight = 1 << bit_index;
      below = -1;
      best = -1;
      for (int crossing = step; crossing < step + 4 * scan_period && below < 0; crossing += scan_period)
        for (int value = crossing - 1; value >= crossing - weight && value >= 0; value--)
          if (!value[bit_index]) begin
            int known;
            known = int'(probe_repeat.exists(value)) + int'(probe_repeat.exists(value + weight));
            if (known > best) begin
              best = known;
              below = value;
            end
          end
      if (below < 0) begin
        fail($sformatf("bit %0d: no timeout pair found across a scan step", bit_index));
        continue;
      end
      timeout_probe(below, repeats_low);
      if (inject == "timeout_bit" && carrier == 2 && bit_index == 2
          || inject == "timeout_carrier" && carrier == 1 && bit_index == 3) begin
        probe_repeat.delete(below + weight);
        probe_shift = 1 - scan_period;
      end
      timeout_probe(below + weight, repeats_high);
      if (repeats_low != expected_repeats(below, step) || repeats_high != expected_repeats(below + weight, step))
        fail($sformatf("bit %0d on carrier %0d: timeouts %0d and %0d waited %0d and %0d scan periods, expected %0d and %0d with the scan visiting a lone block every %0d cycles",
                       bit_index, carrier, below, below + weight, repeats_low, repeats_high,
                       expected_repeats(below, step), expected_repeats(below + weight, step), scan_period));
      else
        timeout_pair[carrier][bit_index] = 1'b1;
      $display("%s: bit %0d at level 0 or 1 on carrier %0d: timeouts %0d and %0d, %0d and %0d scan periods",
               timeout_test, bit_index, carrier, below, below + weight, repeats_low, repeats_high);
    end

    ring_write(ADDR_DECAY, 0);
    for (int other = 0; other < 4; other++) set_rate(other, 64);
    wait_cycles(60);
  endtask

  // Applied loss reports take carrier 1 to level 4 and carrier 2 to level 8.
  // The rate is high here so that the backlog estimate has run out before the
  // sweep, whose first blocks must find every carrier at the same estimate.
  task automatic timeout_raise_levels();
    for (int carrier = 1; carrier <= 2; carrier++) begin
      int first;
      int reports;
      reports = 4 * carrier;
      for (int other = 0; other < 4; other++) set_rate(other, (other == carrier) ? 255 : 0);
      wait_cycles(60);
      first = model.blocks.size();
      for (int index = 0; index < reports; index++) lose(seq_of(first + index), 0, FATE_LOSE_REPORT);
      send_blocks(reports, 256);
      wait_settled(6000, $sformatf("loss reports on carrier %0d", carrier));
      for (int index = first; index < first + reports; index++)
        if (carrier_of(index) != carrier || model.blocks[index].packets.size() != 2)
          fail($sformatf("sequence %0d, reported lost to raise carrier %0d, went to carrier %0d and was sent %0d times",
                         seq_of(index), carrier, carrier_of(index), model.blocks[index].packets.size()));
      timeout_level[carrier] += reports;
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 64);
    wait_cycles(60);
  endtask

  // TIMEOUT_BASE walked through one bit at a time from bit 9, with one block
  // lost without a report on each carrier in use. Blocks sent back to back on
  // idle carriers with equal rates and link delays go to carriers 0, 1, 2, 3
  // in turn, and carrier 3 joins at level 0 when carrier 0 reaches 4.
  task automatic timeout_sweep();
    int blocks_timed;
    blocks_timed = 0;
    for (int bit_index = 9; bit_index < 16; bit_index++) begin
      int base;
      int count;
      int first;
      int expected[4];
      longint deadline;
      bit all_resent;
      base = 1 << bit_index;
      count = (timeout_level[0] >= 4) ? 4 : 3;
      ring_write(ADDR_TIMEOUT_BASE, base);
      wait_ring_cycles(34);
      first = model.blocks.size();
      for (int index = 0; index < count; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
      send_blocks(count, 256);
      for (int guard = 0; guard < 300 && carrier_of(first + count - 1) < 0; guard++) @(posedge clk_core);

      deadline = cycle;
      for (int carrier = 0; carrier < count; carrier++) begin
        arq_block block;
        block = model.blocks[first + carrier];
        expected[carrier] = timeout_cycles(base, timeout_level[carrier]);
        if (carrier_of(first + carrier) != carrier) begin
          fail($sformatf("TIMEOUT_BASE %0d: sequence %0d went to carrier %0d, expected %0d", base, block.seq,
                         carrier_of(first + carrier), carrier));
        end else begin
          if (block.packets[0].first_visible - block.last_word_cycle > 8)
            fail($sformatf("TIMEOUT_BASE %0d: sequence %0d showed on idle egr%0d %0d cycles after its last payload word",
                           base, block.seq, carrier, block.packets[0].first_visible - block.last_word_cycle));
          if (block.packets[0].first_visible + expected[carrier] + 2 + 4 * window + REPICK_CYCLES > deadline)
            deadline = block.packets[0].first_visible + expected[carrier] + 2 + 4 * window + REPICK_CYCLES;
        end
      end
      all_resent = 1'b0;
      while (!all_resent && cycle <= deadline) begin
        @(posedge clk_core);
        all_resent = 1'b1;
        for (int carrier = 0; carrier < count; carrier++)
          if (model.blocks[first + carrier].packets.size() < 2) all_resent = 1'b0;
      end

      // early for a bit stuck at 0, late for a bit stuck at 1
      for (int carrier = 0; carrier < count; carrier++) begin
        arq_block block;
        int band;
        block = model.blocks[first + carrier];
        band = level_band(timeout_level[carrier]);
        if (block.packets.size() >= 2) blocks_timed++;
        if (block.packets.size() < 2 || carrier_of(first + carrier) != carrier) begin
          fail($sformatf("TIMEOUT_BASE %0d: sequence %0d on carrier %0d at level %0d was not resent within %0d cycles of its timeout of %0d",
                         base, block.seq, carrier, timeout_level[carrier], 4 * window + REPICK_CYCLES + 1,
                         expected[carrier]));
        end else begin
          longint after_last;
          longint after_first;
          after_last = block.packets[1].first_visible - block.last_word_cycle;
          after_first = block.packets[1].first_visible - block.packets[0].first_visible;
          if (inject == "timeout_bit" && bit_index == 11 && band == 0) after_last -= 2048;
          if (inject == "timeout_bit" && bit_index == 10 && band == 2) after_first += 1024;
          $display("timeout_bits: TIMEOUT_BASE %0d, carrier %0d at level %0d, timeout %0d: resent %0d cycles after the last payload word",
                   base, carrier, timeout_level[carrier], expected[carrier], after_last);
          if (after_last < expected[carrier] + 1 || block.packets[1].attempt != 1) begin
            fail($sformatf("TIMEOUT_BASE %0d: sequence %0d on carrier %0d at level %0d was resent as attempt %0d %0d cycles after its last payload word, before its timeout of %0d",
                           base, block.seq, carrier, timeout_level[carrier], block.packets[1].attempt, after_last,
                           expected[carrier]));
          end else if (after_first > expected[carrier] + 1 + 4 * window + REPICK_CYCLES) begin
            fail($sformatf("TIMEOUT_BASE %0d: sequence %0d on carrier %0d at level %0d was resent %0d cycles after its first send, later than its timeout of %0d, the scan and the re-pick",
                           base, block.seq, carrier, timeout_level[carrier], after_first, expected[carrier]));
          end else begin
            for (int bit_seen = 0; bit_seen < 16; bit_seen++)
              if (expected[carrier] & (1 << bit_seen)) timeout_one[band][bit_seen] = 1'b1;
              else timeout_zero[band][bit_seen] = 1'b1;
          end
          if (timeout_level[carrier] < 15) timeout_level[carrier]++;
        end
      end
      wait_settled(4 * window + 2000, $sformatf("TIMEOUT_BASE %0d", base));
      for (int carrier = 0; carrier < count; carrier++)
        if (model.blocks[first + carrier].packets.size() != 2)
          fail($sformatf("TIMEOUT_BASE %0d: sequence %0d was sent %0d times, expected once and one resend", base,
                         model.blocks[first + carrier].seq, model.blocks[first + carrier].packets.size()));
    end
    timeout_counters(0, blocks_timed, blocks_timed, "sweep");
  endtask

  // claimed bits: seen set and seen clear, each time with the resend inside its bounds
  task automatic timeout_summary();
    string names[3] = '{"0-3", "4-7", "8-15"};
    for (int band = 0; band < 3; band++) begin
      string swept;
      string paired;
      string below;
      string never_set;
      string never_clear;
      swept = "";
      paired = "";
      below = "";
      never_set = "";
      never_clear = "";
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        bit resolved;
        resolved = (1 << bit_index) > timeout_window();
        if (timeout_one[band][bit_index] && timeout_zero[band][bit_index] && resolved)
          swept = {swept, $sformatf(" %0d", bit_index)};
        else if (band == 0 && timeout_pair[2][bit_index])
          paired = {paired, $sformatf(" %0d", bit_index)};
        else if (!resolved)
          below = {below, $sformatf(" %0d", bit_index)};
        else if (!timeout_one[band][bit_index])
          never_set = {never_set, $sformatf(" %0d", bit_index)};
        else
          never_clear = {never_clear, $sformatf(" %0d", bit_index)};
        // every bit that the sweep or the pairs can show must have been shown
        if (!(timeout_one[band][bit_index] && timeout_zero[band][bit_index] && resolved
              || band == 0 && timeout_pair[2][bit_index] || band > 0 && (!resolved || bit_index == 15)))
          fail($sformatf("timeout bit %0d at levels %s was never shown", bit_index, names[band]));
      end
      $display("timeout_bits: levels %s: claimed by the sweep:%s", names[band], swept);
      if (paired != "") $display("timeout_bits: levels %s: claimed by scan period pairs:%s", names[band], paired);
      if (below != "")
        $display("timeout_bits: levels %s: not claimed, weight within the %0d-cycle window of scan, re-pick and first send:%s",
                 names[band], timeout_window(), below);
      if (never_set != "" && band == 2)
        $display("timeout_bits: levels %s: not claimed, never 1 at these levels, where the timeout is at most 32767:%s",
                 names[band], never_set);
      else if (never_set != "")
        $display("timeout_bits: levels %s: not claimed, 1 only from TIMEOUT_BASE 43691 on, beyond the sweep:%s",
                 names[band], never_set);
      if (never_clear != "")
        $display("timeout_bits: levels %s: not claimed, never 0 in a timeout of the sweep:%s", names[band], never_clear);
    end
  endtask

  task automatic test_timeout_bits();
    longint first_cycle;
    start_up();
    first_cycle = cycle;
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 60, 0, 1, 0, 0);
      timeout_level[carrier] = 0;
    end
    foreach (timeout_one[band, bit_index]) begin
      timeout_one[band][bit_index] = 1'b0;
      timeout_zero[band][bit_index] = 1'b0;
    end
    foreach (timeout_pair[carrier, bit_index]) timeout_pair[carrier][bit_index] = 1'b0;
    probe_repeat.delete();
    probe_timeouts = 0;
    scan_period = 0;
    scan_step = 0;
    timeout_test = "timeout_bits";
    foreach (counter_mark[index]) counter_mark[index] = 0;
    wait_tready();
    send_rates();

    timeout_pairs(2);
    timeout_counters(0, probe_timeouts, probe_timeouts, "pairs");

    ring_write(ADDR_TIMEOUT_BASE, 20000);
    timeout_raise_levels();
    timeout_counters(12, 0, 12, "loss reports");

    timeout_sweep();
    timeout_summary();
    $display("timeout_bits: %0d cycles from the end of the start-up", cycle - first_cycle);
    drain_and_check(1'b1);
    $display("timeout_bits: %0.1f us of simulated time", ($realtime - test_start_ns) / 1000.0);
  endtask

  // timeout bits of every carrier

  bit carrier_set[4][16];
  bit carrier_clear[4][16];

  // TIMEOUT_BASE set to each weight above the window in turn, with one block on
  // every carrier lost without a report. Each block is acknowledged once a
  // timeout of 0 would have resent it, and early enough that the ack takes
  // effect before its own timeout can be decided, so it must be sent once and
  // TIMEOUTS must not move. A bit stuck at 0 leaves a timeout of 0.
  task automatic carrier_bits_set();
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      int base;
      int first;
      bit seen[4];
      base = 1 << bit_index;
      if (base <= timeout_window()) continue;
      ring_write(ADDR_TIMEOUT_BASE, base);
      wait_ring_cycles(34);
      first = model.blocks.size();
      for (int index = 0; index < 4; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
      offer_blocks(4, 256);

      // ack sampled on edge E takes effect on E + 3, and the earliest timeout is
      // base + 1 cycles after the block-complete event
      for (int index = first; index < first + 4; index++) begin
        arq_block block;
        longint ack_cycle;
        for (int guard = 0; guard < 400 && carrier_of(index) < 0; guard++) @(posedge clk_core);
        if (carrier_of(index) < 0) begin
          fail($sformatf("TIMEOUT_BASE %0d: block %0d of 4 was not sent within 400 cycles", base, index - first + 1));
          continue;
        end
        block = model.blocks[index];
        ack_cycle = block.packets[0].first_visible + 4 * window + REPICK_CYCLES + 2;
        if (inject == "timeout_carrier" && carrier_of(index) == 2 && bit_index == 9) ack_cycle += base / 2;
        if (ack_cycle > block.last_word_cycle + base - 4)
          fail($sformatf("TIMEOUT_BASE %0d: sequence %0d showed on egr%0d %0d cycles after its last payload word, too late to be acknowledged between a timeout of 0 and its own",
                         base, block.seq, carrier_of(index), block.packets[0].first_visible - block.last_word_cycle));
        ack_at(ack_cycle, carrier_of(index), 1'b0, block.seq, 32'h1);
      end
      wait_ingress_done();
      wait_settled(4 * window + 2000, $sformatf("TIMEOUT_BASE %0d", base));

      foreach (seen[carrier]) seen[carrier] = 1'b0;
      for (int index = first; index < first + 4; index++) begin
        arq_block block;
        int carrier;
        int sends;
        carrier = carrier_of(index);
        if (carrier < 0) continue;
        block = model.blocks[index];
        sends = block.packets.size();
        if (inject == "timeout_carrier" && carrier == 3 && bit_index == 12) sends++;
        if (sends != 1)
          fail($sformatf("TIMEOUT_BASE %0d: sequence %0d on carrier %0d, acknowledged %0d cycles after its first send and before its timeout, was sent %0d times",
                         base, block.seq, carrier, 4 * window + REPICK_CYCLES + 2, sends));
        else if (!seen[carrier])
          carrier_set[carrier][bit_index] = 1'b1;
        seen[carrier] = 1'b1;
      end
      $display("timeout_carriers: TIMEOUT_BASE %0d, sent once and acknowledged before the timeout on carriers %s",
               base, carrier_list(carrier_set, bit_index));
    end
    timeout_counters(0, 0, 0, "set bits");
  endtask

  function automatic string carrier_list(bit shown[4][16], int bit_index);
    string text;
    text = "";
    for (int carrier = 0; carrier < 4; carrier++)
      if (shown[carrier][bit_index]) text = (text == "") ? $sformatf("%0d", carrier) : $sformatf("%s,%0d", text, carrier);
    return (text == "") ? "none" : text;
  endfunction

  // one block on every carrier timed out at a TIMEOUT_BASE with every bit above
  // the window clear, so that a bit stuck at 1 makes the resend late
  task automatic carrier_bits_clear();
    int base;
    int first;
    bit seen[4];
    base = 256;
    ring_write(ADDR_TIMEOUT_BASE, base);
    wait_ring_cycles(34);
    first = model.blocks.size();
    for (int index = 0; index < 4; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
    send_blocks(4, 256);
    wait_settled(4 * window + base + 2000, $sformatf("TIMEOUT_BASE %0d", base));

    foreach (seen[carrier]) seen[carrier] = 1'b0;
    for (int index = first; index < first + 4; index++) begin
      arq_block block;
      int carrier;
      longint after_last;
      longint after_first;
      carrier = carrier_of(index);
      block = model.blocks[index];
      if (carrier < 0 || block.packets.size() != 2) begin
        fail($sformatf("TIMEOUT_BASE %0d: sequence %0d on carrier %0d was sent %0d times, expected once and one resend",
                       base, block.seq, carrier, block.packets.size()));
        continue;
      end
      after_last = block.packets[1].first_visible - block.last_word_cycle;
      after_first = block.packets[1].first_visible - block.packets[0].first_visible;
      if (inject == "timeout_carrier" && carrier == 0) after_first += 1024;
      $display("timeout_carriers: TIMEOUT_BASE %0d, carrier %0d: resent %0d cycles after the last payload word",
               base, carrier, after_last);
      if (after_last < base + 1 || block.packets[1].attempt != 1)
        fail($sformatf("TIMEOUT_BASE %0d: sequence %0d on carrier %0d was resent as attempt %0d %0d cycles after its last payload word, before its timeout",
                       base, block.seq, carrier, block.packets[1].attempt, after_last));
      else if (after_first > base + 1 + 4 * window + REPICK_CYCLES)
        fail($sformatf("TIMEOUT_BASE %0d: sequence %0d on carrier %0d was resent %0d cycles after its first send, later than its timeout, the scan and the re-pick",
                       base, block.seq, carrier, after_first));
      else if (!seen[carrier])
        for (int bit_index = 0; bit_index < 16; bit_index++)
          if ((1 << bit_index) > timeout_window() && !base[bit_index]) carrier_clear[carrier][bit_index] = 1'b1;
      seen[carrier] = 1'b1;
    end
    timeout_counters(0, 4, 4, "clear bits");
  endtask

  // every bit of every carrier, except the low bits of carrier 2 that
  // timeout_bits shows, must have been shown
  task automatic carrier_bits_summary();
    for (int carrier = 0; carrier < 4; carrier++) begin
      string paired;
      string swept;
      string other;
      string missing;
      paired = "";
      swept = "";
      other = "";
      missing = "";
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if ((1 << bit_index) > timeout_window()) begin
          if (carrier_set[carrier][bit_index] && carrier_clear[carrier][bit_index])
            swept = {swept, $sformatf(" %0d", bit_index)};
          else
            missing = {missing, $sformatf(" %0d", bit_index)};
        end else if (carrier == 2) begin
          other = {other, $sformatf(" %0d", bit_index)};
        end else if (timeout_pair[carrier][bit_index]) begin
          paired = {paired, $sformatf(" %0d", bit_index)};
        end else begin
          missing = {missing, $sformatf(" %0d", bit_index)};
        end
      end
      if (paired != "")
        $display("timeout_carriers: carrier %0d at level 0 or 1: claimed by scan period pairs:%s", carrier, paired);
      $display("timeout_carriers: carrier %0d at level 0 or 1: claimed set and clear:%s", carrier, swept);
      if (other != "")
        $display("timeout_carriers: carrier %0d: left to the pairs of timeout_bits:%s", carrier, other);
      if (missing != "") fail($sformatf("timeout bits%s of carrier %0d at levels 0-3 were never shown", missing, carrier));
    end
  endtask

  task automatic test_timeout_carriers();
    longint first_cycle;
    int carriers[3] = '{0, 1, 3};
    start_up();
    first_cycle = cycle;
    for (int carrier = 0; carrier < 4; carrier++) far_end_setup(carrier, 60, 0, 1, 0, 0);
    foreach (carrier_set[carrier, bit_index]) begin
      carrier_set[carrier][bit_index] = 1'b0;
      carrier_clear[carrier][bit_index] = 1'b0;
      timeout_pair[carrier][bit_index] = 1'b0;
    end
    probe_repeat.delete();
    probe_timeouts = 0;
    scan_period = 0;
    scan_step = 0;
    timeout_test = "timeout_carriers";
    foreach (counter_mark[index]) counter_mark[index] = 0;
    wait_tready();
    send_rates();

    foreach (carriers[position]) timeout_pairs(carriers[position]);
    timeout_counters(0, probe_timeouts, probe_timeouts, "pairs");

    // the decay interval holds every level at 0 or 1
    ring_write(ADDR_DECAY, 1);
    carrier_bits_set();
    carrier_bits_clear();
    ring_write(ADDR_DECAY, 0);

    carrier_bits_summary();
    $display("timeout_carriers: %0d cycles from the end of the start-up", cycle - first_cycle);
    drain_and_check(1'b1);
    $display("timeout_carriers: %0.1f us of simulated time", ($realtime - test_start_ns) / 1000.0);
  endtask

  // loss report against the block's own timeout

  task automatic meet_start_block(int carrier, output int index);
    for (int other = 0; other < 4; other++) set_rate(other, (other == carrier) ? 128 : 0);
    wait_cycles(24);
    index = model.blocks.size();
    lose(seq_of(index), -1, FATE_LOSE_SILENT);
    send_blocks(1, 256);
  endtask

  task automatic meet_wait_attempt(int index, int attempt, int guard, output longint visible);
    for (int count = 0; count < guard && model.blocks[index].packets.size() <= attempt; count++) @(posedge clk_core);
    visible = (model.blocks[index].packets.size() > attempt) ? model.blocks[index].packets[attempt].first_visible : -1;
  endtask

  // back to back reads, each returning the copy held when its address byte entered
  task automatic meet_read_counters(int addresses[4], output logic [31:0] values[4]);
    ring_frame frames[4];
    foreach (addresses[index]) ring_send(8'h00, 8'(addresses[index]), 32'h0, frames[index]);
    foreach (frames[index]) begin
      ring_wait(frames[index]);
      values[index] = {frames[index].reply[5], frames[index].reply[4], frames[index].reply[3], frames[index].reply[2]};
    end
  endtask

  // Each block is lost on every attempt and is the only one outstanding.
  // Attempt 0 times out on its own, so attempt 1 is queued a fixed number of
  // cycles after a scan visit of the block's slot, and its own timeout falls
  // the same distance after its word 0 in every block. The report for attempt
  // 1 is placed at an offset from that timeout.
  task automatic test_report_meets_timeout();
    int period;
    int timeout;
    int addresses[4] = '{ADDR_RESENDS, 'h4c, ADDR_LOSSES, 'h58};
    logic [31:0] counts_before[4];
    logic [31:0] counts_after[4];
    int offsets[$];
    int blocks;
    int index;
    int visit_gap;
    int report_latency;
    int window_cycles;
    int meets;
    int timed_out;
    int given_up;
    start_up();

    // one and a half scan periods: the timeout of attempt 1 then falls two
    // periods after its word 0, and a report one period earlier still finds
    // attempt 1 sent to its end
    period = window + 1;
    timeout = 3 * period / 2;
    ring_write(ADDR_TIMEOUT_BASE, timeout);
    ring_write(ADDR_RETRY_BASE, 2);
    ring_write(ADDR_DECAY, 0);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 0, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    // every cycle around the timeout, then every third cycle back to one scan
    // period before it. The carrier unit alternates which of two events offered
    // in one cycle goes first, so the same cycle is tried twice.
    for (int offset = 3; offset >= -3; offset--) offsets.push_back(offset);
    offsets.push_back(0);
    for (int offset = -6; offset > -period; offset -= 3) offsets.push_back(offset);
    blocks = 2 + offsets.size();

    // level reset and counter reads after each block
    window_cycles = int'(104.0 * RING_PERIOD_NS / period_ns);
    visit_gap = 0;
    report_latency = 0;
    meets = 0;
    timed_out = 0;
    given_up = 0;
    meet_read_counters(addresses, counts_before);
    meet_start_block(0, index);

    for (int block = 0; block < blocks; block++) begin
      int carrier;
      int next_index;
      int offset;
      longint first_resend;
      longint second_resend;
      longint report_cycle;
      longint probe_cycle;
      longint reads_done;
      longint resends;
      longint giveups;
      longint losses;
      longint timeouts;
      bit met;

      // block 0 times out on attempt 1 too, block 1 has attempt 1 reported
      // well before its timeout, the rest are the sweep
      carrier = block % 4;
      offset = (block >= 2) ? offsets[block - 2] : 0;
      meet_wait_attempt(index, 1, 2 * timeout + 4 * window + 400, first_resend);
      if (first_resend < 0) begin
        fail($sformatf("sequence %0d was not resent after its first timeout", seq_of(index)));
        break;
      end
      report_cycle = -1;
      if (block == 1) report_cycle = first_resend + 48;
      if (block >= 2) begin
        report_cycle = first_resend + visit_gap - report_latency + offset;
        if (report_cycle < first_resend + 48) begin
          fail($sformatf("a report %0d cycles from the timeout would come before attempt 1 of sequence %0d has been sent",
                         offset, seq_of(index)));
          break;
        end
      end
      if (report_cycle >= 0) ack_at(report_cycle, carrier, 1'b1, seq_of(index), 32'h1);
      meet_wait_attempt(index, 2, 2 * timeout + 4 * window + 400, second_resend);
      if (second_resend < 0) begin
        fail($sformatf("sequence %0d was not resent after its second loss", seq_of(index)));
        break;
      end
      if (block == 0) visit_gap = int'(second_resend - first_resend);
      if (block == 1) report_latency = int'(second_resend - report_cycle);

      // carrier level 2 now, so the report on attempt 2 raises it to 3 and
      // gives the block up at retry base 2; at level 4 it would be resent
      probe_cycle = second_resend + 40;
      ack_at(probe_cycle, (carrier + 1) % 4, 1'b1, seq_of(index), 32'h1);
      while (cycle < probe_cycle + 12) @(posedge clk_core);

      // the counters reach the ring within 64 clk_ring cycles; the next block
      // may be sent meanwhile, as long as it cannot time out before the reads
      next_index = -1;
      reads_done = 0;
      fork
        begin
          longint start;
          start = ring_cycle;
          ring_write(ADDR_DECAY, 1);
          wait_ring_cycles(36);
          ring_write(ADDR_DECAY, 0);
          while (ring_cycle < start + 64) @(posedge clk_ring);
          meet_read_counters(addresses, counts_after);
          wait_ring_cycles(6);
          reads_done = cycle;
        end
        if (block + 1 < blocks) begin
          wait_cycles(window_cycles - timeout - 40);
          meet_start_block((block + 1) % 4, next_index);
        end
      join
      if (next_index >= 0 && model.blocks[next_index].last_word_cycle + timeout + 1 <= reads_done)
        fail($sformatf("the counter reads of sequence %0d ended at cycle %0d, after the next block could time out",
                       seq_of(index), reads_done));
      if (model.blocks[index].packets.size() != 3) begin
        fail($sformatf("sequence %0d was sent %0d times, so the loss level of carrier %0d rose more than once per loss report or timeout",
                       seq_of(index), model.blocks[index].packets.size(), carrier));
        ack_at(cycle + 2, 0, 1'b0, seq_of(index), 32'h1);
      end

      resends = longint'(counts_after[0]) - longint'(counts_before[0]);
      giveups = longint'(counts_after[1]) - longint'(counts_before[1]);
      losses = longint'(counts_after[2]) - longint'(counts_before[2]);
      timeouts = longint'(counts_after[3]) - longint'(counts_before[3]);
      counts_before = counts_after;

      // a timeout decided one cycle ahead of the report's own decision met it
      // in the carrier unit. One decided in the same cycle is no meeting: the
      // timeout went first, and the ack merge offers a report it was refused
      // again only two cycles later, when the slot already waits. A report
      // applied first can have met a timeout too, which the ports cannot show.
      met = timeouts == 2 && block >= 2 && report_cycle + report_latency - second_resend == 1;
      if (met) begin
        meets++;
        note($sformatf("sequence %0d: report %0d cycles from the timeout, sampled at cycle %0d, met the timeout that resent it at %0d",
                       seq_of(index), offset, report_cycle, second_resend));
        if (inject == "meet_resend" && !inject_done) begin
          resends++;
          inject_done = 1'b1;
        end
      end
      timed_out += (timeouts == 2);
      given_up += (giveups == 1 && model.blocks[index].packets.size() == 3);

      if (resends != 2 || giveups != 1 || losses + timeouts != 3 || timeouts < 1)
        fail($sformatf("sequence %0d, report %0d cycles from the timeout: RESENDS +%0d GIVEUPS +%0d LOSSES +%0d TIMEOUTS +%0d, expected RESENDS +2, GIVEUPS +1 and LOSSES + TIMEOUTS +3",
                       seq_of(index), offset, resends, giveups, losses, timeouts));
      else if (block == 0 && timeouts != 2)
        fail($sformatf("sequence %0d with no report on attempt 1 did not time out", seq_of(index)));
      else if (block == 1 && timeouts != 1)
        fail($sformatf("sequence %0d reported lost %0d cycles after attempt 1 was not resent on the report",
                       seq_of(index), report_cycle - first_resend));
      else if (block >= 2 && timeouts == 1 && second_resend != report_cycle + report_latency)
        fail($sformatf("sequence %0d reported lost at cycle %0d was resent at %0d, not %0d cycles after the report as before",
                       seq_of(index), report_cycle, second_resend, report_latency));
      else if (block >= 2 && timeouts == 2 && second_resend > report_cycle + report_latency)
        fail($sformatf("sequence %0d timed out and was resent at %0d, after a report sampled at %0d would have resent it",
                       seq_of(index), second_resend, report_cycle));

      index = next_index;
    end

    $display("report meets timeout: %0d blocks, %0d given up at loss level 3; reports from %0d to %0d cycles around the timeout in %0d sweeps, %0d ending in a timeout",
             blocks, given_up, offsets[$], offsets[0], offsets.size(), timed_out - 1);
    $display("report meets timeout: timeout resend %0d cycles after word 0 of attempt 1, report resend %0d cycles after the report",
             visit_gap, report_latency);
    $display("report meets timeout: decisions met in %0d of %0d sweeps", meets, offsets.size());
    if (meets == 0) fail("no loss report met its block's timeout in the carrier unit");
    drain_and_check(1'b1);
  endtask

  // a write whose transfer a ring reset cuts

  // clk_core is stopped before the write, so the core cannot take the file that
  // the ring then offers, and the ring reset clears the request. clk_core runs
  // again while the ring is still in reset. In the second round clk_ring stops
  // before the reset and runs again 4 us after clk_core, so the ring's side of
  // the cut transfer stays as it was while the core runs. The core keeps the
  // configuration that it held (TIMEOUT_BASE 60000) until it holds the default
  // file, so blocks that the written 0 would time out at the next scan visit
  // are not resent before igr_tready rises.
  task automatic test_config_transfer();
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 60000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    for (int round = 0; round < 2; round++) begin
      int first;
      longint ready_cycle;
      longint oldest_wait;
      first = model.blocks.size();
      for (int index = 0; index < 4; index++) lose(seq_of(first + index), 0, FATE_LOSE_SILENT);
      send_blocks(4, 256);
      for (int guard = 0; guard < 600 && model.blocks[first + 3].complete_sends() == 0; guard++) @(posedge clk_core);
      if (model.blocks[first + 3].complete_sends() == 0)
        fail($sformatf("round %0d: the blocks were not sent before the write", round));

      // the last transfer and its acknowledge are over before clk_core stops
      wait_ring_cycles(40);
      core_clock_stop();
      ring_write(ADDR_TIMEOUT_BASE, 0);
      wait_ring_cycles(4);
      if (round == 1) ring_clock_stop();
      fork
        ring_reset_pulse(12000.0);
        begin
          #(50.0 + real'(random.below(20000)) / 1000.0);
          core_clock_start();
          if (round == 1) begin
            #(4000.0);
            ring_clock_run = 1'b1;
          end
        end
      join
      wait_tready();
      ready_cycle = cycle;

      // the default 3072 is held from here on, and it must not have timed out
      // any of the blocks yet either
      oldest_wait = ready_cycle - model.blocks[first].last_word_cycle;
      if (oldest_wait + 40 > 3072)
        fail($sformatf("round %0d: the first block waited %0d cycles when igr_tready rose, too close to the default timeout",
                       round, oldest_wait));
      for (int index = 0; index < 4; index++) begin
        int attempts;
        attempts = count_attempts(seq_of(first + index));
        if (inject == "cut_transfer" && round == 0 && index == 0) attempts++;
        if (attempts != 1)
          fail($sformatf("round %0d: sequence %0d was sent %0d times by cycle %0d, when igr_tready rose after a ring reset that cut the transfer of TIMEOUT_BASE 0",
                         round, seq_of(first + index), attempts, ready_cycle));
      end

      // the default timeout then resends them, and the far end takes the resends
      wait_cycles(3072 + 4 * window + 600);
      for (int index = 0; index < 4; index++)
        if (last_attempt_of(seq_of(first + index)) != 1)
          fail($sformatf("round %0d: sequence %0d went up to attempt %0d under the default TIMEOUT_BASE, expected 1",
                         round, seq_of(first + index), last_attempt_of(seq_of(first + index))));
      ring_write(ADDR_TIMEOUT_BASE, 60000);
      wait_ring_cycles(40);
    end
    send_blocks(10, 256);
    drain_and_check(1'b1);
  endtask

  // carrier availability and block time at every single-bit rate

  task automatic rate_probe(int expected, int rates[4], string what);
    int index;
    int carrier;
    for (int other = 0; other < 4; other++) set_rate(other, rates[other]);
    wait_cycles(40);
    index = model.blocks.size();
    send_blocks(1, 256);
    for (int guard = 0; guard < 300 && carrier_of(index) < 0; guard++) @(posedge clk_core);
    carrier = carrier_of(index);
    if (inject == "rate_pick" && !inject_done) begin
      carrier = (carrier + 1) % 4;
      inject_done = 1'b1;
    end
    if (carrier != expected)
      fail($sformatf("%s, rates %0d %0d %0d %0d: the block went to carrier %0d, expected %0d", what, rates[0], rates[1],
                     rates[2], rates[3], carrier, expected));
  endtask

  task automatic test_rate_bits();
    int checked_before;
    start_up();
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 60, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
      pick_link[carrier] = 0;
    end
    wait_tready();
    send_rates();

    // the pick check follows packets by sequence, so the first one of the
    // epoch must have named its sequence before it starts
    send_blocks(2, 256);
    wait_cycles(300);
    checked_before = pick_checked;
    pick_check = 1'b1;

    // each carrier alone: any other pick means its rate was read as 0
    for (int carrier = 0; carrier < 4; carrier++)
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        int rates[4] = '{0, 0, 0, 0};
        rates[carrier] = 1 << bit_index;
        rate_probe(carrier, rates, $sformatf("carrier %0d alone", carrier));
      end

    // carrier 0 against carrier 1 at a link delay of 65535, since with every
    // rate 0 carrier 0 is picked anyway
    ring_write(ADDR_LINK_DELAY0 + 4, 65535);
    wait_ring_cycles(32);
    pick_link[1] = 65535;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      int rates[4] = '{0, 255, 0, 0};
      rates[0] = 1 << bit_index;
      rate_probe(0, rates, "carrier 0 against a distant carrier 1");
    end
    ring_write(ADDR_LINK_DELAY0 + 4, 0);
    wait_ring_cycles(32);
    pick_link[1] = 0;

    // bursts on a pair, one carrier at a single-bit rate and the next at 255, so
    // that the block time of the first decides which of the two is earlier
    for (int carrier = 0; carrier < 4; carrier++)
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        for (int other = 0; other < 4; other++)
          set_rate(other, (other == carrier) ? 1 << bit_index : (other == (carrier + 1) % 4) ? 255 : 0);
        wait_cycles(60);
        send_blocks(6, 256);
      end
    wait_cycles(300);
    pick_check = 1'b0;
    note($sformatf("carrier pick checked on %0d blocks", pick_checked - checked_before));
    if (pick_checked - checked_before != 32 + 8 + 4 * 8 * 6)
      fail($sformatf("carrier pick checked on %0d blocks, expected %0d", pick_checked - checked_before,
                     32 + 8 + 4 * 8 * 6));
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    drain_and_check(1'b1);
  endtask

  // every bit of every LINK_DELAY decides a pick

  // Carrier c has a link delay of 2^k and the next carrier 2^k - 1, with the
  // other two unavailable, so the next carrier is earlier by one cycle. Bit k of
  // c read as 0, or a bit from k up of the next carrier read as 1, turns the pick.
  task automatic test_link_bits();
    start_up();
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 60, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    for (int carrier = 0; carrier < 4; carrier++) begin
      int next;
      next = (carrier + 1) % 4;
      for (int other = 0; other < 4; other++) set_rate(other, (other == carrier || other == next) ? 128 : 0);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        int index;
        int picked;
        ring_write(ADDR_LINK_DELAY0 + 4 * carrier, 1 << bit_index);
        ring_write(ADDR_LINK_DELAY0 + 4 * next, (1 << bit_index) - 1);
        wait_ring_cycles(32);
        index = model.blocks.size();
        send_blocks(1, 256);
        for (int guard = 0; guard < 300 && carrier_of(index) < 0; guard++) @(posedge clk_core);
        picked = carrier_of(index);
        if (inject == "link_pick" && carrier == 0 && bit_index == 0) picked = carrier;
        if (picked != next)
          fail($sformatf("LINK_DELAY%0d %0d and LINK_DELAY%0d %0d: the block went to carrier %0d, expected %0d", carrier,
                         1 << bit_index, next, (1 << bit_index) - 1, picked, next));
      end
      ring_write(ADDR_LINK_DELAY0 + 4 * carrier, 0);
      ring_write(ADDR_LINK_DELAY0 + 4 * next, 0);
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    send_blocks(10, 256);
    drain_and_check(1'b1);
  endtask

  // a loss report decided while every other slot holds attempt 15

  // Blocks in every slot but one are reported lost on attempts 0 to 14, and a
  // report for the block left at attempt 0 is then decided. A resend with any
  // attempt but 1 means that another slot's attempt reached the decision. That
  // block is raised to 15 in turn, and a new block in the slot that an ack
  // frees is decided the same way, so the first block's slot is covered too.
  function automatic void check_climb(int index, int top, string what);
    arq_block block;
    bit steps;
    block = model.blocks[index];
    steps = block.complete_sends() == top + 1;
    foreach (block.packets[attempt])
      if (block.packets[attempt].attempt != attempt || inject == "climb" && attempt == top) steps = 1'b0;
    if (!steps)
      fail($sformatf("%s: sequence %0d was sent to its end %0d times up to attempt %0d, expected each attempt from 0 to %0d once",
                     what, block.seq, block.complete_sends(), block.last_attempt(), top));
  endfunction

  task automatic deep_report(int index, string what);
    int attempt;
    ack_at(cycle + 2, index % 4, 1'b1, seq_of(index), 32'h1);
    for (int guard = 0; guard < 400 && model.blocks[index].packets.size() < 2; guard++) @(posedge clk_core);
    attempt = (model.blocks[index].packets.size() < 2) ? -1 : model.blocks[index].packets[1].attempt;
    if (inject == "deep_attempt") attempt = attempt | 8;
    if (attempt != 1)
      fail($sformatf("%s: sequence %0d reported lost at attempt 0 was resent with attempt %0d within 400 cycles, expected 1",
                     what, seq_of(index), attempt));
  endtask

  task automatic test_deep_retry();
    int first;
    int low;
    int fresh;
    longint climb_start;
    start_up();
    ring_write(ADDR_RETRY_BASE, 15);
    ring_write(ADDR_TIMEOUT_BASE, 65535);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 60, 8, 32, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    // a decay step in every cycle keeps the loss levels at 0 or 1, so the
    // timeout stays at 65535 cycles
    ring_write(ADDR_DECAY, 1);
    wait_cycles(200);
    first = model.blocks.size();
    low = first + window - 1;
    for (int index = first; index < low; index++) begin
      lose(seq_of(index), 15, FATE_LOSE_SILENT);
      lose(seq_of(index), -1, FATE_LOSE_REPORT);
    end
    lose(seq_of(low), 0, FATE_LOSE_SILENT);
    climb_start = cycle;
    send_blocks(window, 256);
    for (int guard = 0; guard < 600; guard++) begin
      int done;
      done = 0;
      for (int index = first; index < low; index++) done += (model.blocks[index].complete_sends() == 16);
      if (done == window - 1) break;
      wait_cycles(100);
    end
    wait_cycles(200);
    note($sformatf("%0d blocks climbed to attempt 15 in %0d cycles", window - 1, cycle - climb_start));
    for (int index = first; index < low; index++) check_climb(index, 15, "climb to the retry limit");
    check_climb(low, 0, "block left at attempt 0");

    lose(seq_of(low), 15, FATE_LOSE_SILENT);
    lose(seq_of(low), -1, FATE_LOSE_REPORT);
    deep_report(low, "every other slot at attempt 15");
    for (int guard = 0; guard < 60 && model.blocks[low].complete_sends() < 16; guard++) wait_cycles(100);
    wait_cycles(200);
    check_climb(low, 15, "climb of the block decided first");

    // an ack frees the slot of the first block for a new one
    ack_at(cycle + 2, 1, 1'b0, seq_of(first), 32'h1);
    wait_cycles(40);
    fresh = model.blocks.size();
    lose(seq_of(fresh), 0, FATE_LOSE_SILENT);
    send_blocks(1, 256);
    for (int guard = 0; guard < 400 && model.blocks[fresh].complete_sends() == 0; guard++) @(posedge clk_core);
    deep_report(fresh, "a new block among slots at attempt 15");
    wait_cycles(400);
    sweep_acks();
    drain_and_check(1'b1);
  endtask

  // packets aborted on every lane

  // First a block times out while its packet waits on the port, held after a
  // different word on each lane, so the spare word behind the port is full
  // when the abort is due. Then the resend of the window base is dropped by
  // the next allocation, once while it streams with egrN_tready high and once
  // while it waits on the port.
  bit abort_case_injected = 1'b0;

  function automatic bit abort_case(bit reached, string what);
    if (inject == "abort_case" && !abort_case_injected) begin
      abort_case_injected = 1'b1;
      reached = 1'b0;
    end
    if (!reached) fail($sformatf("%s: the packet was not on its port when the abort was due", what));
    return reached;
  endfunction

  function automatic void check_abort(arq_packet packet, string what);
    bit aborted;
    aborted = packet.ended && packet.aborted;
    if (inject == "abort_lane" && packet.lane == 3) aborted = 1'b0;
    if (!aborted && packet.ended)
      fail($sformatf("%s: the packet of sequence %0d on egr%0d ended after %0d words without the abort word", what,
                     packet.seq, packet.lane, packet.words.size()));
    else if (!aborted)
      fail($sformatf("%s: the packet of sequence %0d on egr%0d stays open after %0d words", what, packet.seq,
                     packet.lane, packet.words.size()));
  endfunction

  task automatic test_abort_lanes();
    int first;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 400);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 60, 4, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    // timeout while the packet waits on its port
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      int held;
      arq_block block;
      string what;
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == lane) ? 128 : 0);
      wait_cycles(40);
      index = model.blocks.size();
      held = 2 + 9 * lane;
      what = $sformatf("timeout with word %0d waiting on egr%0d", held, lane);
      lose(seq_of(index), 0, FATE_LOSE_SILENT);
      hold_word[lane] = held;
      send_blocks(1, 256);
      for (int guard = 0; guard < 400 && count_attempts(seq_of(index)) < 1; guard++) @(posedge clk_core);
      block = model.blocks[index];
      if (block.packets.size() > 0)
        while (cycle < model.timeout_deadline(block.packets[0].first_visible) + 20) @(posedge clk_core);
      if (abort_case(block.packets.size() > 0 && block.packets[0].lane == lane && !block.packets[0].ended
                     && block.packets[0].words.size() == held, what)) begin
        hold_word[lane] = -1;
        wait_cycles(300);
        check_abort(block.packets[0], what);
      end
      hold_word[lane] = -1;
    end

    // drop while the resend streams, then while it waits
    ring_write(ADDR_TIMEOUT_BASE, 60000);
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    wait_cycles(600);
    first = model.blocks.size();
    for (int index = 0; index < window + 8; index++) lose(seq_of(first + index), -1, FATE_LOSE_SILENT);
    send_blocks(window, 256);
    for (int guard = 0; guard < 2000 && model.blocks[first + window - 1].complete_sends() == 0; guard++)
      @(posedge clk_core);
    for (int step = 0; step < 8; step++) begin
      int lane;
      int words;
      arq_block block;
      string what;
      lane = step % 4;
      words = (step < 4) ? 3 : 9 * lane;
      what = (step < 4) ? $sformatf("drop while streaming on egr%0d", lane)
                        : $sformatf("drop with word %0d waiting on egr%0d", words, lane);
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == lane) ? 128 : 0);
      wait_cycles(40);
      block = model.blocks[first + step];
      if (step >= 4) hold_word[lane] = words;
      ack_at(cycle + 2, lane, 1'b1, block.seq, 32'h1);
      for (int guard = 0; guard < 300 && !(block.packets.size() == 2 && block.packets[1].words.size() >= words);
           guard++)
        @(posedge clk_core);
      if (block.packets.size() == 2 && block.packets[1].lane == lane && !block.packets[1].ended) begin
        offer_blocks(1, 256);
        wait_cycles(60);
        hold_word[lane] = -1;
        wait_ingress_done();
        wait_cycles(200);
      end

      // the allocation must have met the packet on its port
      if (abort_case(block.packets.size() == 2 && block.packets[1].lane == lane
                     && block.reuse_cycle <= block.packets[1].finish, what))
        check_abort(block.packets[1], what);
      hold_word[lane] = -1;
    end
    sweep_acks();
    wait_cycles(200);
    drain_and_check(1'b1);
  endtask

  // All four lanes stream a packet, with reads in flight, when clk_core stops.
  // Both resets are applied and released in test mode with both clocks
  // stopped, so the first edge after them meets each lane as the reset alone
  // left it, and every lane must then send whole packets again.
  task automatic test_held_clock_lanes();
    int first;
    start_up();
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();

    // two blocks on each lane behind a held port, then every port released at once
    for (int lane = 0; lane < 4; lane++) begin
      ready_hold[lane] = 1'b1;
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == lane) ? 128 : 0);
      wait_cycles(40);
      send_blocks(2, 256);
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++) ready_hold[lane] = 1'b0;
    for (int guard = 0; guard < 100; guard++) begin
      int streaming;
      streaming = 0;
      for (int lane = 0; lane < 4; lane++)
        streaming += (current_packet[lane] != null && current_packet[lane].words.size() >= 6);
      if (streaming == 4) break;
      @(posedge clk_core);
    end
    core_clock_stop();
    for (int lane = 0; lane < 4; lane++) begin
      int words;
      words = (current_packet[lane] == null) ? 0 : current_packet[lane].words.size();
      if (inject == "stream_stop" && lane == 2) words = 0;
      if (words < 6 || words > 20)
        fail($sformatf("egr%0d had %0d words of its packet taken when clk_core stopped, expected 6 to 20", lane, words));
    end
    ring_clock_stop();
    test_mode = 1'b1;
    joint_reset_pulse(RESET_MIN_NS, 0.0);
    wait_ns(10.0 + real'(random.below(20000)) / 1000.0);
    core_clock_start();
    wait_cycles(4);
    ring_clock_run = 1'b1;
    wait_ring_cycles(6);
    test_mode = 1'b0;

    // three blocks on each lane
    wait_tready();
    send_rates();
    first = model.blocks.size();
    for (int lane = 0; lane < 4; lane++) begin
      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == lane) ? 128 : 0);
      wait_cycles(40);
      send_blocks(3, 256);
    end
    for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 128);
    wait_cycles(600);
    for (int lane = 0; lane < 4; lane++) begin
      int sent;
      sent = 0;
      for (int index = first; index < model.blocks.size(); index++)
        foreach (model.blocks[index].packets[attempt])
          if (model.blocks[index].packets[attempt].lane == lane && model.blocks[index].packets[attempt].ended
              && !model.blocks[index].packets[attempt].aborted)
            sent++;
      if (inject == "lane_silent" && lane == 2) sent = 0;
      if (sent < 3)
        fail($sformatf("egr%0d sent %0d whole packets after the reset with clk_core stopped, expected 3", lane, sent));
    end
    drain_and_check(1'b1);
  endtask

  // window base across the slot wrap

  // The window base crosses the slot wrap when the block in the last slot is
  // released while only blocks in lower slots are outstanding. Each pass holds
  // the block in slot W - 1, lets the far end acknowledge the blocks in slots 0
  // to s - 1 that follow it, and holds the blocks in slots s and s + 1. The ack
  // of the slot W - 1 block then moves the base to slot s, and a loss report
  // for that block must still resend it. Slot s + 1 is held so that a base that
  // skips slot s lands on a busy slot rather than an empty window.
  // A pass takes the slot counter once round the window, so slots 0 to W - 2
  // are shared out between the parts. No base lies above slot W - 1. The slot
  // counter starts at 0 at the joint reset, as in the bank check, and from any
  // other start the passes would cross the wrap at other slots.
  localparam int BASE_WRAP_PARTS = 5;

  task automatic test_base_wrap(int part);
    int share;
    int first_slot;
    int end_slot;
    int offered;
    int released;
    int resent;
    start_up();
    ring_write(ADDR_TIMEOUT_BASE, 60000);
    for (int carrier = 0; carrier < 4; carrier++) begin
      far_end_setup(carrier, 100, 8, 1, 0, 0);
      status_rate[carrier] = 128;
      set_ready(carrier, 256);
    end
    wait_tready();
    send_rates();
    share = (window - 1 + BASE_WRAP_PARTS - 1) / BASE_WRAP_PARTS;
    first_slot = part * share;
    end_slot = (first_slot + share < window - 1) ? first_slot + share : window - 1;

    offered = 0;
    released = 0;
    resent = 0;
    for (int slot = first_slot; slot < end_slot; slot++) begin
      int high;
      int held;
      bit next_held;
      bit ready;
      longint report;
      bit was_resent;
      high = (slot - first_slot + 1) * window - 1;
      held = high + 1 + slot;
      next_held = slot + 1 < window - 1;
      lose(seq_of(high), -1, FATE_LOSE_SILENT);
      lose(seq_of(held), 0, FATE_LOSE_SILENT);
      if (next_held) lose(seq_of(held + 1), -1, FATE_LOSE_SILENT);

      // ingress runs on up to slot W - 2, so that the next block in the last
      // slot waits for the check, and the last pass stops after slot s + 1
      begin
        int upto;
        upto = (slot + 1 < end_slot) ? high + window : held + 2;
        if (upto > high + window) upto = high + window;
        offer_blocks(upto - offered, 256);
        offered = upto;
      end

      // everything before slot s released but the last-slot block, and the
      // blocks in slots s and s + 1 outstanding, with slot s sent to its end
      ready = 1'b0;
      for (int guard = 0; guard < 2 * window * PAYLOAD_WORDS && !ready; guard++) begin
        @(posedge clk_core);
        while (released < held && (released == high || model.blocks.size() > released
               && model.blocks[released].acks.size() > 0 && model.blocks[released].acks[0] + 4 < cycle))
          released++;
        ready = released == held && model.blocks.size() > held + next_held
                && model.blocks[held].complete_sends() > 0 && model.blocks[held].packets[0].finish + 8 < cycle;
      end
      if (!ready) begin
        fail($sformatf("base wrap to slot %0d: the blocks before sequence %0d were not released, or it was not sent, within %0d cycles",
                       slot, seq_of(held), 2 * window * PAYLOAD_WORDS));
        break;
      end

      // the base moves from the last slot to slot s, which must be in the window
      ack_at(cycle + 2, 0, 1'b0, seq_of(high), 32'h1);
      report = cycle + 6;
      ack_at(report, 1, 1'b1, seq_of(held), 32'h1);
      for (int guard = 0; guard < 600 && count_attempts(seq_of(held)) < 2; guard++) @(posedge clk_core);
      was_resent = count_attempts(seq_of(held)) >= 2;
      if (inject == "base_wrap" && slot == first_slot) was_resent = 1'b0;
      if (!was_resent)
        fail($sformatf("sequence %0d in slot %0d was not resent after its loss report at cycle %0d, once the window base had crossed the slot wrap to it",
                       seq_of(held), slot, report));
      else
        resent++;
      if (next_held) ack_at(cycle + 2, 2, 1'b0, seq_of(held + 1), 32'h1);
    end
    note($sformatf("base wrap: window base crossed the slot wrap to slots %0d to %0d, %0d of %0d resent after a loss report",
                   first_slot, end_slot - 1, resent, end_slot - first_slot));
    if (resent != end_slot - first_slot) fail("the window base did not cross the slot wrap to every slot of the part");
    drain_and_check(1'b1);
  endtask

  // run

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int carrier = 0; carrier < 4; carrier++) begin
      current_packet[carrier] = null;
      far_end[carrier] = new(carrier, random);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    seed = 0;
    for (int index_char = 0; index_char < test_name.len() && test_name[index_char] != ","; index_char++)
      seed = seed * 31 + test_name[index_char];
    seed = seed & 32'h7fff_ffff;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'd2654435761 + 64'd7);
    for (int carrier = 0; carrier < 4; carrier++) far_end[carrier].random = random;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_seq=%d", model.trace_seq));
    trace_pick = $test$plusargs("trace_pick");
    ring_phase_ns = real'(random.below(40000)) / 1000.0;
    if (inject == "early_ack") model.inject_early_ack = 1'b1;
    if (inject == "deadline") model.inject_no_scan_time = 1'b1;
    if (inject == "idle") idle_limit = 1;
    fork
      forever begin
        #(period_ns / 2.0);
        if (core_clock_run || clk_core) clk_core = ~clk_core;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          if (ring_clock_run || clk_ring) clk_ring = ~clk_ring;
        end
      end
      begin
        while ($realtime - test_start_ns < 1_000_000.0) #(10_000.0);
        fail("watchdog: a test did not finish within 1 ms of simulated time");
        finish_run();
      end
      begin
        run_tests();
        finish_run();
      end
    join_none
  end

endmodule
