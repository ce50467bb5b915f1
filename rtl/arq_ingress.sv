module arq_ingress #(
  parameter int BLOCK_WINDOW = 128,
  localparam int BANK_COUNT = BLOCK_WINDOW / 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [63:0]                igr_tdata,
  input  logic                       igr_tvalid,
  output logic                       igr_tready,

  input  logic                       cfg_ready,
  input  logic [11:0]                alloc_seq,
  input  logic [6:0]                 alloc_slot,

  output logic                       alloc,
  output logic                       complete,
  output logic [11:0]                complete_seq,
  output logic [6:0]                 complete_slot,

  output logic [1:0]                 wbus_valid,
  output logic [1:0][2:0]            wbus_bank,
  output logic [1:0][8:0]            wbus_row,
  output logic [1:0][63:0]           wbus_data,

  output logic [BANK_COUNT-1:0]      write_due
);

  localparam int LAST_WORD = 29;

  logic        accept;
  logic [4:0]  word_count;
  logic        first_word;
  logic        last_word;

  logic [11:0] block_seq;
  logic [6:0]  block_slot;
  logic [2:0]  block_bank;
  logic [3:0]  block_row_base;

  logic [2:0]  alloc_bank;
  logic [3:0]  alloc_row_base;
  logic [2:0]  next_bank;
  logic [3:0]  next_row_base;

  logic [2:0]  word_bank;
  logic [3:0]  word_row_base;
  logic        word_bus;
  logic [4:0]  word_index;

  logic        fold_pending;
  logic        fold_bus;
  logic        fold_last;
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        crc_due;

  logic [1:0]  load_word;
  logic [1:0]  load_crc;
  logic [1:0]  load_bus;
  logic [1:0]  bus_clk;

  // handshake
  assign igr_tready = cfg_ready;
  assign accept = igr_tvalid & cfg_ready;
  assign first_word = word_count == 5'd0;
  assign last_word = word_count == 5'(LAST_WORD);

  // slot to bank and row
  assign alloc_bank = 3'(alloc_slot % 7'(BANK_COUNT));
  assign alloc_row_base = 4'(alloc_slot / 7'(BANK_COUNT));

  // the next slot moves one cycle after a block's first word and holds for 28
  // cycles before it is used, so its bank and row come from a register, which
  // keeps the divider out of the write-bus and write_due paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= '0;
      next_row_base <= '0;
    end else begin
      next_bank <= alloc_bank;
      next_row_base <= alloc_row_base;
    end
  end

  assign word_bank = first_word ? next_bank : block_bank;
  assign word_row_base = first_word ? next_row_base : block_row_base;
  assign word_bus = first_word ? alloc_slot[0] : block_slot[0];
  assign word_index = word_count + 5'd1;

  // block counter and allocation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      alloc <= 1'b0;
    end else begin
      alloc <= accept & first_word;
      if (accept) begin
        word_count <= last_word ? 5'd0 : word_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_seq <= '0;
      block_slot <= '0;
      block_bank <= '0;
      block_row_base <= '0;
    end else if (accept & first_word) begin
      block_seq <= alloc_seq;
      block_slot <= alloc_slot;
      block_bank <= next_bank;
      block_row_base <= next_row_base;
    end
  end

  // crc over its own copy of the accepted word, which keeps the bus select
  // out of the xor tree
  logic [63:0] fold_data;
  logic        fold_clk;

  arq_clock_gate u_fold_gate (
    .clk_in      (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_out     (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_data <= igr_tdata;
  end

  arq_crc32 u_crc (
    .crc_in  (crc_state),
    .data    (fold_data),
    .crc_out (crc_next)
  );

  assign crc_due = fold_pending & fold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_pending <= 1'b0;
      fold_bus <= 1'b0;
      fold_last <= 1'b0;
      crc_state <= 32'hFFFFFFFF;
    end else begin
      fold_pending <= accept;
      if (accept) begin
        fold_bus <= word_bus;
        fold_last <= last_word;
      end
      if (fold_pending) begin
        crc_state <= fold_last ? 32'hFFFFFFFF : crc_next;
      end
    end
  end

  // block complete, one cycle after the last payload word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      complete_seq <= '0;
      complete_slot <= '0;
    end else begin
      complete <= crc_due;
      if (crc_due) begin
        complete_seq <= block_seq;
        complete_slot <= block_slot;
      end
    end
  end

  // write buses, by slot parity
  for (genvar p = 0; p < 2; p++) begin : g_bus
    assign load_word[p] = accept & (word_bus == 1'(p));
    assign load_crc[p] = crc_due & (fold_bus == 1'(p));
    assign load_bus[p] = load_word[p] | load_crc[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wbus_valid[p] <= 1'b0;
        wbus_bank[p] <= '0;
        wbus_row[p] <= '0;
      end else begin
        wbus_valid[p] <= load_bus[p];
        if (load_word[p]) begin
          wbus_bank[p] <= word_bank;
          wbus_row[p] <= {word_row_base, word_index};
        end else if (load_crc[p]) begin
          wbus_bank[p] <= block_bank;
          wbus_row[p] <= {block_row_base, 5'd31};
        end
      end
    end

    arq_clock_gate u_bus_gate (
      .clk_in      (clk),
      .enable      (load_bus[p]),
      .test_enable (scan_en),
      .clk_out     (bus_clk[p])
    );

    logic [63:0] data;

    always_ff @(posedge bus_clk[p]) begin
      data <= load_crc[p] ? {32'd0, ~crc_next} : igr_tdata;
    end

    assign wbus_data[p] = data;
  end

  // banks that may be written in the next 32 cycles
  // the mask is set only in the cycle after an accepted word, so a lane may
  // start at once while ingress pauses, even inside a block. a later write
  // still takes the bank first and pauses the read. the bank pairs are
  // decoded a cycle ahead, so only the word count and the accept are left in
  // front of write_due.
  logic [BANK_COUNT-1:0] next_pair;
  logic [BANK_COUNT-1:0] next_pair_after;
  logic [BANK_COUNT-1:0] block_pair;
  logic [BANK_COUNT-1:0] block_own;
  logic [BANK_COUNT-1:0] open_mask;
  logic [BANK_COUNT-1:0] due_next;

  always_comb begin
    next_pair_after = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (alloc_bank == 3'(b) || alloc_bank == 3'((b + BANK_COUNT - 1) % BANK_COUNT)) begin
        next_pair_after[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pair <= BANK_COUNT'(3);
      block_pair <= BANK_COUNT'(3);
    end else begin
      next_pair <= next_pair_after;
      if (accept & first_word) begin
        block_pair <= next_pair;
      end
    end
  end

  always_comb begin
    block_own = '0;
    block_own[block_bank] = 1'b1;
  end

  always_comb begin
    if (!first_word && !last_word) begin
      open_mask = block_pair;
    end else if (last_word) begin
      open_mask = next_pair | block_own;
    end else begin
      open_mask = next_pair;
    end
  end

  assign due_next = accept ? open_mask : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= '0;
    end else begin
      write_due <= due_next;
    end
  end

  // the registered copies are used only while the next slot holds still
  always @(posedge clk) begin
    if (rst_n) begin
      next_slot_settled: assert (!(accept === 1'b1 && (first_word || last_word)) || (next_bank == alloc_bank && next_row_base == alloc_row_base && next_pair == next_pair_after));
    end
  end

endmodule
