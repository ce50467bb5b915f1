module arq_cfg_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ring_running,

  output logic             file_want,
  input  logic             file_req,
  output logic             file_ack,
  input  logic [11:0]      file_start_seq,
  input  logic [15:0]      file_timeout_base,
  input  logic [3:0]       file_retry_base,
  input  logic [3:0][15:0] file_link_delay,
  input  logic [15:0]      file_decay_interval,
  input  logic             file_mirror_valid,
  input  logic [11:0]      file_mirror_seq,
  input  logic             file_holdoff,

  output logic             stat_req,
  input  logic             stat_ack,
  output logic [2:0]       stat_index,
  output logic [2:0]       stat_pair_index,
  output logic [1:0][31:0] stat_pair,
  output logic [11:0]      stat_next_seq,
  output logic             stat_file_held,
  output logic             stat_holdoff,

  output logic             cfg_ready,
  output logic             holdoff,
  output logic             seq_load,
  output logic [11:0]      seq_load_value,
  input  logic [11:0]      next_seq,

  output logic [15:0]      cfg_timeout_base,
  output logic [3:0]       cfg_retry_base,
  output logic [3:0][15:0] cfg_link_delay,
  output logic [15:0]      cfg_decay_interval,

  input  logic             count_blocks_in,
  input  logic             count_resends,
  input  logic             count_drops,
  input  logic             count_giveups,
  input  logic [7:0]       count_acked,
  input  logic             count_losses,
  input  logic             count_timeouts,
  input  logic [3:0]       count_sent
);

  localparam int COUNTERS = 11;
  localparam int LAST_PAIR = 5;
  localparam logic [11:0] RESUME_MARGIN = 12'd16;
  localparam logic [11:0] HOLDOFF_LAST = 12'd4095;

  logic ring_running_sync;
  logic file_req_sync;
  logic stat_ack_sync;

  arq_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ring_running, file_req, stat_ack}),
    .q     ({ring_running_sync, file_req_sync, stat_ack_sync})
  );

  // file capture
  logic file_capture;
  logic file_held;
  logic [1:0] early_capture;
  logic first_file;
  logic joint_fresh;

  assign file_capture = file_req_sync & !file_ack;

  // the ring raises ring_running and its first file_req on one edge, and
  // either bit can pass the synchronizer up to two cycles before the other,
  // so a capture seen up to two cycles before ring_running still holds the file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      file_ack <= 1'b0;
      file_want <= 1'b1;
      file_held <= 1'b0;
      early_capture <= '0;
    end else begin
      file_ack <= file_req_sync;
      if (file_capture) begin
        file_want <= 1'b0;
      end
      early_capture <= {early_capture[0], file_capture & !ring_running_sync};
      file_held <= ring_running_sync & (file_held | file_capture | (|early_capture));
    end
  end

  // configuration copy, on the ungated clock because its reset values are the defaults
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_timeout_base <= 16'd3072;
      cfg_retry_base <= 4'd3;
      cfg_link_delay <= '0;
      cfg_decay_interval <= 16'd4096;
    end else if (file_capture) begin
      cfg_timeout_base <= file_timeout_base;
      cfg_retry_base <= file_retry_base;
      cfg_link_delay <= file_link_delay;
      cfg_decay_interval <= file_decay_interval;
    end
  end

  // sequence restart: mirror plus margin after a core reset alone, START_SEQ
  // and the hold-off when the ring lost the mirror too or the core was still
  // holding off
  logic [11:0] holdoff_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_file <= 1'b1;
      joint_fresh <= 1'b0;
      seq_load <= 1'b0;
      seq_load_value <= '0;
      holdoff <= 1'b0;
      holdoff_count <= '0;
    end else begin
      seq_load <= 1'b0;
      if (file_capture && first_file) begin
        first_file <= 1'b0;
        seq_load <= 1'b1;
        if (file_mirror_valid && !file_holdoff) begin
          seq_load_value <= file_mirror_seq + RESUME_MARGIN;
        end else begin
          seq_load_value <= file_start_seq;
          joint_fresh <= 1'b1;
          holdoff <= 1'b1;
          holdoff_count <= '0;
        end
      end else if (file_capture && joint_fresh) begin
        seq_load <= 1'b1;
        seq_load_value <= file_start_seq;
      end
      if (count_blocks_in) begin
        joint_fresh <= 1'b0;
      end
      if (holdoff) begin
        holdoff_count <= holdoff_count + 12'd1;
        if (holdoff_count == HOLDOFF_LAST) begin
          holdoff <= 1'b0;
        end
      end
    end
  end

  // ingress opens one cycle after the file is held, so a sequence load has
  // reached the ack merge first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ring_running_sync & file_held & !holdoff;
    end
  end

  // event counters, one register stage on the increments
  logic [31:0]              counter [COUNTERS + 1];
  logic [COUNTERS-1:0][7:0] count_step;
  logic [COUNTERS-1:0][7:0] step_q;

  assign count_step[0] = 8'(count_blocks_in);
  assign count_step[1] = 8'(count_resends);
  assign count_step[2] = 8'(count_drops);
  assign count_step[3] = 8'(count_giveups);
  assign count_step[4] = count_acked;
  assign count_step[5] = 8'(count_losses);
  assign count_step[6] = 8'(count_timeouts);
  assign count_step[7] = 8'(count_sent[0]);
  assign count_step[8] = 8'(count_sent[1]);
  assign count_step[9] = 8'(count_sent[2]);
  assign count_step[10] = 8'(count_sent[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= count_step;
    end
  end

  // a counter loads only on a nonzero step, which synthesis turns into its clock gate
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [31:0] value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (step_q[n] != '0) begin
        value <= value + 32'(step_q[n]);
      end
    end

    assign counter[n] = value;
  end

  assign counter[COUNTERS] = '0;

  // counters and mirror to the ring, two counters a transfer
  logic stat_start;
  logic stat_clk;

  assign stat_start = !first_file & !stat_req & !stat_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
      stat_index <= '0;
    end else begin
      if (stat_start) begin
        stat_req <= 1'b1;
      end else if (stat_req && stat_ack_sync) begin
        stat_req <= 1'b0;
        stat_index <= (stat_index == 3'(LAST_PAIR)) ? 3'd0 : stat_index + 3'd1;
      end
    end
  end

  arq_clock_gate u_stat_gate (
    .clk_in      (clk),
    .enable      (stat_start),
    .test_enable (scan_en),
    .clk_out     (stat_clk)
  );

  // held while stat_req is high, no reset for the same reason as the file word.
  // The pair carries its own index, because a core reset clears stat_index
  // while the ring may still take the pair from before the reset.
  always_ff @(posedge stat_clk) begin
    stat_pair_index <= stat_index;
    stat_pair[0] <= counter[2 * stat_index];
    stat_pair[1] <= counter[2 * stat_index + 1];
    stat_next_seq <= next_seq;
    stat_file_held <= file_held;
    stat_holdoff <= holdoff;
  end

endmodule
