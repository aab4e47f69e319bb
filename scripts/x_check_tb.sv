// Four-state reset check

`timescale 1ns / 1ps

module x_check_tb;

  localparam realtime CORE_PERIOD = 0.8333;
  localparam realtime LANE_PERIOD = 3.4303;
  localparam int      RESET_CORE_CYCLES = 16;
  localparam int      RESET_OWN_EDGES = 3;
  localparam int      SETTLE_EDGES = 4;
  localparam int      RUN_CORE_CYCLES = 120;

  `define HARNESS_RESET 1'b0
  `define HARNESS_TEST 1'b0
  `include "port_harness.svh"

  // Run the clocks at their periods, each lane clock at its own phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #(LANE_PERIOD / 2) rx_clk0 = ~rx_clk0;
  end

  initial begin
    #1.07;
    forever #(LANE_PERIOD / 2) rx_clk1 = ~rx_clk1;
  end

  initial begin
    #1.93;
    forever #(LANE_PERIOD / 2) rx_clk2 = ~rx_clk2;
  end

  initial begin
    #2.66;
    forever #(LANE_PERIOD / 2) rx_clk3 = ~rx_clk3;
  end

  initial begin
    #0.52;
    forever #(LANE_PERIOD / 2) tx_clk = ~tx_clk;
  end

  // Count core cycles and own-clock edges while each reset is held
  int core_cycles = 0;
  int tx_edges = 0;
  int rx_edges [4];

  initial foreach (rx_edges[lane]) rx_edges[lane] = 0;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge tx_clk) tx_edges <= tx_edges + 1;
  always @(posedge rx_clk0) rx_edges[0] <= rx_edges[0] + 1;
  always @(posedge rx_clk1) rx_edges[1] <= rx_edges[1] + 1;
  always @(posedge rx_clk2) rx_edges[2] <= rx_edges[2] + 1;
  always @(posedge rx_clk3) rx_edges[3] <= rx_edges[3] + 1;

  // Release each reset once its minimum low time is over
  realtime core_release = 0;
  realtime tx_release = 0;
  realtime rx_release [4];

  initial begin
    wait (core_cycles >= RESET_CORE_CYCLES && tx_edges >= RESET_OWN_EDGES);
    #0.1 core_rst_n = 1'b1;
    core_release = $realtime;
    $display("x-check: core_rst_n released at %0.3f ns after %0d core cycles and %0d tx_clk edges",
             $realtime, core_cycles, tx_edges);
  end

  initial begin
    wait (core_cycles >= RESET_CORE_CYCLES && tx_edges >= RESET_OWN_EDGES);
    #0.1 tx_rst_n = 1'b1;
    tx_release = $realtime;
    $display("x-check: tx_rst_n released at %0.3f ns after %0d tx_clk edges and %0d core cycles",
             $realtime, tx_edges, core_cycles);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      wait (core_cycles >= RESET_CORE_CYCLES && rx_edges[lane] >= RESET_OWN_EDGES);
      #0.1;
      case (lane)
        0: rx_rst_n0 = 1'b1;
        1: rx_rst_n1 = 1'b1;
        2: rx_rst_n2 = 1'b1;
        default: rx_rst_n3 = 1'b1;
      endcase
      rx_release[lane] = $realtime;
      $display("x-check: rx_rst_n%0d released at %0.3f ns after %0d rx_clk%0d edges and %0d core cycles",
               lane, $realtime, rx_edges[lane], lane, core_cycles);
    end
  end

  // Sample the control outputs of each domain once its reset synchronizer has let go
  int core_checks = 0;
  int tx_checks = 0;
  int unknown_count = 0;
  int core_after_release = 0;
  int tx_after_release = 0;

  // Count the unknown samples of each output, named on its first unknown sample
  localparam int OUTPUTS = 16;
  string output_names [OUTPUTS];
  int    output_unknown [OUTPUTS];

  initial foreach (output_unknown[index]) output_unknown[index] = 0;

  task automatic report_unknown(input int index, input string name, input string value);
    unknown_count++;
    output_names[index] = name;
    output_unknown[index]++;
    if (unknown_count <= 40)
      $display("x-check: UNKNOWN %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      core_after_release++;
      if (core_after_release > SETTLE_EDGES) begin
        core_checks++;
        if ($isunknown(axis_stim_tready)) report_unknown(0, "axis_stim_tready", $sformatf("%b", axis_stim_tready));
        if ($isunknown(axis_exp_tready)) report_unknown(1, "axis_exp_tready", $sformatf("%b", axis_exp_tready));
        if ($isunknown(reg_ack)) report_unknown(2, "reg_ack", $sformatf("%b", reg_ack));
        if ($isunknown(scan_out)) report_unknown(3, "scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  always @(negedge tx_clk) begin
    if (core_rst_n && tx_rst_n) begin
      tx_after_release++;
      if (tx_after_release > SETTLE_EDGES) begin
        tx_checks++;
        if ($isunknown(rmmi_tx0_burst)) report_unknown(4, "rmmi_tx0_burst", $sformatf("%b", rmmi_tx0_burst));
        if ($isunknown(rmmi_tx1_burst)) report_unknown(5, "rmmi_tx1_burst", $sformatf("%b", rmmi_tx1_burst));
        if ($isunknown(rmmi_tx2_burst)) report_unknown(6, "rmmi_tx2_burst", $sformatf("%b", rmmi_tx2_burst));
        if ($isunknown(rmmi_tx3_burst)) report_unknown(7, "rmmi_tx3_burst", $sformatf("%b", rmmi_tx3_burst));
        if ($isunknown(rmmi_tx0_kflag)) report_unknown(8, "rmmi_tx0_kflag", $sformatf("%b", rmmi_tx0_kflag));
        if ($isunknown(rmmi_tx1_kflag)) report_unknown(9, "rmmi_tx1_kflag", $sformatf("%b", rmmi_tx1_kflag));
        if ($isunknown(rmmi_tx2_kflag)) report_unknown(10, "rmmi_tx2_kflag", $sformatf("%b", rmmi_tx2_kflag));
        if ($isunknown(rmmi_tx3_kflag)) report_unknown(11, "rmmi_tx3_kflag", $sformatf("%b", rmmi_tx3_kflag));
        if ($isunknown(rmmi_tx0_data)) report_unknown(12, "rmmi_tx0_data", $sformatf("%b", rmmi_tx0_data));
        if ($isunknown(rmmi_tx1_data)) report_unknown(13, "rmmi_tx1_data", $sformatf("%b", rmmi_tx1_data));
        if ($isunknown(rmmi_tx2_data)) report_unknown(14, "rmmi_tx2_data", $sformatf("%b", rmmi_tx2_data));
        if ($isunknown(rmmi_tx3_data)) report_unknown(15, "rmmi_tx3_data", $sformatf("%b", rmmi_tx3_data));
      end
    end
  end

  // Stop after the run and give the verdict
  initial begin
    $display("x-check: resets held from 0 ns, clocks at %0.4f and %0.4f ns", CORE_PERIOD, LANE_PERIOD);
    wait (core_rst_n && tx_rst_n && rx_rst_n0 && rx_rst_n1 && rx_rst_n2 && rx_rst_n3);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    $display("x-check: %0d core_clk samples and %0d tx_clk samples after reset, %0d unknown values",
             core_checks, tx_checks, unknown_count);
    foreach (output_unknown[index])
      if (output_unknown[index] != 0)
        $display("x-check: %s unknown in %0d samples", output_names[index], output_unknown[index]);
    if (core_checks == 0 || tx_checks == 0)
      $display("x-check: FAIL, no samples taken");
    else if (unknown_count != 0)
      $display("x-check: FAIL, control outputs are unknown after reset");
    else
      $display("x-check: PASS, every control output and scan_out is known after reset");
    $finish;
  end

endmodule
