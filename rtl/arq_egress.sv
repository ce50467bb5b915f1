module arq_egress #(
  parameter int BLOCK_WINDOW = 128,
  parameter int LANE_INDEX = 0,
  localparam int BANK_COUNT = BLOCK_WINDOW / 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [6:0]            push_slot,
  input  logic [11:0]           push_seq,
  input  logic [3:0]            push_attempt,
  output logic                  queue_full,

  output logic [6:0]            check_slot,
  input  logic                  owner_busy,
  input  logic [11:0]           owner_seq,
  input  logic [3:0]            owner_attempt,

  input  logic [BANK_COUNT-1:0] write_due,
  output logic                  read_valid,
  output logic [2:0]            read_bank,
  output logic [8:0]            read_row,
  input  logic [BANK_COUNT-1:0] read_grant,
  input  logic                  rdata_valid,
  input  logic [63:0]           rdata,

  output logic [63:0]           egr_tdata,
  output logic                  egr_tvalid,
  output logic                  egr_tlast,
  input  logic                  egr_tready,

  output logic                  started,
  output logic                  done,
  output logic [6:0]            done_slot,
  output logic [11:0]           done_seq,
  output logic [3:0]            done_attempt,
  output logic                  done_aborted,
  output logic                  done_stale
);

  localparam int QUEUE_DEPTH = 8;
  // the request register, the macro, the read-data register and the crossbar
  // register lie between a grant and the data reaching the lane, and the word
  // enters the output register on the fifth edge, so five credits keep one
  // read a cycle
  localparam int SKID_DEPTH = 5;
  localparam logic [63:0] ABORT_WORD = {32'hFFFFFFFF, 32'h00000000};

  typedef struct packed {
    logic [6:0]  slot;
    logic [11:0] seq;
    logic [3:0]  attempt;
  } entry_t;

  // lane queue
  entry_t                 queue [QUEUE_DEPTH];
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [3:0]             queue_count;
  logic                   queue_empty;
  logic                   queue_store;
  logic                   queue_pop;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  entry_t                 push_entry;

  // read engine
  logic                   engine_valid;
  entry_t                 engine;
  logic [2:0]             engine_bank;
  logic [3:0]             engine_row_base;
  logic                   engine_load;
  entry_t                 load_entry;
  logic [2:0]             load_bank;
  logic [3:0]             load_row_base;
  logic                   engine_release;

  logic [4:0]             read_word;
  logic                   reads_done;
  logic                   reads_started;
  logic                   granted;
  logic [4:0]             read_word_after;
  logic                   reads_done_after;
  logic [2:0]             inflight;
  logic [2:0]             inflight_after;
  logic                   credit_ok;
  logic                   read_valid_next;
  logic [2:0]             header_pipe;

  // owner check
  logic                   check_valid;
  logic                   check_busy;
  logic                   check_seq_equal;
  logic                   check_attempt_equal;
  logic                   owner_current;
  logic                   stale_now;
  logic                   abort_now;

  // packet state
  logic                   committed;
  logic                   cancel;
  logic                   cancel_after;
  logic                   last_on_port;
  logic [4:0]             data_count;
  logic                   last_loaded;

  // skid buffer
  logic [63:0]            skid [SKID_DEPTH];
  logic [SKID_DEPTH-1:0]  skid_head;
  logic [SKID_DEPTH-1:0]  skid_tail;
  logic [63:0]            skid_out;
  logic [2:0]             skid_count;
  logic [2:0]             skid_count_after;
  logic                   skid_push;
  logic                   skid_pop;
  logic [SKID_DEPTH-1:0]  skid_clk;

  // output stage: the port register and one spare word
  logic                   room;
  logic                   transfer;
  logic                   load_abort;
  logic                   spare_abort;
  logic                   load_header;
  logic                   load_data;
  logic                   emit;
  logic                   emit_last;
  logic [63:0]            emit_word;
  logic                   stalled;
  logic                   out_load;
  logic                   out_is_header;
  logic                   out_is_abort;
  logic [63:0]            out_next;
  logic                   out_clk;
  logic                   spare_valid;
  logic                   spare_load;
  logic                   spare_last;
  logic                   spare_is_header;
  logic                   spare_is_abort;
  logic [63:0]            spare_word;
  logic                   spare_clk;

  // queue
  assign push_entry = {push_slot, push_seq, push_attempt};
  assign queue_empty = queue_count == 4'd0;
  assign queue_full = queue_count[3];
  assign queue_pop = !engine_valid & !queue_empty;
  assign queue_store = push & !queue_full & !(!engine_valid & queue_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_store) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_store) - 4'(queue_pop);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    arq_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (queue_store && (queue_tail == 3'(i))),
      .test_enable (scan_en),
      .clk_out     (queue_clk[i])
    );

    entry_t stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= push_entry;
    end

    assign queue[i] = stored;
  end

  // the carrier pick excludes a lane whose queue is full
  always @(posedge clk) begin
    assert (!(push === 1'b1 && queue_full === 1'b1));
  end

  // engine load, straight from the push when the lane is idle
  assign engine_load = !engine_valid & (push | !queue_empty);
  assign load_entry = queue_empty ? push_entry : queue[queue_head];
  assign load_bank = 3'(load_entry.slot % 7'(BANK_COUNT));
  assign load_row_base = 4'(load_entry.slot / 7'(BANK_COUNT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= '0;
      engine_bank <= '0;
      engine_row_base <= '0;
    end else if (engine_load) begin
      engine <= load_entry;
      engine_bank <= load_bank;
      engine_row_base <= load_row_base;
    end
  end

  assign check_slot = engine.slot;
  assign read_bank = engine_bank;
  assign read_row = {engine_row_base, read_word};

  // owner check, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_busy <= 1'b0;
      check_seq_equal <= 1'b0;
      check_attempt_equal <= 1'b0;
    end else begin
      check_valid <= engine_valid & !engine_load & !engine_release;
      check_busy <= owner_busy;
      check_seq_equal <= owner_seq == engine.seq;
      check_attempt_equal <= owner_attempt == engine.attempt;
    end
  end

  assign owner_current = check_busy & check_seq_equal & check_attempt_equal;

  // before word 0 any change of owner discards the entry, after it only a new
  // owner of the slot or a newer attempt aborts the packet, until word 31 is
  // on the port
  assign last_on_port = last_loaded & !(spare_valid & spare_last);
  assign stale_now = check_valid & !committed & !cancel & !owner_current;
  assign abort_now = check_valid & committed & !cancel & !last_on_port & !(check_seq_equal & check_attempt_equal);
  assign cancel_after = cancel | stale_now | abort_now;

  // read requests
  assign granted = read_valid & (|read_grant);
  assign read_word_after = read_word + 5'(granted);
  assign reads_done_after = reads_done | (granted & (read_word == 5'd31));
  assign inflight_after = inflight + 3'(granted) - 3'(rdata_valid);
  assign credit_ok = (inflight_after + skid_count_after) < 3'(SKID_DEPTH);

  always_comb begin
    read_valid_next = 1'b0;
    if (engine_load) begin
      read_valid_next = !write_due[load_bank];
    end else if (engine_valid && !engine_release && !cancel_after && !reads_done_after) begin
      // a read requested in this cycle has started the block, so the start
      // rule must not hold back the next word
      read_valid_next = credit_ok & (reads_started | read_valid | !write_due[engine_bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word <= 5'd1;
      reads_done <= 1'b0;
      reads_started <= 1'b0;
      inflight <= '0;
      header_pipe <= '0;
    end else begin
      read_valid <= read_valid_next;
      inflight <= inflight_after;
      if (engine_load) begin
        read_word <= 5'd1;
        reads_done <= 1'b0;
        reads_started <= 1'b0;
      end else begin
        read_word <= read_word_after;
        reads_done <= reads_done_after;
        reads_started <= reads_started | read_valid;
      end
      if (cancel_after) begin
        header_pipe <= '0;
      end else begin
        header_pipe <= {header_pipe[1:0], granted & (read_word == 5'd1)};
      end
    end
  end

  // skid buffer
  assign skid_pop = load_data & (skid_count != 3'd0);
  assign skid_push = rdata_valid & !(load_data & (skid_count == 3'd0)) & !cancel_after;
  assign skid_count_after = cancel_after ? 3'd0 : skid_count + 3'(skid_push) - 3'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= SKID_DEPTH'(1);
      skid_tail <= SKID_DEPTH'(1);
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_after;
      if (cancel_after) begin
        skid_head <= SKID_DEPTH'(1);
        skid_tail <= SKID_DEPTH'(1);
      end else begin
        if (skid_push) begin
          skid_tail <= {skid_tail[SKID_DEPTH-2:0], skid_tail[SKID_DEPTH-1]};
        end
        if (skid_pop) begin
          skid_head <= {skid_head[SKID_DEPTH-2:0], skid_head[SKID_DEPTH-1]};
        end
      end
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    arq_clock_gate u_skid_gate (
      .clk_in      (clk),
      .enable      (skid_push && skid_tail[i]),
      .test_enable (scan_en),
      .clk_out     (skid_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge skid_clk[i]) begin
      stored <= rdata;
    end

    assign skid[i] = stored;
  end

  // the pointers are one-hot, so the read is an and-or over the five words
  always_comb begin
    skid_out = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_out = skid_out | ({64{skid_head[i]}} & skid[i]);
    end
  end

  // the lane loads the output stage while the spare word is free, so no lane
  // logic sees egr_tready, which steers only the port register, the spare
  // word and the events. An abort takes the place of the spare word when
  // there is one, since that word is not on the port yet.
  assign room = !spare_valid;
  assign load_abort = room & abort_now;
  assign spare_abort = spare_valid & abort_now;
  // the header goes out one cycle ahead of word 1
  assign load_header = room & header_pipe[2] & !cancel_after;
  assign load_data = room & committed & !cancel & !abort_now & !last_loaded & ((skid_count != 3'd0) | rdata_valid);
  assign emit = load_abort | load_header | load_data;
  assign emit_last = load_abort | (load_data & (data_count == 5'd30));

  always_comb begin
    emit_word = rdata;
    if (load_abort || spare_abort) begin
      emit_word = ABORT_WORD;
    end else if (load_header) begin
      emit_word = {46'd0, 2'(LANE_INDEX), engine.attempt, engine.seq};
    end else if (skid_count != 3'd0) begin
      emit_word = skid_out;
    end
  end

  // port register and spare word
  assign transfer = egr_tvalid & egr_tready;
  assign stalled = egr_tvalid & !egr_tready;
  assign out_load = !stalled & (spare_valid | emit);
  assign spare_load = stalled & (emit | spare_abort);
  assign out_next = (spare_valid && !spare_abort) ? spare_word : emit_word;

  arq_clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    egr_tdata <= out_next;
  end

  arq_clock_gate u_spare_gate (
    .clk_in      (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .clk_out     (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= emit_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_tvalid <= 1'b0;
      egr_tlast <= 1'b0;
      out_is_header <= 1'b0;
      out_is_abort <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      spare_is_header <= 1'b0;
      spare_is_abort <= 1'b0;
    end else begin
      egr_tvalid <= stalled | spare_valid | emit;
      spare_valid <= stalled & (spare_valid | emit);
      if (out_load) begin
        egr_tlast <= spare_valid ? spare_last | spare_abort : emit_last;
        out_is_header <= spare_valid ? spare_is_header & !spare_abort : load_header;
        out_is_abort <= spare_valid ? spare_is_abort | spare_abort : load_abort;
      end
      if (spare_load) begin
        spare_last <= emit_last | spare_abort;
        spare_is_header <= load_header & !spare_abort;
        spare_is_abort <= load_abort | spare_abort;
      end
    end
  end

  // packet state
  // a finished packet releases the engine on the registered done, a cycle after
  // its last word left, to keep egr_tready out of the lane
  assign engine_release = engine_valid & (inflight == 3'd0) & !read_valid & (done | (cancel & !egr_tvalid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      committed <= 1'b0;
      cancel <= 1'b0;
      data_count <= '0;
      last_loaded <= 1'b0;
    end else if (engine_release) begin
      engine_valid <= 1'b0;
      committed <= 1'b0;
      cancel <= 1'b0;
      data_count <= '0;
      last_loaded <= 1'b0;
    end else begin
      engine_valid <= engine_valid | engine_load;
      committed <= committed | load_header;
      cancel <= cancel_after;
      if (load_data) begin
        data_count <= data_count + 5'd1;
        last_loaded <= data_count == 5'd30;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      done <= 1'b0;
      done_slot <= '0;
      done_seq <= '0;
      done_attempt <= '0;
      done_aborted <= 1'b0;
      done_stale <= 1'b0;
    end else begin
      started <= transfer & out_is_header;
      done <= transfer & egr_tlast;
      if (transfer & egr_tlast) begin
        done_slot <= engine.slot;
        done_seq <= engine.seq;
        done_attempt <= engine.attempt;
        done_aborted <= out_is_abort;
        done_stale <= out_is_abort | !(check_valid & owner_current);
      end
    end
  end

endmodule
