module eunice_arq
  import arq_pkg::*;
#(
  parameter int BLOCK_WINDOW = 96
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic [63:0] igr_tdata,
  input  logic        igr_tvalid,
  output logic        igr_tready,

  output logic [63:0] egr0_tdata,
  output logic        egr0_tvalid,
  output logic        egr0_tlast,
  input  logic        egr0_tready,
  output logic [63:0] egr1_tdata,
  output logic        egr1_tvalid,
  output logic        egr1_tlast,
  input  logic        egr1_tready,
  output logic [63:0] egr2_tdata,
  output logic        egr2_tvalid,
  output logic        egr2_tlast,
  input  logic        egr2_tready,
  output logic [63:0] egr3_tdata,
  output logic        egr3_tvalid,
  output logic        egr3_tlast,
  input  logic        egr3_tready,

  input  logic        ack0_valid,
  input  logic [47:0] ack0_data,
  input  logic        ack1_valid,
  input  logic [47:0] ack1_data,
  input  logic        ack2_valid,
  input  logic [47:0] ack2_data,
  input  logic        ack3_valid,
  input  logic [47:0] ack3_data,

  input  logic        sts0_valid,
  input  logic [7:0]  sts0_rate,
  input  logic        sts1_valid,
  input  logic [7:0]  sts1_rate,
  input  logic        sts2_valid,
  input  logic [7:0]  sts2_rate,
  input  logic        sts3_valid,
  input  logic [7:0]  sts3_rate,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int BANK_COUNT = BLOCK_WINDOW / 16;

  // the chains are stitched by the scan insertion step
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_rst_n;

  arq_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  arq_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // port groups
  logic [3:0][63:0] egr_tdata;
  logic [3:0] egr_tvalid;
  logic [3:0] egr_tlast;
  logic [3:0] egr_tready;
  logic [3:0] ack_valid;
  logic [3:0][47:0] ack_data;
  logic [3:0] sts_valid;
  logic [3:0][7:0] sts_rate;

  assign egr0_tdata = egr_tdata[0];
  assign egr1_tdata = egr_tdata[1];
  assign egr2_tdata = egr_tdata[2];
  assign egr3_tdata = egr_tdata[3];
  assign egr0_tvalid = egr_tvalid[0];
  assign egr1_tvalid = egr_tvalid[1];
  assign egr2_tvalid = egr_tvalid[2];
  assign egr3_tvalid = egr_tvalid[3];
  assign egr0_tlast = egr_tlast[0];
  assign egr1_tlast = egr_tlast[1];
  assign egr2_tlast = egr_tlast[2];
  assign egr3_tlast = egr_tlast[3];
  assign egr_tready = {egr3_tready, egr2_tready, egr1_tready, egr0_tready};
  assign ack_valid = {ack3_valid, ack2_valid, ack1_valid, ack0_valid};
  assign ack_data = {ack3_data, ack2_data, ack1_data, ack0_data};
  assign sts_valid = {sts3_valid, sts2_valid, sts1_valid, sts0_valid};
  assign sts_rate = {sts3_rate, sts2_rate, sts1_rate, sts0_rate};

  // slot window
  logic alloc;
  seq_t next_seq;
  slot_t next_slot;

  // configuration and counters
  logic ring_running;
  logic file_want;
  logic file_req;
  logic file_ack;
  logic [11:0] file_start_seq;
  logic [15:0] file_timeout_base;
  logic [3:0] file_retry_base;
  logic [3:0][15:0] file_link_delay;
  logic [15:0] file_decay_interval;
  logic file_mirror_valid;
  logic [11:0] file_mirror_seq;
  logic file_holdoff;
  logic stat_req;
  logic stat_ack;
  logic [2:0] stat_index;
  logic [2:0] stat_pair_index;
  logic [1:0][31:0] stat_pair;
  logic [11:0] stat_next_seq;
  logic stat_file_held;
  logic stat_holdoff;

  logic cfg_ready;
  logic holdoff;
  logic seq_load;
  seq_t seq_load_value;
  logic [15:0] cfg_timeout_base;
  logic [3:0] cfg_retry_base;
  logic [3:0][15:0] cfg_link_delay;
  logic [15:0] cfg_decay_interval;

  logic count_resends;
  logic count_drops;
  logic count_giveups;
  logic [7:0] count_acked;
  logic count_losses;
  logic count_timeouts;
  logic [3:0] count_sent;

  arq_ring #(
    .BLOCK_WINDOW (BLOCK_WINDOW)
  ) u_ring (
    .clk                 (clk_ring),
    .rst_n               (ring_rst_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_running        (ring_running),
    .file_want           (file_want),
    .file_req            (file_req),
    .file_ack            (file_ack),
    .file_start_seq      (file_start_seq),
    .file_timeout_base   (file_timeout_base),
    .file_retry_base     (file_retry_base),
    .file_link_delay     (file_link_delay),
    .file_decay_interval (file_decay_interval),
    .file_mirror_valid   (file_mirror_valid),
    .file_mirror_seq     (file_mirror_seq),
    .file_holdoff        (file_holdoff),
    .stat_req            (stat_req),
    .stat_ack            (stat_ack),
    .stat_index          (stat_pair_index),
    .stat_pair           (stat_pair),
    .stat_next_seq       (stat_next_seq),
    .stat_file_held      (stat_file_held),
    .stat_holdoff        (stat_holdoff)
  );

  arq_cfg_core u_cfg (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ring_running        (ring_running),
    .file_want           (file_want),
    .file_req            (file_req),
    .file_ack            (file_ack),
    .file_start_seq      (file_start_seq),
    .file_timeout_base   (file_timeout_base),
    .file_retry_base     (file_retry_base),
    .file_link_delay     (file_link_delay),
    .file_decay_interval (file_decay_interval),
    .file_mirror_valid   (file_mirror_valid),
    .file_mirror_seq     (file_mirror_seq),
    .file_holdoff        (file_holdoff),
    .stat_req            (stat_req),
    .stat_ack            (stat_ack),
    .stat_index          (stat_index),
    .stat_pair_index     (stat_pair_index),
    .stat_pair           (stat_pair),
    .stat_next_seq       (stat_next_seq),
    .stat_file_held      (stat_file_held),
    .stat_holdoff        (stat_holdoff),
    .cfg_ready           (cfg_ready),
    .holdoff             (holdoff),
    .seq_load            (seq_load),
    .seq_load_value      (seq_load_value),
    .next_seq            (next_seq),
    .cfg_timeout_base    (cfg_timeout_base),
    .cfg_retry_base      (cfg_retry_base),
    .cfg_link_delay      (cfg_link_delay),
    .cfg_decay_interval  (cfg_decay_interval),
    .count_blocks_in     (alloc),
    .count_resends       (count_resends),
    .count_drops         (count_drops),
    .count_giveups       (count_giveups),
    .count_acked         (count_acked),
    .count_losses        (count_losses),
    .count_timeouts      (count_timeouts),
    .count_sent          (count_sent)
  );

  // ingress and write buses
  logic complete;
  seq_t complete_seq;
  slot_t complete_slot;
  logic [1:0] wbus_valid;
  logic [1:0][2:0] wbus_bank;
  logic [1:0][8:0] wbus_row;
  logic [1:0][63:0] wbus_data;
  logic [BANK_COUNT-1:0] write_due;

  arq_ingress #(
    .BLOCK_WINDOW (BLOCK_WINDOW)
  ) u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .igr_tdata     (igr_tdata),
    .igr_tvalid    (igr_tvalid),
    .igr_tready    (igr_tready),
    .cfg_ready     (cfg_ready),
    .alloc_seq     (next_seq),
    .alloc_slot    (next_slot),
    .alloc         (alloc),
    .complete      (complete),
    .complete_seq  (complete_seq),
    .complete_slot (complete_slot),
    .wbus_valid    (wbus_valid),
    .wbus_bank     (wbus_bank),
    .wbus_row      (wbus_row),
    .wbus_data     (wbus_data),
    .write_due     (write_due)
  );

  // buffer banks
  logic [3:0] lane_read_valid;
  logic [3:0][2:0] lane_read_bank;
  logic [3:0][8:0] lane_read_row;
  logic [BANK_COUNT-1:0][3:0] bank_grant;
  logic [3:0][BANK_COUNT-1:0] lane_grant;
  logic [BANK_COUNT-1:0] bank_rdata_valid;
  logic [BANK_COUNT-1:0][1:0] bank_rdata_lane;
  logic [BANK_COUNT-1:0][63:0] bank_rdata;

  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_bank
    arq_bank #(
      .BLOCK_WINDOW (BLOCK_WINDOW),
      .BANK_INDEX   (b)
    ) u_bank (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .wbus_valid  (wbus_valid),
      .wbus_bank   (wbus_bank),
      .wbus_row    (wbus_row),
      .wbus_data   (wbus_data),
      .read_valid  (lane_read_valid),
      .read_bank   (lane_read_bank),
      .read_row    (lane_read_row),
      .read_grant  (bank_grant[b]),
      .rdata_valid (bank_rdata_valid[b]),
      .rdata_lane  (bank_rdata_lane[b]),
      .rdata       (bank_rdata[b])
    );

    for (genvar l = 0; l < 4; l++) begin : g_grant
      assign lane_grant[l][b] = bank_grant[b][l];
    end
  end

  logic [3:0] lane_rdata_valid;
  logic [3:0][63:0] lane_rdata;

  arq_xbar #(
    .BLOCK_WINDOW (BLOCK_WINDOW)
  ) u_xbar (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bank_rdata_valid (bank_rdata_valid),
    .bank_rdata_lane  (bank_rdata_lane),
    .bank_rdata       (bank_rdata),
    .lane_rdata_valid (lane_rdata_valid),
    .lane_rdata       (lane_rdata)
  );

  // egress lanes
  logic [3:0] lane_full;
  logic [3:0] lane_push;
  slot_t push_slot;
  seq_t push_seq;
  attempt_t push_attempt;
  logic [3:0][SLOT_BITS-1:0] check_slot;
  logic [3:0] owner_busy;
  logic [3:0][SEQ_BITS-1:0] owner_seq;
  logic [3:0][ATTEMPT_BITS-1:0] owner_attempt;
  logic [3:0] done;
  logic [3:0][SLOT_BITS-1:0] done_slot;
  logic [3:0] done_aborted;
  logic [3:0] done_stale;

  // the lane's own start and done fields serve only its events here
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar l = 0; l < 4; l++) begin : g_lane
    arq_egress #(
      .BLOCK_WINDOW (BLOCK_WINDOW),
      .LANE_INDEX   (l)
    ) u_egress (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .push          (lane_push[l]),
      .push_slot     (push_slot),
      .push_seq      (push_seq),
      .push_attempt  (push_attempt),
      .queue_full    (lane_full[l]),
      .check_slot    (check_slot[l]),
      .owner_busy    (owner_busy[l]),
      .owner_seq     (owner_seq[l]),
      .owner_attempt (owner_attempt[l]),
      .write_due     (write_due),
      .read_valid    (lane_read_valid[l]),
      .read_bank     (lane_read_bank[l]),
      .read_row      (lane_read_row[l]),
      .read_grant    (lane_grant[l]),
      .rdata_valid   (lane_rdata_valid[l]),
      .rdata         (lane_rdata[l]),
      .egr_tdata     (egr_tdata[l]),
      .egr_tvalid    (egr_tvalid[l]),
      .egr_tlast     (egr_tlast[l]),
      .egr_tready    (egr_tready[l]),
      .started       (),
      .done          (done[l]),
      .done_slot     (done_slot[l]),
      .done_seq      (),
      .done_attempt  (),
      .done_aborted  (done_aborted[l]),
      .done_stale    (done_stale[l])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign count_sent = done & ~done_aborted;

  // ack merge and per-slot state
  logic queue_valid;
  slot_t queue_slot;
  seq_t queue_seq;
  attempt_t queue_attempt;
  carrier_t queue_carrier;
  logic mark_ready;
  logic mark_giveup;
  attempt_t mark_attempt;
  logic giveup_valid;
  slot_t giveup_slot;
  slot_t event_slot;
  slot_t event_next;
  logic event_busy;
  logic event_waiting;
  logic event_sent;
  seq_t event_seq;
  attempt_t event_attempt;
  carrier_t event_carrier;
  slot_t decide_slot;
  logic decide_live;
  logic pend_valid;
  slot_t pend_slot;
  logic pend_live;
  seq_t pend_seq;
  attempt_t pend_attempt;
  logic pend_take;
  slot_t staged_slot;
  logic staged_live;
  logic spill;
  slot_t scan_slot;
  logic scan_live;
  logic loss_valid;
  slot_t loss_slot;
  logic loss_accept;

  arq_ackmerge #(
    .BLOCK_WINDOW (BLOCK_WINDOW)
  ) u_ackmerge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .holdoff        (holdoff),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .alloc          (alloc),
    .next_seq       (next_seq),
    .next_slot      (next_slot),
    .seq_load       (seq_load),
    .seq_load_value (seq_load_value),
    .queue_valid    (queue_valid),
    .queue_slot     (queue_slot),
    .queue_carrier  (queue_carrier),
    .mark_ready     (mark_ready),
    .mark_giveup    (mark_giveup),
    .mark_attempt   (mark_attempt),
    .giveup_valid   (giveup_valid),
    .giveup_slot    (giveup_slot),
    .done           (done),
    .done_slot      (done_slot),
    .done_stale     (done_stale),
    .check_slot     (check_slot),
    .owner_busy     (owner_busy),
    .owner_seq      (owner_seq),
    .owner_attempt  (owner_attempt),
    .event_slot     (event_slot),
    .event_next     (event_next),
    .event_busy     (event_busy),
    .event_waiting  (event_waiting),
    .event_sent     (event_sent),
    .event_seq      (event_seq),
    .event_attempt  (event_attempt),
    .event_carrier  (event_carrier),
    .decide_slot    (decide_slot),
    .decide_live    (decide_live),
    .pend_valid     (pend_valid),
    .pend_slot      (pend_slot),
    .pend_live      (pend_live),
    .pend_seq       (pend_seq),
    .pend_attempt   (pend_attempt),
    .pend_take      (pend_take),
    .staged_slot    (staged_slot),
    .staged_live    (staged_live),
    .spill          (spill),
    .spill_slot     (complete_slot),
    .scan_slot      (scan_slot),
    .scan_live      (scan_live),
    .loss_valid     (loss_valid),
    .loss_slot      (loss_slot),
    .loss_accept    (loss_accept),
    .count_acked    (count_acked),
    .count_drops    (count_drops),
    .count_giveups  (count_giveups)
  );

  // carrier pick and resends
  logic desc_room;
  logic [3:0][15:0] timeout_cycles;
  logic timeout_valid;
  slot_t timeout_slot;
  seq_t timeout_seq;
  attempt_t timeout_attempt;
  logic timeout_accept;

  arq_carrier u_carrier (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_timeout_base   (cfg_timeout_base),
    .cfg_retry_base     (cfg_retry_base),
    .cfg_link_delay     (cfg_link_delay),
    .cfg_decay_interval (cfg_decay_interval),
    .sts_valid          (sts_valid),
    .sts_rate           (sts_rate),
    .complete           (complete),
    .complete_seq       (complete_seq),
    .complete_slot      (complete_slot),
    .lane_full          (lane_full),
    .lane_push          (lane_push),
    .push_slot          (push_slot),
    .push_seq           (push_seq),
    .push_attempt       (push_attempt),
    .queue_valid        (queue_valid),
    .queue_slot         (queue_slot),
    .queue_seq          (queue_seq),
    .queue_attempt      (queue_attempt),
    .queue_carrier      (queue_carrier),
    .desc_room          (desc_room),
    .loss_valid         (loss_valid),
    .loss_slot          (loss_slot),
    .loss_accept        (loss_accept),
    .timeout_valid      (timeout_valid),
    .timeout_slot       (timeout_slot),
    .timeout_seq        (timeout_seq),
    .timeout_attempt    (timeout_attempt),
    .timeout_accept     (timeout_accept),
    .event_slot         (event_slot),
    .event_next         (event_next),
    .event_busy         (event_busy),
    .event_waiting      (event_waiting),
    .event_sent         (event_sent),
    .event_seq          (event_seq),
    .event_attempt      (event_attempt),
    .event_carrier      (event_carrier),
    .decide_slot        (decide_slot),
    .decide_live        (decide_live),
    .mark_ready         (mark_ready),
    .mark_giveup        (mark_giveup),
    .mark_attempt       (mark_attempt),
    .giveup_valid       (giveup_valid),
    .giveup_slot        (giveup_slot),
    .pend_valid         (pend_valid),
    .pend_slot          (pend_slot),
    .pend_live          (pend_live),
    .pend_seq           (pend_seq),
    .pend_attempt       (pend_attempt),
    .pend_take          (pend_take),
    .staged_slot        (staged_slot),
    .staged_live        (staged_live),
    .spill              (spill),
    .timeout_cycles     (timeout_cycles),
    .count_resends      (count_resends),
    .count_losses       (count_losses),
    .count_timeouts     (count_timeouts)
  );

  // descriptor table and timeout scan
  arq_desc #(
    .BLOCK_WINDOW (BLOCK_WINDOW)
  ) u_desc (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .alloc           (alloc),
    .alloc_seq       (next_seq),
    .alloc_slot      (next_slot),
    .queue_valid     (queue_valid),
    .queue_slot      (queue_slot),
    .queue_seq       (queue_seq),
    .queue_attempt   (queue_attempt),
    .queue_carrier   (queue_carrier),
    .desc_room       (desc_room),
    .timeout_cycles  (timeout_cycles),
    .scan_slot       (scan_slot),
    .scan_live       (scan_live),
    .timeout_valid   (timeout_valid),
    .timeout_slot    (timeout_slot),
    .timeout_seq     (timeout_seq),
    .timeout_attempt (timeout_attempt),
    .timeout_accept  (timeout_accept)
  );

endmodule
