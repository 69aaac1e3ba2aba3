module nx_eval (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        execute,
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,
  input  logic [31:0] read_data_c,
  input  logic [4:0]  rotate_a,
  input  logic [4:0]  rotate_b,
  input  logic [4:0]  rotate_c,
  input  logic [7:0]  truth_table,
  input  logic [5:0]  write_addr_step,
  input  logic        write_en_step,
  output logic        write_en,
  output logic [5:0]  write_addr,
  output logic [31:0] write_data
);

  logic stage_clk;

  nx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // operand registers, end of E
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [4:0]  rotate_a_q;
  logic [4:0]  rotate_b_q;
  logic [4:0]  rotate_c_q;
  logic [7:0]  truth_table_q;
  logic [5:0]  addr_operand;

  always_ff @(posedge stage_clk) begin
    operand_a <= read_data_a;
    operand_b <= read_data_b;
    operand_c <= read_data_c;
    rotate_a_q <= rotate_a;
    rotate_b_q <= rotate_b;
    rotate_c_q <= rotate_c;
    truth_table_q <= truth_table;
    addr_operand <= write_addr_step;
  end

  // rotators and truth table
  logic [31:0] rotated_a;
  logic [31:0] rotated_b;
  logic [31:0] rotated_c;
  logic [31:0] lanes;

  assign rotated_a = 32'({operand_a, operand_a} >> (6'd32 - {1'b0, rotate_a_q}));
  assign rotated_b = 32'({operand_b, operand_b} >> (6'd32 - {1'b0, rotate_b_q}));
  assign rotated_c = 32'({operand_c, operand_c} >> (6'd32 - {1'b0, rotate_c_q}));

  // A mux tree rather than an index, so that simulation gives a known result
  // where the table does not depend on an unknown operand bit.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lanes[lane] = rotated_a[lane]
                  ? (rotated_b[lane] ? (rotated_c[lane] ? truth_table_q[7] : truth_table_q[6])
                                     : (rotated_c[lane] ? truth_table_q[5] : truth_table_q[4]))
                  : (rotated_b[lane] ? (rotated_c[lane] ? truth_table_q[3] : truth_table_q[2])
                                     : (rotated_c[lane] ? truth_table_q[1] : truth_table_q[0]));
    end
  end

  // The rotation and the truth table share E+1, and the result waits one
  // more step in a second register, so the write still lands at E+3 with 64
  // fewer flops than a separate rotate stage.
  logic [31:0] result;
  logic [5:0]  addr_result;
  logic [31:0] result_late;
  logic [5:0]  addr_late;

  always_ff @(posedge stage_clk) begin
    result <= lanes;
    addr_result <= addr_operand;
    result_late <= result;
    addr_late <= addr_result;
  end

  // pending writes
  logic pending_operand;
  logic pending_result;
  logic pending_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_operand <= 1'b0;
      pending_result <= 1'b0;
      pending_late <= 1'b0;
    end else if (execute) begin
      pending_operand <= write_en_step;
      pending_result <= pending_operand;
      pending_late <= pending_result;
    end
  end

  assign write_en = pending_late;
  assign write_addr = addr_late;
  assign write_data = result_late;

endmodule
