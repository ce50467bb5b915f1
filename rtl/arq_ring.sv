module arq_ring #(
  parameter int BLOCK_WINDOW = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,

  output logic             ring_running,

  input  logic             file_want,
  output logic             file_req,
  input  logic             file_ack,
  output logic [11:0]      file_start_seq,
  output logic [15:0]      file_timeout_base,
  output logic [3:0]       file_retry_base,
  output logic [3:0][15:0] file_link_delay,
  output logic [15:0]      file_decay_interval,
  output logic             file_mirror_valid,
  output logic [11:0]      file_mirror_seq,
  output logic             file_holdoff,

  input  logic             stat_req,
  output logic             stat_ack,
  input  logic [2:0]       stat_index,
  input  logic [1:0][31:0] stat_pair,
  input  logic [11:0]      stat_next_seq,
  input  logic             stat_file_held,
  input  logic             stat_holdoff
);

  localparam logic [31:0] ID_VALUE = {16'h4541, 8'h01, 8'(BLOCK_WINDOW)};
  localparam int COUNTERS = 11;
  localparam int PAIRS = 6;

  // register file
  logic [11:0]      start_seq;
  logic [15:0]      timeout_base;
  logic [3:0]       retry_base;
  logic [3:0][15:0] link_delay;
  logic [15:0]      decay_interval;
  logic [31:0]      counter [COUNTERS];
  logic [11:0]      mirror_seq;
  logic             mirror_valid;
  logic             core_file_held;
  logic             core_holdoff;

  // input stage
  logic [1:0]       history;
  logic             fresh;
  logic [2:0]       next_pos;
  logic             discard_frame;
  logic [1:0]       prior_bytes;
  logic             stage_valid;
  logic [7:0]       stage_data;
  logic [2:0]       stage_pos;
  logic             stage_discard;

  // frame decode
  logic             frame_execute;
  logic             frame_write;
  logic [7:0]       frame_addr;
  logic [15:0]      write_low;
  logic [31:0]      read_value;
  logic [31:0]      read_data;
  logic             header_execute;
  logic [7:0]       out_byte;
  logic             write_strobe;
  logic [15:0]      write_value;

  // ring_in_valid is sampled without reset so that a frame that began while
  // the node was still leaving reset can be found and discarded whole
  always_ff @(posedge clk) begin
    history <= {history[0], ring_in_valid};
  end

  assign prior_bytes = 2'(history[0]) + 2'(history[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      next_pos <= '0;
      discard_frame <= 1'b0;
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_pos <= '0;
      stage_discard <= 1'b0;
    end else if (fresh) begin
      fresh <= 1'b0;
      stage_valid <= ring_in_valid;
      stage_data <= ring_in_data;
      stage_pos <= 3'(prior_bytes);
      stage_discard <= 1'b1;
      next_pos <= 3'(prior_bytes) + 3'(ring_in_valid);
      discard_frame <= (prior_bytes != 2'd0) | ring_in_valid;
    end else begin
      stage_valid <= ring_in_valid;
      if (ring_in_valid) begin
        stage_data <= ring_in_data;
        stage_pos <= next_pos;
        stage_discard <= discard_frame;
        next_pos <= (next_pos == 3'd5) ? 3'd0 : next_pos + 3'd1;
        if (next_pos == 3'd5) begin
          discard_frame <= 1'b0;
        end
      end
    end
  end

  // request with hop 0 is executed here
  assign header_execute = !stage_data[7] & (stage_data[5:0] == 6'd0);

  always_comb begin
    out_byte = stage_data;
    if (stage_pos == 3'd0) begin
      if (!stage_data[7] && stage_data[5:0] != 6'd0) begin
        out_byte = {stage_data[7:6], stage_data[5:0] - 6'd1};
      end else if (header_execute) begin
        out_byte = {1'b1, stage_data[6], 6'd0};
      end
    end else if (stage_pos >= 3'd2 && frame_execute && !frame_write) begin
      out_byte = read_data[8 * (stage_pos - 3'd2) +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_execute <= 1'b0;
      frame_write <= 1'b0;
      frame_addr <= '0;
      write_low <= '0;
      read_data <= '0;
    end else if (stage_valid && !stage_discard) begin
      case (stage_pos)
        3'd0: begin
          frame_execute <= header_execute;
          frame_write <= stage_data[6];
        end
        3'd1: begin
          frame_addr <= stage_data;
          read_data <= read_value;
        end
        3'd2: write_low[7:0] <= stage_data;
        3'd3: write_low[15:8] <= stage_data;
        default: ;
      endcase
    end
  end

  assign write_strobe = stage_valid & !stage_discard & (stage_pos == 3'd5) & frame_execute & frame_write;
  // no register is wider than 16 bits, so bytes 4 and 5 are not kept
  assign write_value = write_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= stage_valid & !stage_discard;
      ring_out_data <= out_byte;
    end
  end

  // register read, address taken from byte 1 as it passes
  always_comb begin
    read_value = '0;
    case (stage_data)
      8'h00: read_value = ID_VALUE;
      8'h04: read_value = 32'(start_seq);
      8'h08: read_value = 32'(timeout_base);
      8'h0C: read_value = 32'(retry_base);
      8'h10: read_value = 32'(link_delay[0]);
      8'h14: read_value = 32'(link_delay[1]);
      8'h18: read_value = 32'(link_delay[2]);
      8'h1C: read_value = 32'(link_delay[3]);
      8'h20: read_value = 32'(decay_interval);
      8'h40: read_value = counter[0];
      8'h44: read_value = counter[1];
      8'h48: read_value = counter[2];
      8'h4C: read_value = counter[3];
      8'h50: read_value = counter[4];
      8'h54: read_value = counter[5];
      8'h58: read_value = counter[6];
      8'h5C: read_value = {14'd0, core_holdoff, core_file_held, 4'd0, mirror_seq};
      8'h60: read_value = counter[7];
      8'h64: read_value = counter[8];
      8'h68: read_value = counter[9];
      8'h6C: read_value = counter[10];
      default: read_value = '0;
    endcase
  end

  // configuration registers, on the ungated clock because their reset values are the defaults
  logic [7:0] config_write;

  for (genvar r = 0; r < 8; r++) begin : g_config_write
    assign config_write[r] = write_strobe & (frame_addr == 8'(4 + 4 * r));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seq <= '0;
      timeout_base <= 16'd3072;
      retry_base <= 4'd3;
      link_delay <= '0;
      decay_interval <= 16'd4096;
    end else begin
      if (config_write[0]) begin
        start_seq <= write_value[11:0];
      end
      if (config_write[1]) begin
        timeout_base <= write_value;
      end
      if (config_write[2]) begin
        retry_base <= write_value[3:0];
      end
      for (int c = 0; c < 4; c++) begin
        if (config_write[3 + c]) begin
          link_delay[c] <= write_value;
        end
      end
      if (config_write[7]) begin
        decay_interval <= write_value;
      end
    end
  end

  // counter copies from the core
  logic             stat_req_sync;
  logic             stat_capture;
  logic [PAIRS-1:0] pair_clk;

  arq_sync #(.WIDTH(1)) u_stat_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_req),
    .q     (stat_req_sync)
  );

  assign stat_capture = stat_req_sync & !stat_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_sync;
    end
  end

  // counter copies stay gated, since their reset to zero is asynchronous
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    arq_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (stat_capture && (stat_index == 3'(p))),
      .test_enable (scan_en),
      .clk_out     (pair_clk[p])
    );

    logic [31:0] low;

    always_ff @(posedge pair_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
      end else begin
        low <= stat_pair[0];
      end
    end

    assign counter[2 * p] = low;

    if (2 * p + 1 < COUNTERS) begin : g_high
      logic [31:0] high;

      always_ff @(posedge pair_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          high <= '0;
        end else begin
          high <= stat_pair[1];
        end
      end

      assign counter[2 * p + 1] = high;
    end
  end

  // the mirror tells a core reset alone from a joint reset, so it is on the
  // ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_seq <= '0;
      mirror_valid <= 1'b0;
      core_file_held <= 1'b0;
      core_holdoff <= 1'b0;
    end else if (stat_capture) begin
      mirror_seq <= stat_next_seq;
      mirror_valid <= 1'b1;
      core_file_held <= stat_file_held;
      core_holdoff <= stat_holdoff;
    end
  end

  // file transfer to the core
  logic file_ack_sync;
  logic file_want_sync;
  logic file_pending;
  logic file_start;
  logic file_clk;

  arq_sync #(.WIDTH(2)) u_file_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({file_want, file_ack}),
    .q     ({file_want_sync, file_ack_sync})
  );

  assign file_start = !file_req & !file_ack_sync & (file_pending | file_want_sync);

  // pending from reset, so every ring reset sends the default file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      file_pending <= 1'b1;
      file_req <= 1'b0;
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
      if (write_strobe) begin
        file_pending <= 1'b1;
      end else if (file_start) begin
        file_pending <= 1'b0;
      end
      if (file_start) begin
        file_req <= 1'b1;
      end else if (file_ack_sync) begin
        file_req <= 1'b0;
      end
    end
  end

  arq_clock_gate u_file_gate (
    .clk_in      (clk),
    .enable      (file_start),
    .test_enable (scan_en),
    .clk_out     (file_clk)
  );

  // held while file_req is high, no reset so that a reset of either side
  // never changes a word that the core may be capturing
  always_ff @(posedge file_clk) begin
    file_start_seq <= start_seq;
    file_timeout_base <= timeout_base;
    file_retry_base <= retry_base;
    file_link_delay <= link_delay;
    file_decay_interval <= decay_interval;
    file_mirror_valid <= mirror_valid;
    file_mirror_seq <= mirror_seq;
    file_holdoff <= core_holdoff;
  end

endmodule
