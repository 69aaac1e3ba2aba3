// The dump is switched off at time zero, so the file holds the initial
// values, an all-unknown block and then the window alone. The closing
// $dumpoff marks a complete file.

module power_trace_cluster;
  timeunit 1ns;
  timeprecision 1ps;

  // peak window of the workload run
  real   start_ns = 230886.0;
  real   end_ns = 231606.0;
  string file = "nx_cluster_trace.vcd";

  nx_cluster_tb bench ();

  initial begin
    void'($value$plusargs("dump_start_ns=%f", start_ns));
    void'($value$plusargs("dump_end_ns=%f", end_ns));
    void'($value$plusargs("dump_file=%s", file));
    if (end_ns <= start_ns) $fatal(1, "dump window %0.3f to %0.3f ns is empty", start_ns, end_ns);
    $display("DUMP window %0.3f %0.3f ns file %s", start_ns, end_ns, file);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    // A scope dump leaves out unpacked arrays, so the capture registers of
    // the ring controller are named word by word.
    $dumpvars(1, bench.dut.u_ring_ctrl.u_frame.g_capture.captured[0],
              bench.dut.u_ring_ctrl.u_frame.g_capture.captured[1],
              bench.dut.u_ring_ctrl.u_frame.g_capture.captured[2]);
    $dumpoff;
    #(start_ns * 1ns);
    $dumpon;
    #((end_ns - start_ns) * 1ns);
    $dumpoff;
  end

  final $dumpoff;
endmodule

module power_trace_tile;
  timeunit 1ns;
  timeprecision 1ps;

  // whole run by default
  real   start_ns = 0.0;
  real   end_ns = 1.0e9;
  string file = "nx_tile_trace.vcd";

  nx_tile_tb bench ();

  initial begin
    void'($value$plusargs("dump_start_ns=%f", start_ns));
    void'($value$plusargs("dump_end_ns=%f", end_ns));
    void'($value$plusargs("dump_file=%s", file));
    if (end_ns <= start_ns) $fatal(1, "dump window %0.3f to %0.3f ns is empty", start_ns, end_ns);
    $display("DUMP window %0.3f %0.3f ns file %s", start_ns, end_ns, file);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $dumpoff;
    #(start_ns * 1ns);
    $dumpon;
    #((end_ns - start_ns) * 1ns);
    $dumpoff;
  end

  final $dumpoff;
endmodule
