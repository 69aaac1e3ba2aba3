module nx_fetch (
  input  logic         clk,
  input  logic         rst_n,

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

  always_ff @(posedge clk) begin
    if (issue_next) begin
      ram_address <= step_next;
    end else if (ring_select) begin
      ram_address <= ring_address;
    end
  end

  // write data staging
  always_ff @(posedge clk) begin
    if (ring_select && ring_write) begin
      ram_write_data <= ring_data;
    end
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

  always_ff @(posedge clk) begin
    if (step_fetched) begin
      sched_instr <= ram_read_data;
    end
  end

  // The SRAM output holds after a ring read, because the port stays idle
  // until the next request.
  assign read_word = ram_read_data;

endmodule
