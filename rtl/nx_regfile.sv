module nx_regfile #(
  parameter int RF_DEPTH = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        execute,
  input  logic [5:0]  read_addr_a,
  input  logic [5:0]  read_addr_b,
  input  logic [5:0]  read_addr_c,
  input  logic [5:0]  read_addr_i,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c,
  output logic [31:0] read_data_i,
  input  logic        write0_en,
  input  logic [5:0]  write0_addr,
  input  logic [31:0] write0_data,
  input  logic        write1_en,
  input  logic [5:0]  write1_addr,
  input  logic [31:0] write1_data
);

  localparam int BANK_SIZE = 8;
  localparam int BANKS = (RF_DEPTH + BANK_SIZE - 1) / BANK_SIZE;

  logic [31:0] storage [RF_DEPTH];
  logic [31:0] padded [64];

  // write data by bank
  // Each bank sees a port's data only while that port writes into it, so
  // the data nets of the other banks hold still.
  logic [BANKS-1:0][31:0] bank_data0;
  logic [BANKS-1:0][31:0] bank_data1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic select0;
    logic select1;

    assign select0 = write0_en && write0_addr[5:3] == 3'(bank);
    assign select1 = write1_en && write1_addr[5:3] == 3'(bank);
    assign bank_data0[bank] = write0_data & {32{select0}};
    assign bank_data1[bank] = write1_data & {32{select1}};
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < RF_DEPTH; entry++) begin : g_entry
    logic hit0;
    logic hit1;
    logic entry_clk;
    logic [31:0] value;

    assign hit0 = write0_en && write0_addr == 6'(entry);
    assign hit1 = write1_en && write1_addr == 6'(entry);

    // the select leaves out execute to keep it off the data inputs
    nx_clock_gate u_gate (
      .clk         (clk),
      .enable      (execute & (hit0 | hit1)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // port 0 wins on the same entry
    always_ff @(posedge entry_clk) begin
      value <= hit0 ? bank_data0[entry / BANK_SIZE] : bank_data1[entry / BANK_SIZE];
    end

    assign storage[entry] = value;
  end

  // entries above the depth read zero
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      padded[index] = index < RF_DEPTH ? storage[index] : 32'd0;
    end
  end

  assign read_data_a = padded[read_addr_a];
  assign read_data_b = padded[read_addr_b];
  assign read_data_c = padded[read_addr_c];
  assign read_data_i = padded[read_addr_i];

endmodule
