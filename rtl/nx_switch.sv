module nx_switch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            execute,
  input  logic [4:0][4:0] select,
  input  logic [3:0]      expect_word,
  input  logic [31:0]     inject_word,
  input  logic            clear,
  input  logic [32:0]     link_n_in,
  input  logic [32:0]     link_s_in,
  input  logic [32:0]     link_e_in,
  input  logic [32:0]     link_w_in,
  output logic [32:0]     link_n_out,
  output logic [32:0]     link_s_out,
  output logic [32:0]     link_e_out,
  output logic [32:0]     link_w_out,
  output logic [31:0]     eject,
  output logic [31:0]     error_counts
);

  logic [3:0][32:0] link_in;
  logic [3:0][32:0] input_q;
  logic [3:0][32:0] output_q;
  logic [4:0][32:0] source;
  logic [4:0][32:0] selected;
  logic [32:0]      inject_q;
  logic [31:0]      eject_q;

  assign link_in[0] = link_n_in;
  assign link_in[1] = link_s_in;
  assign link_in[2] = link_e_in;
  assign link_in[3] = link_w_in;

  // 5x5 selection, one-hot from the decode register
  assign source[3:0] = input_q;
  assign source[4] = inject_q;

  always_comb begin
    for (int output_index = 0; output_index < 5; output_index++) begin
      selected[output_index] = '0;
      for (int source_index = 0; source_index < 5; source_index++) begin
        if (select[output_index][source_index]) begin
          selected[output_index] = selected[output_index] | source[source_index];
        end
      end
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_link
    logic        input_clk;
    logic        output_clk;
    logic [32:0] input_reg;
    logic [32:0] output_reg;
    logic        loaded;
    logic [7:0]  errors;

    // input register
    nx_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (!rst_n || (execute && expect_word[link])),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (!rst_n) begin
        input_reg <= '0;
      end else begin
        input_reg <= link_in[link];
      end
    end

    assign input_q[link] = input_reg;

    // output register
    nx_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (!rst_n || (execute && |select[link])),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (!rst_n) begin
        output_reg <= '0;
      end else begin
        output_reg <= selected[link];
      end
    end

    assign output_q[link] = output_reg;

    // parity check one cycle after the load
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded <= 1'b0;
      end else begin
        loaded <= execute & expect_word[link];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        errors <= 8'd0;
      end else if (clear) begin
        errors <= 8'd0;
      end else if (loaded && ^input_reg && errors != 8'd255) begin
        errors <= errors + 8'd1;
      end
    end

    assign error_counts[8*link +: 8] = errors;
  end

  assign link_n_out = output_q[0];
  assign link_s_out = output_q[1];
  assign link_e_out = output_q[2];
  assign link_w_out = output_q[3];

  // inject register, loaded in every execute cycle
  logic inject_clk;

  nx_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (!rst_n || execute),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      inject_q <= '0;
    end else begin
      inject_q <= {^inject_word, inject_word};
    end
  end

  // eject register, only bits 31:0 are ever read
  logic eject_clk;

  nx_clock_gate u_eject_gate (
    .clk         (clk),
    .enable      (!rst_n || (execute && |select[4])),
    .test_enable (scan_en),
    .gated_clk   (eject_clk)
  );

  always_ff @(posedge eject_clk) begin
    if (!rst_n) begin
      eject_q <= '0;
    end else begin
      eject_q <= selected[4][31:0];
    end
  end

  assign eject = eject_q;

endmodule
