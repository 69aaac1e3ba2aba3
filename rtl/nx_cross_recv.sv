module nx_cross_recv #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             req,
  output logic             start,
  input  logic             finish,
  input  logic             finish_refused,
  input  logic [WIDTH-1:0] finish_data,
  output logic             ack,
  output logic             ack_refused,
  output logic [WIDTH-1:0] ack_data
);

  logic req_seen;
  logic pending;

  nx_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign start = rst_n & req_seen & ~ack & ~pending;

  // In reset ack follows the synchronized request and every new acknowledge is
  // refused. The outcome of an acknowledge already high is left as it is,
  // because the ring side may be sampling it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack <= req_seen;
      if (!ack) begin
        ack_refused <= 1'b1;
      end
    end else begin
      pending <= (pending | start) & ~finish;
      if (finish) begin
        ack <= 1'b1;
        ack_refused <= finish_refused;
      end else if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // response data
  logic data_clk;

  nx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rst_n && finish),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ack_data <= finish_data;
  end

endmodule
