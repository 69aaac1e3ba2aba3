module nx_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_next,
  input  logic [7:0]   step_next,

  input  logic         ring_select,
  input  logic         ring_write,
  input  logic [7:0]   ring_address,
  input  logic [127:0] ring_data,
  output logic [127:0] read_word,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  input  logic [127:0] ram_read_data,

  output logic         sched_valid,
  output logic [127:0] sched_instr
);

  logic step_read;
  logic step_fetched;

  // sram port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      step_read <= 1'b0;
    end else begin
      ram_enable <= issue_next || ring_select;
      ram_write <= ring_select && ring_write;
      step_read <= issue_next;
    end
  end

  // The address, staging and fetch registers hold far more often than they
  // load, so each has a clock gate rather than a hold multiplexer.
  logic address_clk;
  logic staging_clk;
  logic fetch_clk;

  nx_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_next || ring_select),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (issue_next) begin
      ram_address <= step_next;
    end else begin
      ram_address <= ring_address;
    end
  end

  // write data staging
  nx_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (ring_select && ring_write),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    ram_write_data <= ring_data;
  end

  // fetch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_fetched <= 1'b0;
      sched_valid <= 1'b0;
    end else begin
      step_fetched <= step_read;
      sched_valid <= step_fetched;
    end
  end

  nx_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (step_fetched),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    sched_instr <= ram_read_data;
  end

  // The SRAM output holds after a ring read, because the port stays idle
  // until the next request.
  assign read_word = ram_read_data;

endmodule
