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
  // A ring reset lowers an open request only from its fourth cycle on, and
  // only while the core domain is seen in reset. The request is then older
  // than the core reset's delay into this domain, so a core that has just left
  // reset has refused it rather than started it.
  logic [2:0] reset_age;

  always_ff @(posedge ring_clk) begin
    reset_age <= {reset_age[1:0], !ring_rst_n};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && start) begin
      req <= 1'b1;
    end else if (complete || (!ring_rst_n && &reset_age && core_in_reset)) begin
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
