module nx_link_retime (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        execute,
  input  logic        scan_en,

  input  logic [32:0] link_in,
  output logic [32:0] tile_link_in,
  input  logic [32:0] tile_link_out,
  output logic [32:0] link_out
);

  logic gated_clk;

  // The gate also opens during reset, so that the registers clear while the
  // tiles are idle.
  nx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (execute || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tile_link_in <= '0;
      link_out <= '0;
    end else begin
      tile_link_in <= link_in;
      link_out <= tile_link_out;
    end
  end

endmodule
