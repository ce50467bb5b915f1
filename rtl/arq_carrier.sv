module arq_carrier
  import arq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [15:0]          cfg_timeout_base,
  input  logic [3:0]           cfg_retry_base,
  input  logic [3:0][15:0]     cfg_link_delay,
  input  logic [15:0]          cfg_decay_interval,

  input  logic [3:0]           sts_valid,
  input  logic [3:0][7:0]      sts_rate,

  input  logic                 complete,
  input  seq_t                 complete_seq,
  input  slot_t                complete_slot,

  input  logic [3:0]           lane_full,
  output logic [3:0]           lane_push,
  output slot_t                push_slot,
  output seq_t                 push_seq,
  output attempt_t             push_attempt,
  output logic                 queue_valid,
  output slot_t                queue_slot,
  output seq_t                 queue_seq,
  output attempt_t             queue_attempt,
  output carrier_t             queue_carrier,
  input  logic                 desc_room,

  input  logic                 loss_valid,
  input  slot_t                loss_slot,
  output logic                 loss_accept,

  input  logic                 timeout_valid,
  input  slot_t                timeout_slot,
  input  seq_t                 timeout_seq,
  input  attempt_t             timeout_attempt,
  output logic                 timeout_accept,

  output slot_t                event_slot,
  output slot_t                event_next,
  output slot_t                decide_slot,
  input  logic                 decide_live,
  input  logic                 event_busy,
  input  logic                 event_waiting,
  input  logic                 event_sent,
  input  seq_t                 event_seq,
  input  attempt_t             event_attempt,
  input  carrier_t             event_carrier,

  output logic                 mark_ready,
  output logic                 mark_giveup,
  output attempt_t             mark_attempt,
  output logic                 giveup_valid,
  output slot_t                giveup_slot,

  input  logic                 pend_valid,
  input  slot_t                pend_slot,
  input  logic                 pend_live,
  input  seq_t                 pend_seq,
  input  attempt_t             pend_attempt,
  output logic                 pend_take,
  output slot_t                staged_slot,
  input  logic                 staged_live,
  output logic                 spill,

  output logic [3:0][15:0]     timeout_cycles,

  output logic                 count_resends,
  output logic                 count_losses,
  output logic                 count_timeouts
);

  localparam logic [BACKLOG_BITS-1:0] BACKLOG_MAX = '1;

  // status input registers, the rates loaded only when an input differs
  logic [3:0] sts_valid_q;
  logic [3:0][7:0] sts_rate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid_q <= '0;
      sts_rate_q <= '0;
    end else begin
      sts_valid_q <= sts_valid;
      if (sts_rate != sts_rate_q) begin
        sts_rate_q <= sts_rate;
      end
    end
  end

  // rates and block time dividers
  logic [3:0][7:0] rate;
  logic [3:0][3:0] divide_count;
  logic [3:0][BLOCK_TIME_BITS-1:0] block_time;
  logic [3:0][BLOCK_TIME_BITS-1:0] block_time_less;
  logic [3:0][BLOCK_TIME_BITS-1:0] block_time_decrement;

  for (genvar c = 0; c < 4; c++) begin : g_decrement
    assign block_time_decrement[c] = block_time[c] - 1'b1;
  end

  // block_time_less keeps the decrement out of the backlog adder, and it
  // follows block_time a cycle later, only when the two differ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_time_less <= {4{BLOCK_TIME_BITS'(127)}};
    end else if (block_time_less != block_time_decrement) begin
      block_time_less <= block_time_decrement;
    end
  end

  // the first quotient bit of 8192 / rate is set only for rates 0 and 1, so it
  // is resolved at the load and 13 steps follow; the working registers behind
  // the clock gate need no reset, because the step count that enables them has one
  for (genvar c = 0; c < 4; c++) begin : g_divider
    logic [8:0] shifted;
    logic fits;
    logic low_rate;
    logic start;
    logic divider_clk;
    logic [7:0] remainder_q;
    logic [BLOCK_TIME_BITS-2:0] quotient_q;

    assign shifted = {remainder_q, 1'b0};
    assign fits = shifted >= {1'b0, rate[c]};
    assign low_rate = sts_rate_q[c] <= 8'd1;
    assign start = sts_valid_q[c] && sts_rate_q[c] != rate[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rate[c] <= 8'd64;
        divide_count[c] <= '0;
        block_time[c] <= BLOCK_TIME_BITS'(128);
      end else if (start) begin
        rate[c] <= sts_rate_q[c];
        divide_count[c] <= 4'd13;
      end else if (divide_count[c] != 0) begin
        divide_count[c] <= divide_count[c] - 4'd1;
        if (divide_count[c] == 4'd1) begin
          block_time[c] <= {quotient_q, fits};
        end
      end
    end

    arq_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (start || divide_count[c] != 0),
      .test_enable (scan_en),
      .clk_out     (divider_clk)
    );

    always_ff @(posedge divider_clk) begin
      if (start) begin
        remainder_q <= low_rate ? 8'd1 - sts_rate_q[c] : 8'd1;
        quotient_q <= (BLOCK_TIME_BITS-1)'(low_rate);
      end else begin
        remainder_q <= fits ? 8'(shifted - {1'b0, rate[c]}) : shifted[7:0];
        quotient_q <= {quotient_q[BLOCK_TIME_BITS-3:0], fits};
      end
    end
  end

  // backlog and arrival estimate
  logic [3:0][BACKLOG_BITS-1:0] backlog;

  // the push only selects between precomputed sums, because it arrives late
  for (genvar c = 0; c < 4; c++) begin : g_backlog
    logic [BACKLOG_BITS-1:0] drained;
    logic [BACKLOG_BITS:0] loaded;

    assign drained = backlog[c] - BACKLOG_BITS'(backlog[c] != 0);
    assign loaded = backlog[c] == 0 ? (BACKLOG_BITS+1)'(block_time[c])
                                    : {1'b0, backlog[c]} + (BACKLOG_BITS+1)'(block_time_less[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog[c] <= '0;
      end else if (!lane_push[c]) begin
        backlog[c] <= drained;
      end else begin
        backlog[c] <= loaded[BACKLOG_BITS] ? BACKLOG_MAX : loaded[BACKLOG_BITS-1:0];
      end
    end
  end

  // earliest carrier pick
  logic [3:0][BACKLOG_BITS:0] estimate;
  logic [3:0] lane_ready;
  logic [3:0] eligible;
  logic [3:0] wins;
  logic any_rate;
  logic pick_valid;
  carrier_t pick;
  carrier_t pick_next;

  for (genvar c = 0; c < 4; c++) begin : g_estimate
    assign estimate[c] = {1'b0, backlog[c]} + (BACKLOG_BITS+1)'(cfg_link_delay[c]);
  end

  assign lane_ready = ~lane_full;
  assign any_rate = |{rate[3] != 0, rate[2] != 0, rate[1] != 0, rate[0] != 0};

  for (genvar c = 0; c < 4; c++) begin : g_eligible
    assign eligible[c] = (any_rate ? rate[c] != 0 : c == 0) && lane_ready[c];
  end

  // ties go to the lower index, so a later carrier must be strictly earlier
  logic [3:0][3:0] not_later;

  for (genvar c = 0; c < 4; c++) begin : g_compare
    for (genvar d = 0; d < 4; d++) begin : g_against
      if (c < d) begin : g_lower
        assign not_later[c][d] = estimate[c] <= estimate[d];
      end else if (c > d) begin : g_higher
        assign not_later[c][d] = !not_later[d][c];
      end else begin : g_self
        assign not_later[c][d] = 1'b1;
      end
    end
    assign wins[c] = eligible[c] && &(not_later[c] | ~eligible);
  end

  always_comb begin
    pick_next = '0;
    for (int c = 3; c >= 0; c--) begin
      if (wins[c]) begin
        pick_next = 2'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick <= '0;
    end else begin
      pick_valid <= |eligible;
      pick <= pick_next;
    end
  end

  // loss levels and decay
  logic [15:0] decay_count;
  logic decay_tick;
  logic [3:0][3:0] loss_level;
  logic [3:0] level_raise;

  assign decay_tick = cfg_decay_interval != 0 && decay_count >= cfg_decay_interval - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_count <= '0;
    end else if (decay_tick || cfg_decay_interval == 0) begin
      decay_count <= '0;
    end else begin
      decay_count <= decay_count + 16'd1;
    end
  end

  logic [3:0][3:0] level_next;
  logic [3:0][15:0] timeout_next;

  for (genvar c = 0; c < 4; c++) begin : g_level
    logic [4:0] level_sum;

    assign level_sum = {1'b0, loss_level[c]} + 5'(level_raise[c])
                     - 5'(decay_tick && loss_level[c] != 0);
    assign level_next[c] = level_sum[4] ? 4'd15 : level_sum[3:0];

    always_comb begin
      if (loss_level[c] >= 4'd8) begin
        timeout_next[c] = cfg_timeout_base >> 1;
      end else if (loss_level[c] >= 4'd4) begin
        timeout_next[c] = cfg_timeout_base - (cfg_timeout_base >> 2);
      end else begin
        timeout_next[c] = cfg_timeout_base;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loss_level[c] <= '0;
      end else begin
        loss_level[c] <= level_next[c];
      end
    end
  end

  // the timeouts load only when a level or the base moves them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_cycles <= '0;
    end else if (timeout_cycles != timeout_next) begin
      timeout_cycles <= timeout_next;
    end
  end

  // pending resend staged for dispatch, dropped if its block is released or
  // its slot allocated again before it leaves
  logic staged_valid;
  seq_t staged_seq;
  attempt_t staged_attempt;
  logic stage_free;
  logic send_pending;

  assign stage_free = !staged_valid || send_pending;
  assign pend_take = pend_valid && pend_live && stage_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_slot <= '0;
      staged_seq <= '0;
      staged_attempt <= '0;
    end else if (pend_take) begin
      staged_valid <= 1'b1;
      staged_slot <= pend_slot;
      staged_seq <= pend_seq;
      staged_attempt <= pend_attempt;
    end else if (send_pending || !staged_live) begin
      staged_valid <= 1'b0;
    end
  end

  // dispatch of new blocks and staged resends to the lanes
  logic pick_ready;
  logic send_new;

  // a new block that finds no lane sets its pending bit and leaves like a resend
  assign pick_ready = pick_valid && lane_ready[pick];
  assign send_new = complete && pick_ready;
  assign spill = complete && !pick_ready;
  assign send_pending = !complete && staged_valid && staged_live && pick_ready && desc_room;

  assign lane_push = (send_new || send_pending) ? 4'(1) << pick : '0;
  assign push_slot = complete ? complete_slot : staged_slot;
  assign push_seq = complete ? complete_seq : staged_seq;
  assign push_attempt = complete ? '0 : staged_attempt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_slot <= '0;
      queue_seq <= '0;
      queue_attempt <= '0;
      queue_carrier <= '0;
    end else begin
      queue_valid <= send_new || send_pending;
      queue_slot <= push_slot;
      queue_seq <= push_seq;
      queue_attempt <= push_attempt;
      queue_carrier <= pick;
    end
  end

  // loss and timeout events: selected, looked up, then decided
  logic prefer_timeout;
  logic take_loss;
  logic event_held;
  logic event_loss;
  seq_t event_entry_seq;
  attempt_t event_entry_attempt;

  assign take_loss = loss_valid && (!timeout_valid || !prefer_timeout);
  assign event_next = take_loss ? loss_slot : timeout_slot;
  assign loss_accept = take_loss;
  assign timeout_accept = timeout_valid && !take_loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_timeout <= 1'b0;
      event_held <= 1'b0;
      event_loss <= 1'b0;
      event_slot <= '0;
      event_entry_seq <= '0;
      event_entry_attempt <= '0;
    end else begin
      if (loss_valid && timeout_valid) begin
        prefer_timeout <= take_loss;
      end
      event_held <= loss_valid || timeout_valid;
      event_loss <= take_loss;
      event_slot <= event_next;
      event_entry_seq <= timeout_seq;
      event_entry_attempt <= timeout_attempt;
    end
  end

  // the slot's state is registered with the event and decided a cycle later;
  // the event raises its carrier's loss level first, and the retry limit of the
  // raised level, taken as it will be in the deciding cycle, chooses resend or give-up
  logic mark_prev;
  logic decide_same;
  logic decide_held;
  logic decide_loss;
  logic decide_ok;
  logic decide_give_up;
  attempt_t decide_last;
  carrier_t decide_carrier;
  logic [3:0] raised_level;
  logic [4:0] limit_sum;
  attempt_t retry_limit;
  logic apply;

  assign raised_level = level_next[event_carrier] == 4'd15 ? 4'd15 : level_next[event_carrier] + 4'd1;
  assign limit_sum = {1'b0, cfg_retry_base}
                   + (raised_level >= 4'd8 ? 5'd2 : raised_level >= 4'd4 ? 5'd1 : 5'd0);
  assign retry_limit = limit_sum[4] ? 4'd15 : limit_sum[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_held <= 1'b0;
      decide_loss <= 1'b0;
      decide_slot <= '0;
      decide_same <= 1'b1;
      decide_ok <= 1'b0;
      decide_give_up <= 1'b0;
      decide_last <= '0;
      decide_carrier <= '0;
    end else begin
      decide_held <= event_held;
      decide_loss <= event_loss;
      decide_slot <= event_slot;
      decide_same <= event_slot == decide_slot;
      decide_ok <= event_busy && !event_waiting
                && (event_loss ? event_sent : event_attempt == event_entry_attempt && event_seq == event_entry_seq);
      decide_give_up <= event_attempt >= retry_limit;
      decide_last <= event_attempt;
      decide_carrier <= event_carrier;
    end
  end

  // the state was read a cycle ago, so a decision on the same slot in the last
  // cycle makes it stale, and the slot must still be busy now. the ack merge
  // takes mark_ready and its own decoded slot, without the busy lookup.
  assign mark_ready = decide_held && decide_ok && !(mark_prev && decide_same);
  assign apply = mark_ready && decide_live;

  assign mark_giveup = decide_give_up;
  assign mark_attempt = decide_last + 4'd1;
  assign level_raise = apply ? 4'(1) << decide_carrier : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_prev <= 1'b0;
      giveup_valid <= 1'b0;
      giveup_slot <= '0;
      count_resends <= 1'b0;
      count_losses <= 1'b0;
      count_timeouts <= 1'b0;
    end else begin
      mark_prev <= apply;
      giveup_valid <= apply && decide_give_up;
      giveup_slot <= decide_slot;
      count_resends <= apply && !decide_give_up;
      count_losses <= apply && decide_loss;
      count_timeouts <= apply && !decide_loss;
    end
  end

endmodule
