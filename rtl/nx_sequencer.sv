module nx_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_run,

  input  logic        set_run_enable,
  input  logic        set_last_step,
  input  logic        sram_access,
  input  logic [7:0]  request_value,
  output logic        refused,

  output logic        issue_next,
  output logic [7:0]  step_next,
  output logic [17:0] snapshot
);

  logic       run_request;
  logic       running;
  logic [7:0] step;
  logic [7:0] last_step;
  logic       run_enable;
  logic       at_last_step;
  logic       sampling;
  logic       enable_locked;
  logic       config_locked;

  // next step
  assign at_last_step = running && step == last_step;
  assign sampling = !running || at_last_step;

  // The fetch units keep their own copies of the step and run state, loaded
  // from these next-state values, so that the SRAM address pins are driven
  // from registers beside each SRAM.
  always_comb begin
    if (sampling) begin
      issue_next = run_request && run_enable;
      step_next = 8'd0;
    end else begin
      issue_next = 1'b1;
      step_next = step + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      running <= 1'b0;
      step <= 8'd0;
    end else begin
      run_request <= seq_run;
      running <= issue_next;
      step <= step_next;
    end
  end

  // ring requests
  assign enable_locked = run_request || running;
  assign config_locked = running || run_enable;
  assign refused = (set_run_enable && enable_locked) || ((set_last_step || sram_access) && config_locked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      last_step <= 8'd255;
    end else begin
      if (set_run_enable && !enable_locked) begin
        run_enable <= request_value[0];
      end
      if (set_last_step && !config_locked) begin
        last_step <= request_value;
      end
    end
  end

  assign snapshot = {run_enable, running, last_step, step};

endmodule
