module nx_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  logic synced_n;

  nx_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // pipeline register, also drives the tile reset pins
  always_ff @(posedge clk) begin
    reset_n <= synced_n;
  end

endmodule
