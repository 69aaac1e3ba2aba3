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
  output logic [31:0]  read_word,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  input  logic [127:0] ram_read_data,

  output logic         sched_valid,
  output logic [127:0] sched_instr
);

  logic       step_read;
  logic       step_fetched;
  logic       ring_read;
  logic [3:0] read_part;
  logic       ram_write_q;
  logic       staging_load;

  // sram port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write_q <= 1'b0;
      step_read <= 1'b0;
    end else begin
      ram_enable <= issue_next || ring_select;
      ram_write_q <= ring_select && ring_write;
      step_read <= issue_next;
    end
  end

  // Shift never writes the SRAM. The gate follows the register so that the
  // timer sees the write enable held low under scan_en.
  assign ram_write = ram_write_q && !scan_en;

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
  assign staging_load = ring_select && ring_write;

  nx_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    ram_write_data <= ring_data;
  end

  // The layout holds the SRAM's write data only to the edge before a write,
  // so the staged word must not change at a write edge, reset edges included.
  write_data_held: assert property (
    @(posedge clk) $past(rst_n) === 1'b1 && ram_enable === 1'b1 && ram_write === 1'b1
      |=> $stable(ram_write_data));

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

  // ring read-back
  // The SRAM output holds after a ring read, because the port stays idle
  // until the next request, so the word leaves a quarter a cycle, in step
  // with the controller's own part select. The quarter is selected and
  // registered beside the SRAM, so the long wires to the controller stay
  // quiet while the sequencer steps, and start from a register.
  logic        read_back_clk;
  logic [31:0] read_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= 1'b0;
      read_part <= 4'd0;
    end else begin
      ring_read <= ring_select && !ring_write;
      read_part <= {read_part[2:0], ring_read};
    end
  end

  always_comb begin
    read_back = 32'd0;
    for (int part = 0; part < 4; part++) begin
      read_back |= ram_read_data[32 * part +: 32] & {32{read_part[part]}};
    end
  end

  nx_clock_gate u_read_back_gate (
    .clk         (clk),
    .enable      (|read_part),
    .test_enable (scan_en),
    .gated_clk   (read_back_clk)
  );

  always_ff @(posedge read_back_clk) begin
    read_word <= read_back;
  end

endmodule
