module arq_xbar #(
  parameter int BLOCK_WINDOW = 128,
  localparam int BANK_COUNT = BLOCK_WINDOW / 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [BANK_COUNT-1:0]           bank_rdata_valid,
  input  logic [BANK_COUNT-1:0][1:0]      bank_rdata_lane,
  input  logic [BANK_COUNT-1:0][63:0]     bank_rdata,

  output logic [3:0]                      lane_rdata_valid,
  output logic [3:0][63:0]                lane_rdata
);

  // a lane has at most one read in each pipeline stage, so one bank at most
  // returns data to it in a cycle and an and-or mux is enough
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [BANK_COUNT-1:0] hit;
    logic [63:0]           data;
    logic                  data_clk;

    always_comb begin
      data = '0;
      for (int b = 0; b < BANK_COUNT; b++) begin
        hit[b] = bank_rdata_valid[b] & (bank_rdata_lane[b] == 2'(l));
        data = data | ({64{hit[b]}} & bank_rdata[b]);
      end
    end

    // lane register, placed at the lane end of the read-data channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_rdata_valid[l] <= 1'b0;
      end else begin
        lane_rdata_valid[l] <= |hit;
      end
    end

    arq_clock_gate u_data_gate (
      .clk_in      (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .clk_out     (data_clk)
    );

    logic [63:0] stored;

    // eight banks stand in two pin channels by bus parity, so each channel's banks are merged
    // apart and the halves meet at the lane register, at the east end of both channels
    if (BANK_COUNT == 8) begin : g_channel_halves
      (* keep *) logic [63:0] even_data;
      (* keep *) logic [63:0] odd_data;

      always_comb begin
        even_data = '0;
        odd_data = '0;
        for (int b = 0; b < BANK_COUNT; b += 2) begin
          even_data = even_data | ({64{hit[b]}} & bank_rdata[b]);
          odd_data = odd_data | ({64{hit[b + 1]}} & bank_rdata[b + 1]);
        end
      end

      always_ff @(posedge data_clk) begin
        stored <= even_data | odd_data;
      end
    end else begin : g_one_tree
      always_ff @(posedge data_clk) begin
        stored <= data;
      end
    end

    assign lane_rdata[l] = stored;
  end

endmodule
