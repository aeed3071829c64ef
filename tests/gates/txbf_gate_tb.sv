// Clock gate checks on the top-level testbench

`timescale 1ns/1ps

module txbf_gate_tb;

  txbf_tb bench ();

  // Test enable as the ports set it
  logic test_mode;
  logic scan_run;
  string test_name = "workload";

  assign test_mode = bench.scan_en | bench.scan_mode;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    scan_run = test_name == "scan";
  end

  // One monitor for each gate of the planned three lanes
  txbf_gate_monitor #(.NAME("ingest")) ingest_gate (
    .clk       (bench.clk),
    .scan_run  (scan_run),
    .test_mode (test_mode),
    .enable    (bench.dut.u_ingest.u_multiply_gate.enable),
    .gated_clk (bench.dut.u_ingest.u_multiply_gate.gated_clk)
  );

  txbf_gate_monitor #(.NAME("gram")) gram_gate (
    .clk       (bench.clk),
    .scan_run  (scan_run),
    .test_mode (test_mode),
    .enable    (bench.dut.u_gram.u_clock_gate.enable),
    .gated_clk (bench.dut.u_gram.u_clock_gate.gated_clk)
  );

  txbf_gate_monitor #(.NAME("lane 0")) lane0_gate (
    .clk       (bench.clk),
    .scan_run  (scan_run),
    .test_mode (test_mode),
    .enable    (bench.dut.lanes[0].u_lane.u_gate.enable),
    .gated_clk (bench.dut.lanes[0].u_lane.u_gate.gated_clk)
  );

  txbf_gate_monitor #(.NAME("lane 1")) lane1_gate (
    .clk       (bench.clk),
    .scan_run  (scan_run),
    .test_mode (test_mode),
    .enable    (bench.dut.lanes[1].u_lane.u_gate.enable),
    .gated_clk (bench.dut.lanes[1].u_lane.u_gate.gated_clk)
  );

  txbf_gate_monitor #(.NAME("lane 2")) lane2_gate (
    .clk       (bench.clk),
    .scan_run  (scan_run),
    .test_mode (test_mode),
    .enable    (bench.dut.lanes[2].u_lane.u_gate.enable),
    .gated_clk (bench.dut.lanes[2].u_lane.u_gate.gated_clk)
  );

  txbf_gate_monitor #(.NAME("output")) output_gate (
    .clk       (bench.clk),
    .scan_run  (scan_run),
    .test_mode (test_mode),
    .enable    (bench.dut.u_output.u_clock_gate.enable),
    .gated_clk (bench.dut.u_output.u_clock_gate.gated_clk)
  );

  // Report every gate when the bench finishes
  final begin
    int errors;
    errors = ingest_gate.finish_check() + gram_gate.finish_check() + lane0_gate.finish_check()
           + lane1_gate.finish_check() + lane2_gate.finish_check() + output_gate.finish_check();
    $display("GATES %s", errors == 0 ? "PASS" : "FAIL");
  end

endmodule
