module nx_cross_send #(
  parameter int WIDTH = 32
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_in_reset,
  input  logic             start,
  input  logic [WIDTH-1:0] start_data,
  output logic             busy,
  output logic             req,
  output logic [WIDTH-1:0] req_data,
  input  logic             ack,
  input  logic             ack_refused,
  output logic             complete,
  output logic             complete_refused
);

  logic ack_seen;

  nx_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign busy = req | ack_seen;

  // ack_refused is stable while ack is high, so it is read directly once the
  // synchronized ack has risen
  assign complete = req & ack_seen;
  assign complete_refused = complete & ack_refused;

  // request level
  // A ring reset lowers an open request only while the core domain is seen in
  // reset, where the core refuses every request. A running or stopped core may
  // still hold it, so it otherwise stays until the acknowledge completes it.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && start) begin
      req <= 1'b1;
    end else if (complete || (!ring_rst_n && core_in_reset)) begin
      req <= 1'b0;
    end
  end

  // request data, held until busy falls
  always_ff @(posedge ring_clk) begin
    if (start) begin
      req_data <= start_data;
    end
  end

endmodule
