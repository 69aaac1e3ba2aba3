`timescale 1ns/1ps
module xcheck_cluster_tb;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [32:0] link_n0_out;
  logic [32:0] link_n1_out;
  logic [32:0] link_n2_out;
  logic [32:0] link_n3_out;
  logic [32:0] link_s0_out;
  logic [32:0] link_s1_out;
  logic [32:0] link_s2_out;
  logic [32:0] link_s3_out;
  logic [32:0] link_e0_out;
  logic [32:0] link_e1_out;
  logic [32:0] link_w0_out;
  logic [32:0] link_w1_out;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;
  logic scan_ring_out;
  int reset_cycles = 64;
  int ring_reset_cycles = 8;
  int passed = 0;
  int failed = 0;

  always #0.4715 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;

  nx_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .link_n0_in     (33'd0),
    .link_n0_out    (link_n0_out),
    .link_n1_in     (33'd0),
    .link_n1_out    (link_n1_out),
    .link_n2_in     (33'd0),
    .link_n2_out    (link_n2_out),
    .link_n3_in     (33'd0),
    .link_n3_out    (link_n3_out),
    .link_s0_in     (33'd0),
    .link_s0_out    (link_s0_out),
    .link_s1_in     (33'd0),
    .link_s1_out    (link_s1_out),
    .link_s2_in     (33'd0),
    .link_s2_out    (link_s2_out),
    .link_s3_in     (33'd0),
    .link_s3_out    (link_s3_out),
    .link_e0_in     (33'd0),
    .link_e0_out    (link_e0_out),
    .link_e1_in     (33'd0),
    .link_e1_out    (link_e1_out),
    .link_w0_in     (33'd0),
    .link_w0_out    (link_w0_out),
    .link_w1_in     (33'd0),
    .link_w1_out    (link_w1_out),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .seq_run        (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // both resets from time zero until a falling edge, and none at all for a length of 0
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = reset_cycles == 0;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    ring_rst_n = ring_reset_cycles == 0;
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  string ports [16] = '{"link_n0_out", "link_n1_out", "link_n2_out", "link_n3_out", "link_s0_out", "link_s1_out", "link_s2_out", "link_s3_out", "link_e0_out", "link_e1_out", "link_w0_out", "link_w1_out", "ring_out_valid", "ring_out_data", "scan_out", "scan_ring_out"};
  realtime first_unknown [16];
  bit unknown [16];
  string first_value [16];

  function automatic void sample(int index, logic [63:0] value, int width);
    if ($isunknown(value) && !unknown[index]) begin
      unknown[index] = 1'b1;
      first_unknown[index] = $realtime;
      first_value[index] = $sformatf("%b", value);
      first_value[index] = first_value[index].substr(64 - width, 63);
    end
  endfunction

  // every sample after both resets and the ring latency
  initial begin
    wait (rst_n && ring_rst_n);
    repeat (2) @(posedge ring_clk);
    repeat (256) begin
      @(negedge clk);
      sample(0, link_n0_out, $bits(link_n0_out));
      sample(1, link_n1_out, $bits(link_n1_out));
      sample(2, link_n2_out, $bits(link_n2_out));
      sample(3, link_n3_out, $bits(link_n3_out));
      sample(4, link_s0_out, $bits(link_s0_out));
      sample(5, link_s1_out, $bits(link_s1_out));
      sample(6, link_s2_out, $bits(link_s2_out));
      sample(7, link_s3_out, $bits(link_s3_out));
      sample(8, link_e0_out, $bits(link_e0_out));
      sample(9, link_e1_out, $bits(link_e1_out));
      sample(10, link_w0_out, $bits(link_w0_out));
      sample(11, link_w1_out, $bits(link_w1_out));
      sample(12, ring_out_valid, $bits(ring_out_valid));
      sample(13, ring_out_data, $bits(ring_out_data));
      sample(14, scan_out, $bits(scan_out));
      sample(15, scan_ring_out, $bits(scan_ring_out));
    end
    foreach (ports[index]) begin
      if (unknown[index]) begin
        $display("FAIL xcheck: %s unknown at %0.3f ns (%s)", ports[index], first_unknown[index], first_value[index]);
        failed++;
      end else begin
        $display("PASS xcheck: %s known", ports[index]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("unknown outputs after reset");
    $finish;
  end
endmodule
