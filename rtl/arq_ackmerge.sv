module arq_ackmerge
  import arq_pkg::*;
#(
  parameter int BLOCK_WINDOW = 128
) (
  input  logic                         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         scan_en,

  input  logic                         holdoff,
  input  logic [3:0]                   ack_valid,
  input  logic [3:0][47:0]             ack_data,

  input  logic                         alloc,
  output seq_t                         next_seq,
  output slot_t                        next_slot,
  input  logic                         seq_load,
  input  seq_t                         seq_load_value,

  input  logic                         queue_valid,
  input  slot_t                        queue_slot,
  input  carrier_t                     queue_carrier,

  input  logic                         mark_ready,
  input  logic                         mark_giveup,
  input  attempt_t                     mark_attempt,
  input  logic                         giveup_valid,
  input  slot_t                        giveup_slot,
  input  logic                         spill,
  input  slot_t                        spill_slot,

  input  logic [3:0]                   done,
  input  logic [3:0][SLOT_BITS-1:0]    done_slot,
  input  logic [3:0]                   done_stale,

  input  logic [3:0][SLOT_BITS-1:0]    check_slot,
  output logic [3:0]                   owner_busy,
  output logic [3:0][SEQ_BITS-1:0]     owner_seq,
  output logic [3:0][ATTEMPT_BITS-1:0] owner_attempt,

  input  slot_t                        event_slot,
  input  slot_t                        event_next,
  output logic                         event_busy,
  output logic                         event_waiting,
  output logic                         event_sent,
  output seq_t                         event_seq,
  output attempt_t                     event_attempt,
  output carrier_t                     event_carrier,
  input  slot_t                        decide_slot,
  output logic                         decide_live,

  output logic                         pend_valid,
  output slot_t                        pend_slot,
  output logic                         pend_live,
  output seq_t                         pend_seq,
  output attempt_t                     pend_attempt,
  input  logic                         pend_take,
  input  slot_t                        staged_slot,
  output logic                         staged_live,

  input  slot_t                        scan_slot,
  output logic                         scan_live,

  output logic                         loss_valid,
  output slot_t                        loss_slot,
  input  logic                         loss_accept,

  output logic [7:0]                   count_acked,
  output logic                         count_drops,
  output logic                         count_giveups
);

  localparam int W = BLOCK_WINDOW;
  localparam slot_t LAST_SLOT = slot_t'(W - 1);

  typedef logic [W-1:0] slots_t;

  function automatic slots_t slot_bit(input logic enable, input slot_t slot);
    slots_t one_hot;
    one_hot = '0;
    one_hot[slot] = enable;
    return one_hot;
  endfunction

  // the owner of a slot is the one sequence in next - W .. next - 1 that maps to it
  function automatic seq_t seq_of(input seq_t next, input slot_t next_at, input slot_t slot);
    logic [SLOT_BITS:0] distance;
    distance = {1'b0, next_at} - {1'b0, slot};
    if (distance[SLOT_BITS] || distance == '0) begin
      distance = distance + (SLOT_BITS+1)'(W);
    end
    return next - SEQ_BITS'(distance);
  endfunction

  // ack input registers
  logic [3:0] ack_valid_q;
  logic [3:0] ack_loss_q;
  logic [3:0][SEQ_BITS-1:0] ack_base_q;
  logic [3:0][31:0] ack_bitmap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid_q <= '0;
    end else begin
      ack_valid_q <= ack_valid & {4{!holdoff}};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_ack_register
    logic ack_clk;

    arq_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (ack_valid[c]),
      .test_enable (scan_en),
      .clk_out     (ack_clk)
    );

    logic loss_q;
    seq_t base_q;
    logic [31:0] bitmap_q;

    always_ff @(posedge ack_clk or negedge rst_n) begin
      if (!rst_n) begin
        loss_q <= 1'b0;
        base_q <= '0;
        bitmap_q <= '0;
      end else begin
        loss_q <= ack_data[c][44];
        base_q <= ack_data[c][43:32];
        bitmap_q <= ack_data[c][31:0];
      end
    end

    assign ack_loss_q[c] = loss_q;
    assign ack_base_q[c] = base_q;
    assign ack_bitmap_q[c] = bitmap_q;
  end

  // window registers and per-slot state
  slot_t base_slot;
  logic window_busy;
  slots_t busy;
  slots_t lost;
  slots_t pending;
  slots_t waiting;
  slots_t sent;
  attempt_t attempt [W];
  carrier_t carrier [W];

  // window of this cycle
  logic [SLOT_BITS:0] span;
  logic [SLOT_BITS:0] count;

  always_comb begin
    span = {1'b0, next_slot} - {1'b0, base_slot};
    if (span[SLOT_BITS]) begin
      span = span + (SLOT_BITS+1)'(W);
    end
    if (!window_busy) begin
      count = '0;
    end else if (span == '0) begin
      count = (SLOT_BITS+1)'(W);
    end else begin
      count = span;
    end
  end

  // placement stage: the signed distance d of the ack's base from the window
  // base is count - behind, with behind the ack's base below next, so bit i is
  // used for behind - count <= i < behind and lands in slot next_slot - behind + i
  // (mod W), which keeps the window base out of the subtraction
  logic [3:0] place_valid;
  logic [3:0] place_loss;
  logic [3:0][31:0] place_field;
  logic [3:0][SLOT_BITS-1:0] place_rotate;

  for (genvar c = 0; c < 4; c++) begin : g_place
    seq_t behind;
    logic [8:0] first;
    logic [31:0] low_mask;
    logic [31:0] high_mask;
    logic [8:0] rotate_sum;
    slot_t rotate;
    logic place_clk;

    assign behind = next_seq - ack_base_q[c];
    assign first = {1'b0, behind[7:0]} - {1'b0, count};

    always_comb begin
      if (first[8]) begin
        low_mask = '1;
      end else if (first[7:5] != '0) begin
        low_mask = '0;
      end else begin
        low_mask = '1 << first[4:0];
      end
      if (behind[SEQ_BITS-1:8] != '0) begin
        high_mask = '0;
      end else if (behind[7:5] != '0) begin
        high_mask = '1;
      end else begin
        high_mask = ~('1 << behind[4:0]);
      end
    end

    // behind is at most W + 31 for a bit that is used, so two additions of W
    // bring the slot into range
    always_comb begin
      rotate_sum = {2'b0, next_slot} - {1'b0, behind[7:0]};
      if (rotate_sum[8]) begin
        rotate_sum = rotate_sum + 9'(W);
      end
      if (rotate_sum[8]) begin
        rotate_sum = rotate_sum + 9'(W);
      end
      rotate = rotate_sum[SLOT_BITS-1:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        place_valid[c] <= 1'b0;
      end else begin
        place_valid[c] <= ack_valid_q[c];
      end
    end

    arq_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (ack_valid_q[c]),
      .test_enable (scan_en),
      .clk_out     (place_clk)
    );

    logic loss_q;
    logic [31:0] field_q;
    slot_t rotate_q;

    always_ff @(posedge place_clk or negedge rst_n) begin
      if (!rst_n) begin
        loss_q <= 1'b0;
        field_q <= '0;
        rotate_q <= '0;
      end else begin
        loss_q <= ack_loss_q[c];
        field_q <= ack_bitmap_q[c] & low_mask & high_mask;
        rotate_q <= rotate;
      end
    end

    assign place_loss[c] = loss_q;
    assign place_field[c] = field_q;
    assign place_rotate[c] = rotate_q;
  end

  // spread stage: masks in slot order, ORed over the channels
  logic alloc_prev;
  slot_t alloc_prev_slot;
  slots_t alloc_set;
  slots_t guard;
  slots_t ack_spread;
  slots_t loss_spread;
  slots_t ack_mask;
  slots_t loss_mask;
  slots_t done_set;
  logic place_any;
  logic ack_any;
  logic loss_any;

  assign alloc_set = slot_bit(alloc, next_slot);

  // a mask was placed against the window of two cycles ago, so the slots
  // allocated since then may hold new owners and are removed from it
  assign guard = alloc_set | slot_bit(alloc_prev, alloc_prev_slot);

  always_comb begin
    ack_spread = '0;
    loss_spread = '0;
    for (int c = 0; c < 4; c++) begin
      logic [W+31:0] shifted;
      slots_t folded;
      shifted = (W+32)'(place_field[c]) << place_rotate[c];
      folded = shifted[W-1:0] | slots_t'(shifted[W+31:W]);
      if (place_valid[c] && !place_loss[c]) begin
        ack_spread = ack_spread | folded;
      end
      if (place_valid[c] && place_loss[c]) begin
        loss_spread = loss_spread | folded;
      end
    end
  end

  // without a placed ack both spreads are empty, so a mask loads only while
  // an ack is placed or to clear itself
  assign place_any = |place_valid;
  assign ack_any = |ack_mask;
  assign loss_any = |loss_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_prev <= 1'b0;
      alloc_prev_slot <= '0;
      ack_mask <= '0;
      loss_mask <= '0;
    end else begin
      alloc_prev <= alloc;
      alloc_prev_slot <= next_slot;
      if (place_any || ack_any) begin
        ack_mask <= ack_spread & ~guard;
      end
      // a report counts only for an attempt sent by the edge that sampled
      // it, so a slot whose sent bit is set on this edge is left out
      if (place_any || loss_any) begin
        loss_mask <= loss_spread & ~guard & ~done_set;
      end
    end
  end

  // recurrence: clears, busy update and the pick of the new base
  slots_t giveup_clear;
  slots_t clear;
  slots_t kept;
  logic base_found;
  slot_t base_pick;

  assign giveup_clear = slot_bit(giveup_valid, giveup_slot);
  assign clear = ack_mask | giveup_clear;

  // an allocation wins over any clear of its slot, and the pick leaves it
  // out, because it is the newest block even when it sits at the base
  assign kept = busy & ~clear & ~alloc_set;

  arq_pick #(
    .WIDTH (W)
  ) u_base_pick (
    .request (kept),
    .start   (base_slot),
    .found   (base_found),
    .index   (base_pick)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      base_slot <= '0;
      window_busy <= 1'b0;
      next_slot <= '0;
      next_seq <= '0;
    end else begin
      // only an allocation or a clear changes a busy bit
      if (alloc || giveup_valid || ack_any) begin
        busy <= kept | alloc_set;
      end
      base_slot <= base_found ? base_pick : next_slot;
      window_busy <= base_found || alloc;
      if (alloc) begin
        next_slot <= next_slot == LAST_SLOT ? '0 : next_slot + 1'b1;
      end
      if (seq_load) begin
        next_seq <= seq_load_value;
      end else if (alloc) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  // loss reports pending, handed out one slot a cycle
  slots_t decide_select;
  slots_t mark_set;
  slots_t lost_offered;
  slots_t lost_hits;
  logic lost_found;
  slot_t lost_pick;

  // the decision's slot is kept decoded, like the event slot it follows, and
  // an allocation of the same slot wins over the mark wherever both meet, so
  // the slot's own busy bit is enough here
  assign mark_set = decide_select & busy & {W{mark_ready}};
  assign lost_offered = slot_bit(loss_valid, loss_slot);

  // an ack wins over a loss report, which counts only for a sent attempt
  assign lost_hits = loss_mask & ~ack_mask & sent & busy;

  arq_pick #(
    .WIDTH    (W),
    .CIRCULAR (1'b0)
  ) u_lost_pick (
    .request (lost & ~lost_offered),
    .start   ('0),
    .found   (lost_found),
    .index   (lost_pick)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
      loss_valid <= 1'b0;
      loss_slot <= '0;
    end else begin
      // lost bits are set only from the loss mask
      if (loss_any || lost != '0) begin
        lost <= (lost | lost_hits) & ~clear & ~alloc_set & ~mark_set & ~slot_bit(loss_accept, loss_slot);
      end
      loss_valid <= lost_found;
      loss_slot <= lost_pick;
    end
  end

  // resends pending, oldest first from the base
  slots_t pending_set;
  logic pending_found;
  slot_t pending_pick;

  assign pending_set = (mark_set & {W{!mark_giveup}}) | (slot_bit(spill, spill_slot) & busy);

  arq_pick #(
    .WIDTH (W)
  ) u_pending_pick (
    .request (pending),
    .start   (base_slot),
    .found   (pending_found),
    .index   (pending_pick)
  );

  // the pick does not see this cycle's take yet, so a slot taken now is not
  // offered again in the next cycle, which then has no offer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pend_valid <= 1'b0;
      pend_slot <= '0;
    end else begin
      // pending bits are set only by a mark or a spill, and pending_found is any bit set
      if (mark_ready || spill || pending_found) begin
        pending <= (pending | pending_set) & ~clear & ~alloc_set & ~slot_bit(pend_take, pend_slot);
      end
      pend_valid <= pending_found && !(pend_take && pending_pick == pend_slot);
      pend_slot <= pending_pick;
    end
  end

  // per-slot attempt, carrier and progress, each slot behind its own clock gate
  slots_t queue_set;

  assign queue_set = slot_bit(queue_valid, queue_slot);

  always_comb begin
    done_set = '0;
    for (int l = 0; l < 4; l++) begin
      done_set = done_set | slot_bit(done[l] && !done_stale[l], done_slot[l]);
    end
  end

  for (genvar s = 0; s < W; s++) begin : g_slot
    logic slot_clk;

    arq_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (alloc_set[s] || mark_set[s] || queue_set[s] || done_set[s]),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    attempt_t slot_attempt;
    carrier_t slot_carrier;
    logic slot_waiting;
    logic slot_sent;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_attempt <= '0;
        slot_carrier <= '0;
        slot_waiting <= 1'b0;
        slot_sent <= 1'b0;
      end else if (alloc_set[s]) begin
        slot_attempt <= '0;
        slot_carrier <= '0;
        slot_waiting <= 1'b1;
        slot_sent <= 1'b0;
      end else if (mark_set[s]) begin
        if (!mark_giveup) begin
          slot_attempt <= mark_attempt;
        end
        slot_waiting <= 1'b1;
        slot_sent <= 1'b0;
      end else if (queue_set[s]) begin
        slot_carrier <= queue_carrier;
        slot_waiting <= 1'b0;
        slot_sent <= 1'b0;
      end else begin
        slot_sent <= 1'b1;
      end
    end

    assign attempt[s] = slot_attempt;
    assign carrier[s] = slot_carrier;
    assign waiting[s] = slot_waiting;
    assign sent[s] = slot_sent;
  end

  // lookups
  for (genvar l = 0; l < 4; l++) begin : g_lane_lookup
    assign owner_busy[l] = busy[check_slot[l]];
    assign owner_seq[l] = seq_of(next_seq, next_slot, check_slot[l]);
    assign owner_attempt[l] = attempt[check_slot[l]];
  end

  // the event slot is kept decoded beside the carrier's copy, so that its
  // lookups are and-or trees and the slot bits do not fan out to every entry
  slots_t event_select;
  logic event_select_busy;
  slots_t event_decoded;

  // both decoded copies load only when they differ from what they would take
  assign event_decoded = slot_bit(1'b1, event_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_select <= slots_t'(1);
      decide_select <= slots_t'(1);
    end else begin
      if (event_decoded != event_select) begin
        event_select <= event_decoded;
      end
      if (decide_select != event_select) begin
        decide_select <= event_select;
      end
    end
  end

  always_comb begin
    event_select_busy = |(busy & event_select);
    event_waiting = |(waiting & event_select);
    event_sent = |(sent & event_select);
    event_attempt = '0;
    event_carrier = '0;
    for (int s = 0; s < W; s++) begin
      event_attempt = event_attempt | (attempt[s] & {ATTEMPT_BITS{event_select[s]}});
      event_carrier = event_carrier | (carrier[s] & {2{event_select[s]}});
    end
  end

  assign event_busy = event_select_busy && !(alloc && next_slot == event_slot);
  assign event_seq = seq_of(next_seq, next_slot, event_slot);
  assign decide_live = |(busy & decide_select) && !(alloc && next_slot == decide_slot);

  assign pend_live = pending[pend_slot] && busy[pend_slot] && !(alloc && next_slot == pend_slot);
  assign pend_seq = seq_of(next_seq, next_slot, pend_slot);
  assign pend_attempt = attempt[pend_slot];
  assign staged_live = busy[staged_slot] && !(alloc && next_slot == staged_slot);

  assign scan_live = busy[scan_slot] && !waiting[scan_slot];

  // release counts, exactly once per block
  slots_t acked;
  logic [3:0][5:0] acked_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acked <= '0;
      count_drops <= 1'b0;
      count_giveups <= 1'b0;
    end else begin
      if (ack_any || acked != '0) begin
        acked <= busy & ack_mask;
      end
      count_giveups <= |(busy & giveup_clear & ~ack_mask);
      count_drops <= |(busy & alloc_set & ~ack_mask & ~giveup_clear);
    end
  end

  logic [3:0][5:0] acked_sum;

  always_comb begin
    acked_sum = '0;
    for (int s = 0; s < W; s++) begin
      acked_sum[s / 32] = acked_sum[s / 32] + 6'(acked[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acked_group <= '0;
      count_acked <= '0;
    end else begin
      acked_group <= acked_sum;
      count_acked <= 8'(acked_group[0]) + 8'(acked_group[1]) + 8'(acked_group[2]) + 8'(acked_group[3]);
    end
  end

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      base_holds_block: assert (!window_busy || busy[base_slot]);
      queued_once_per_attempt: assert (!(queue_valid && busy[queue_slot]) || waiting[queue_slot]);
      no_clear_of_new_block: assert (!(alloc_prev && ack_mask[alloc_prev_slot]));
      decide_select_follows: assert (decide_select == slot_bit(1'b1, decide_slot));
    end
  end

endmodule
