module nx_decode (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sched_valid,
  input  logic [127:0]    sched_instr,
  input  logic            clear,
  output logic            execute,
  output logic [4:0][4:0] select,
  output logic [3:0]      expect_word,
  output logic [5:0]      read_addr_a,
  output logic [5:0]      read_addr_b,
  output logic [5:0]      read_addr_c,
  output logic [5:0]      read_addr_i,
  output logic [5:0]      write0_addr,
  output logic            write0_en,
  output logic [4:0]      rotate_a,
  output logic [4:0]      rotate_b,
  output logic [4:0]      rotate_c,
  output logic [7:0]      truth_table,
  output logic            write1_en,
  output logic [5:0]      write1_addr,
  output logic            write1_immediate,
  output logic [31:0]     immediate,
  output logic            instr_error
);

  // schedule register
  logic         sched_valid_q;
  logic [112:0] sched_q;
  logic         sched_reserved_q;
  logic         sched_clk;

  nx_clock_gate u_sched_gate (
    .clk         (clk),
    .enable      (sched_valid),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_valid_q <= 1'b0;
    end else begin
      sched_valid_q <= sched_valid;
    end
  end

  // only the OR of the reserved bits is kept
  always_ff @(posedge sched_clk) begin
    sched_q <= sched_instr[112:0];
    sched_reserved_q <= |sched_instr[127:113];
  end

  // pre-decode of the select codes
  logic [4:0][2:0] select_code;
  logic [4:0][4:0] select_one_hot;
  logic            bad_select;

  assign select_code[0] = sched_q[34:32];
  assign select_code[1] = sched_q[37:35];
  assign select_code[2] = sched_q[40:38];
  assign select_code[3] = sched_q[43:41];
  assign select_code[4] = sched_q[46:44];

  always_comb begin
    bad_select = 1'b0;
    for (int output_index = 0; output_index < 5; output_index++) begin
      select_one_hot[output_index] = '0;
      for (int source = 0; source < 5; source++) begin
        select_one_hot[output_index][source] = select_code[output_index] == 3'(source + 1);
      end
      bad_select = bad_select | (select_code[output_index] >= 3'd6);
    end
  end

  // decode register
  logic            decode_valid_q;
  logic            decode_clk;
  logic [4:0][4:0] select_q;
  logic [3:0]      expect_q;
  logic [5:0]      read_addr_a_q;
  logic [5:0]      read_addr_b_q;
  logic [5:0]      read_addr_c_q;
  logic [5:0]      read_addr_i_q;
  logic [5:0]      write0_addr_q;
  logic            write0_en_q;
  logic [5:0]      write1_addr_q;
  logic            write1_en_q;
  logic            write1_immediate_q;
  logic [31:0]     immediate_q;
  logic [4:0]      rotate_a_q;
  logic [4:0]      rotate_b_q;
  logic [4:0]      rotate_c_q;
  logic [7:0]      truth_table_q;
  logic            bad_q;

  nx_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (sched_valid_q),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid_q <= 1'b0;
    end else begin
      decode_valid_q <= sched_valid_q;
    end
  end

  always_ff @(posedge decode_clk) begin
    select_q <= select_one_hot;
    read_addr_a_q <= sched_q[52:47];
    read_addr_b_q <= sched_q[58:53];
    read_addr_c_q <= sched_q[64:59];
    read_addr_i_q <= sched_q[70:65];
    write0_addr_q <= sched_q[76:71];
    write0_en_q <= sched_q[77];
    write1_addr_q <= sched_q[83:78];
    write1_en_q <= sched_q[84];
    write1_immediate_q <= sched_q[85];
    rotate_a_q <= sched_q[90:86];
    rotate_b_q <= sched_q[95:91];
    rotate_c_q <= sched_q[100:96];
    truth_table_q <= sched_q[108:101];
    expect_q <= sched_q[112:109];
    bad_q <= sched_reserved_q | bad_select;
  end

  // The immediate is loaded only for steps that write it through port 1,
  // about half of the workload's steps.
  logic immediate_clk;

  nx_clock_gate u_immediate_gate (
    .clk         (clk),
    .enable      (sched_valid_q & sched_q[84] & sched_q[85]),
    .test_enable (scan_en),
    .gated_clk   (immediate_clk)
  );

  always_ff @(posedge immediate_clk) begin
    immediate_q <= sched_q[31:0];
  end

  // A reset cycle is never an execute cycle, so the data path holds through
  // the first reset edge as well.
  assign execute = decode_valid_q & rst_n;

  assign select = select_q;
  assign expect_word = expect_q;
  assign read_addr_a = read_addr_a_q;
  assign read_addr_b = read_addr_b_q;
  assign read_addr_c = read_addr_c_q;
  assign read_addr_i = read_addr_i_q;
  assign write0_addr = write0_addr_q;
  assign write0_en = write0_en_q;
  assign rotate_a = rotate_a_q;
  assign rotate_b = rotate_b_q;
  assign rotate_c = rotate_c_q;
  assign truth_table = truth_table_q;

  // write port 1 at E+1
  logic        write1_pending;
  logic        write1_clk;
  logic [5:0]  write1_addr_late;
  logic        write1_immediate_late;
  logic [31:0] immediate_late;

  nx_clock_gate u_write1_gate (
    .clk         (clk),
    .enable      (execute & write1_en_q),
    .test_enable (scan_en),
    .gated_clk   (write1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write1_pending <= 1'b0;
    end else if (execute) begin
      write1_pending <= write1_en_q;
    end
  end

  always_ff @(posedge write1_clk) begin
    write1_addr_late <= write1_addr_q;
    write1_immediate_late <= write1_immediate_q;
  end

  logic immediate_late_clk;

  nx_clock_gate u_immediate_late_gate (
    .clk         (clk),
    .enable      (execute & write1_en_q & write1_immediate_q),
    .test_enable (scan_en),
    .gated_clk   (immediate_late_clk)
  );

  always_ff @(posedge immediate_late_clk) begin
    immediate_late <= immediate_q;
  end

  assign write1_en = write1_pending;
  assign write1_addr = write1_addr_late;
  assign write1_immediate = write1_immediate_late;
  assign immediate = immediate_late;

  // sticky instruction error, the clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instr_error <= 1'b0;
    end else if (clear) begin
      instr_error <= 1'b0;
    end else if (execute && bad_q) begin
      instr_error <= 1'b1;
    end
  end

endmodule
