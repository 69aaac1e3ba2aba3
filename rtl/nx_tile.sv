module nx_tile #(
  parameter int RF_DEPTH = 48
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         sched_valid,
  input  logic [127:0] sched_instr,
  input  logic [32:0]  link_n_in,
  input  logic [32:0]  link_s_in,
  input  logic [32:0]  link_e_in,
  input  logic [32:0]  link_w_in,
  output logic [32:0]  link_n_out,
  output logic [32:0]  link_s_out,
  output logic [32:0]  link_e_out,
  output logic [32:0]  link_w_out,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;
  assign scan_ring_out = 1'b0;

  logic            core_rst_n;
  logic            execute;
  logic [4:0][4:0] select;
  logic [3:0]      expect_word;
  logic [5:0]      read_addr_a;
  logic [5:0]      read_addr_b;
  logic [5:0]      read_addr_c;
  logic [5:0]      read_addr_i;
  logic [31:0]     read_data_a;
  logic [31:0]     read_data_b;
  logic [31:0]     read_data_c;
  logic [31:0]     read_data_i;
  logic [5:0]      write0_addr_step;
  logic            write0_en_step;
  logic [4:0]      rotate_a;
  logic [4:0]      rotate_b;
  logic [4:0]      rotate_c;
  logic [7:0]      truth_table;
  logic            write0_en;
  logic [5:0]      write0_addr;
  logic [31:0]     write0_data;
  logic            write1_en;
  logic [5:0]      write1_addr;
  logic            write1_immediate;
  logic [31:0]     immediate;
  logic [31:0]     eject;
  logic [31:0]     error_counts;
  logic            instr_error;
  logic            clear;

  // core reset pin registered once
  // The pin is driven from one register of the top for all eight tiles, so the
  // tile takes it through a register of its own before the fanout to its flops.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  nx_decode u_decode (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sched_valid      (sched_valid),
    .sched_instr      (sched_instr),
    .clear            (clear),
    .execute          (execute),
    .select           (select),
    .expect_word      (expect_word),
    .read_addr_a      (read_addr_a),
    .read_addr_b      (read_addr_b),
    .read_addr_c      (read_addr_c),
    .read_addr_i      (read_addr_i),
    .write0_addr      (write0_addr_step),
    .write0_en        (write0_en_step),
    .rotate_a         (rotate_a),
    .rotate_b         (rotate_b),
    .rotate_c         (rotate_c),
    .truth_table      (truth_table),
    .write1_en        (write1_en),
    .write1_addr      (write1_addr),
    .write1_immediate (write1_immediate),
    .immediate        (immediate),
    .instr_error      (instr_error)
  );

  nx_regfile #(.RF_DEPTH(RF_DEPTH)) u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .execute     (execute),
    .read_addr_a (read_addr_a),
    .read_addr_b (read_addr_b),
    .read_addr_c (read_addr_c),
    .read_addr_i (read_addr_i),
    .read_data_a (read_data_a),
    .read_data_b (read_data_b),
    .read_data_c (read_data_c),
    .read_data_i (read_data_i),
    .write0_en   (write0_en),
    .write0_addr (write0_addr),
    .write0_data (write0_data),
    .write1_en   (write1_en),
    .write1_addr (write1_addr),
    .write1_data (write1_immediate ? immediate : eject)
  );

  nx_eval u_eval (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .execute         (execute),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b),
    .read_data_c     (read_data_c),
    .rotate_a        (rotate_a),
    .rotate_b        (rotate_b),
    .rotate_c        (rotate_c),
    .truth_table     (truth_table),
    .write_addr_step (write0_addr_step),
    .write_en_step   (write0_en_step),
    .write_en        (write0_en),
    .write_addr      (write0_addr),
    .write_data      (write0_data)
  );

  nx_switch u_switch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .execute      (execute),
    .select       (select),
    .expect_word  (expect_word),
    .inject_word  (read_data_i),
    .clear        (clear),
    .link_n_in    (link_n_in),
    .link_s_in    (link_s_in),
    .link_e_in    (link_e_in),
    .link_w_in    (link_w_in),
    .link_n_out   (link_n_out),
    .link_s_out   (link_s_out),
    .link_e_out   (link_e_out),
    .link_w_out   (link_w_out),
    .eject        (eject),
    .error_counts (error_counts)
  );

  nx_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .error_counts   (error_counts),
    .instr_error    (instr_error),
    .clear          (clear)
  );

endmodule
