`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF_NS = 8.533 / 2.0;
  localparam real RING_HALF_NS = 20.0;
  localparam real RESET_NS = 160.0;
  localparam int LATER_CYCLES = 400;
  localparam int LAST_CYCLES = 4800;
`ifdef NETLIST
  // after scan insertion each scan_out follows the last flop of its chain, which is a data flop
  // without reset on most chains, so the port carries no functional value and is left out here
  localparam int CONTROLS = 10;
`else
  localparam int CONTROLS = 18;
`endif

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  // the resets start unknown, as at power-up
  logic rst_core_n = 1'bx;
  logic rst_ring_n = 1'bx;

  logic [63:0] igr_tdata = '0;
  logic igr_tvalid = 1'b0;
  wire igr_tready;

  wire [3:0][63:0] egr_tdata;
  wire [3:0] egr_tvalid;
  wire [3:0] egr_tlast;
  logic [3:0] egr_tready = '1;

  logic [3:0] ack_valid = '0;
  logic [3:0][47:0] ack_data = '0;
  logic [3:0] sts_valid = '0;
  logic [3:0][7:0] sts_rate = '0;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  eunice_arq dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .igr_tdata      (igr_tdata),
    .igr_tvalid     (igr_tvalid),
    .igr_tready     (igr_tready),
    .egr0_tdata     (egr_tdata[0]),
    .egr0_tvalid    (egr_tvalid[0]),
    .egr0_tlast     (egr_tlast[0]),
    .egr0_tready    (egr_tready[0]),
    .egr1_tdata     (egr_tdata[1]),
    .egr1_tvalid    (egr_tvalid[1]),
    .egr1_tlast     (egr_tlast[1]),
    .egr1_tready    (egr_tready[1]),
    .egr2_tdata     (egr_tdata[2]),
    .egr2_tvalid    (egr_tvalid[2]),
    .egr2_tlast     (egr_tlast[2]),
    .egr2_tready    (egr_tready[2]),
    .egr3_tdata     (egr_tdata[3]),
    .egr3_tvalid    (egr_tvalid[3]),
    .egr3_tlast     (egr_tlast[3]),
    .egr3_tready    (egr_tready[3]),
    .ack0_valid     (ack_valid[0]),
    .ack0_data      (ack_data[0]),
    .ack1_valid     (ack_valid[1]),
    .ack1_data      (ack_data[1]),
    .ack2_valid     (ack_valid[2]),
    .ack2_data      (ack_data[2]),
    .ack3_valid     (ack_valid[3]),
    .ack3_data      (ack_data[3]),
    .sts0_valid     (sts_valid[0]),
    .sts0_rate      (sts_rate[0]),
    .sts1_valid     (sts_valid[1]),
    .sts1_rate      (sts_rate[1]),
    .sts2_valid     (sts_valid[2]),
    .sts2_rate      (sts_rate[2]),
    .sts3_valid     (sts_valid[3]),
    .sts3_rate      (sts_rate[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, the ring clock offset from the core clock
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // control outputs
`ifdef NETLIST
  wire [CONTROLS-1:0] control = {ring_out_valid, egr_tlast, egr_tvalid, igr_tready};
`else
  wire [CONTROLS-1:0] control = {scan_out, ring_out_valid, egr_tlast, egr_tvalid, igr_tready};
`endif

  function automatic string control_name(input int index);
    if (index == 0) return "igr_tready";
    if (index < 5) return $sformatf("egr%0d_tvalid", index - 1);
    if (index < 9) return $sformatf("egr%0d_tlast", index - 5);
    if (index == 9) return "ring_out_valid";
    return $sformatf("scan_out[%0d]", index - 10);
  endfunction

  function automatic int unknown_bits(input logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  int failures = 0;
  int unknown_samples [CONTROLS];
  string first_unknown [CONTROLS];
  bit checking = 1'b0;
  bit released = 1'b0;

  task automatic check_control(input string when);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        failures++;
        if (unknown_samples[i] == 0) first_unknown[i] = $sformatf("%b %s at %0.3f ns", control[i], when, $realtime);
        unknown_samples[i]++;
      end
    end
  endtask

  task automatic report(input string when);
    $display("xprop: %s: igr_tready=%b egr_tvalid=%b egr_tlast=%b ring_out_valid=%b scan_out=%b",
             when, igr_tready, egr_tvalid, egr_tlast, ring_out_valid, scan_out);
    $display("xprop: %s: unknown data bits egr0_tdata=%0d egr1_tdata=%0d egr2_tdata=%0d egr3_tdata=%0d ring_out_data=%0d",
             when, unknown_bits(egr_tdata[0]), unknown_bits(egr_tdata[1]), unknown_bits(egr_tdata[2]),
             unknown_bits(egr_tdata[3]), unknown_bits({56'd0, ring_out_data}));
  endtask

  // every control output is sampled mid-cycle in both domains
  always @(negedge clk_core) if (checking) check_control(released ? "after reset" : "in reset");
  always @(negedge clk_ring) if (checking) check_control(released ? "after reset" : "in reset");

  int core_cycles = 0;
  int ready_cycle = -1;

  always @(posedge clk_core) begin
    if (released) core_cycles <= core_cycles + 1;
    if (released && ready_cycle < 0 && igr_tready === 1'b1) ready_cycle <= core_cycles;
  end

  initial begin
    // unknown state, then a joint reset of exactly the minimum length, placed before the first clock edge
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.001;
    checking = 1'b1;
    #(RESET_NS - 0.001);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
    $display("xprop: both resets low from 1.000 ns to %0.3f ns", $realtime);

    #0.001;
    check_control("as the resets end");
    report("as the resets end");

    repeat (LATER_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    report($sformatf("%0d clk_core cycles later", LATER_CYCLES));

    // past the joint-reset hold-off, where igr_tready rises
    repeat (LAST_CYCLES - LATER_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    report($sformatf("%0d clk_core cycles later", LAST_CYCLES));
    checking = 1'b0;

    if (ready_cycle < 0) $display("xprop: igr_tready did not rise within %0d clk_core cycles", LAST_CYCLES);
    else $display("xprop: igr_tready rose %0d clk_core cycles after the resets ended", ready_cycle);

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] > 0)
        $display("xprop: %s unknown in %0d samples, first %s", control_name(i), unknown_samples[i], first_unknown[i]);
    end

    if (failures == 0) $display("XPROP PASS: none of %0d control outputs unknown from the reset to %0d clk_core cycles after it",
                              CONTROLS, LAST_CYCLES);
    else $display("XPROP FAIL: %0d samples of %0d control outputs unknown", failures, CONTROLS);
    $finish;
  end

endmodule
