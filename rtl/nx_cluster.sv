module nx_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [32:0] link_n0_in,
  output logic [32:0] link_n0_out,
  input  logic [32:0] link_n1_in,
  output logic [32:0] link_n1_out,
  input  logic [32:0] link_n2_in,
  output logic [32:0] link_n2_out,
  input  logic [32:0] link_n3_in,
  output logic [32:0] link_n3_out,
  input  logic [32:0] link_s0_in,
  output logic [32:0] link_s0_out,
  input  logic [32:0] link_s1_in,
  output logic [32:0] link_s1_out,
  input  logic [32:0] link_s2_in,
  output logic [32:0] link_s2_out,
  input  logic [32:0] link_s3_in,
  output logic [32:0] link_s3_out,
  input  logic [32:0] link_e0_in,
  output logic [32:0] link_e0_out,
  input  logic [32:0] link_e1_in,
  output logic [32:0] link_e1_out,
  input  logic [32:0] link_w0_in,
  output logic [32:0] link_w0_out,
  input  logic [32:0] link_w1_in,
  output logic [32:0] link_w1_out,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        seq_run,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  logic              core_reset_n;
  logic              ring_reset_n;

  logic [32:0]       north_in [2][4];
  logic [32:0]       north_out [2][4];
  logic [32:0]       south_in [2][4];
  logic [32:0]       south_out [2][4];
  logic [32:0]       east_in [2][4];
  logic [32:0]       east_out [2][4];
  logic [32:0]       west_in [2][4];
  logic [32:0]       west_out [2][4];

  logic              ring_valid [10];
  logic [31:0]       ring_data [10];
  logic              ring_scan [9];
  logic [7:0]        tile_scan [2][5];

  logic              sched_valid [2][4];
  logic [127:0]      sched_instr [2][4];
  logic              ram_enable [2][4];
  logic              ram_write [2][4];
  logic [7:0]        ram_address [2][4];
  logic [127:0]      ram_write_data [2][4];
  logic [127:0]      ram_read_data [2][4];

  logic              issue_next;
  logic [7:0]        step_next;
  logic              set_run_enable;
  logic              set_last_step;
  logic              sram_access;
  logic [7:0]        request_value;
  logic              refused;
  logic [17:0]       sequencer_snapshot;
  logic [7:0]        sram_select;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [127:0]      sram_data;
  logic [7:0][31:0]  read_words;

  logic              schedule_valid;
  logic              execute;

  // resets
  nx_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (core_reset_n)
  );

  nx_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .reset_n    (ring_reset_n)
  );

  // sequencer and ring controller
  nx_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .seq_run        (seq_run),
    .set_run_enable (set_run_enable),
    .set_last_step  (set_last_step),
    .sram_access    (sram_access),
    .request_value  (request_value),
    .refused        (refused),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .snapshot       (sequencer_snapshot)
  );

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  nx_ring_ctrl u_ring_ctrl (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_data       (ring_data[0]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_data      (ring_data[1]),
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .set_run_enable     (set_run_enable),
    .set_last_step      (set_last_step),
    .sram_access        (sram_access),
    .request_value      (request_value),
    .refused            (refused),
    .sequencer_snapshot (sequencer_snapshot),
    .sram_select        (sram_select),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_data          (sram_data),
    .read_words         (read_words)
  );

  assign ring_out_valid = ring_valid[9];
  assign ring_out_data = ring_data[9];

  // fetch units and SRAMs, SRAM index in ring order

  nx_fetch u_fetch_r0_c0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[0]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[0]),
    .ram_enable     (ram_enable[0][0]),
    .ram_write      (ram_write[0][0]),
    .ram_address    (ram_address[0][0]),
    .ram_write_data (ram_write_data[0][0]),
    .ram_read_data  (ram_read_data[0][0]),
    .sched_valid    (sched_valid[0][0]),
    .sched_instr    (sched_instr[0][0])
  );

  nx_sched_ram u_sched_r0_c0 (
    .clk        (clk),
    .enable     (ram_enable[0][0]),
    .write      (ram_write[0][0]),
    .address    (ram_address[0][0]),
    .write_data (ram_write_data[0][0]),
    .read_data  (ram_read_data[0][0])
  );

  nx_fetch u_fetch_r1_c0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[1]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[1]),
    .ram_enable     (ram_enable[1][0]),
    .ram_write      (ram_write[1][0]),
    .ram_address    (ram_address[1][0]),
    .ram_write_data (ram_write_data[1][0]),
    .ram_read_data  (ram_read_data[1][0]),
    .sched_valid    (sched_valid[1][0]),
    .sched_instr    (sched_instr[1][0])
  );

  nx_sched_ram u_sched_r1_c0 (
    .clk        (clk),
    .enable     (ram_enable[1][0]),
    .write      (ram_write[1][0]),
    .address    (ram_address[1][0]),
    .write_data (ram_write_data[1][0]),
    .read_data  (ram_read_data[1][0])
  );

  nx_fetch u_fetch_r1_c1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[2]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[2]),
    .ram_enable     (ram_enable[1][1]),
    .ram_write      (ram_write[1][1]),
    .ram_address    (ram_address[1][1]),
    .ram_write_data (ram_write_data[1][1]),
    .ram_read_data  (ram_read_data[1][1]),
    .sched_valid    (sched_valid[1][1]),
    .sched_instr    (sched_instr[1][1])
  );

  nx_sched_ram u_sched_r1_c1 (
    .clk        (clk),
    .enable     (ram_enable[1][1]),
    .write      (ram_write[1][1]),
    .address    (ram_address[1][1]),
    .write_data (ram_write_data[1][1]),
    .read_data  (ram_read_data[1][1])
  );

  nx_fetch u_fetch_r0_c1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[3]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[3]),
    .ram_enable     (ram_enable[0][1]),
    .ram_write      (ram_write[0][1]),
    .ram_address    (ram_address[0][1]),
    .ram_write_data (ram_write_data[0][1]),
    .ram_read_data  (ram_read_data[0][1]),
    .sched_valid    (sched_valid[0][1]),
    .sched_instr    (sched_instr[0][1])
  );

  nx_sched_ram u_sched_r0_c1 (
    .clk        (clk),
    .enable     (ram_enable[0][1]),
    .write      (ram_write[0][1]),
    .address    (ram_address[0][1]),
    .write_data (ram_write_data[0][1]),
    .read_data  (ram_read_data[0][1])
  );

  nx_fetch u_fetch_r0_c2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[4]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[4]),
    .ram_enable     (ram_enable[0][2]),
    .ram_write      (ram_write[0][2]),
    .ram_address    (ram_address[0][2]),
    .ram_write_data (ram_write_data[0][2]),
    .ram_read_data  (ram_read_data[0][2]),
    .sched_valid    (sched_valid[0][2]),
    .sched_instr    (sched_instr[0][2])
  );

  nx_sched_ram u_sched_r0_c2 (
    .clk        (clk),
    .enable     (ram_enable[0][2]),
    .write      (ram_write[0][2]),
    .address    (ram_address[0][2]),
    .write_data (ram_write_data[0][2]),
    .read_data  (ram_read_data[0][2])
  );

  nx_fetch u_fetch_r1_c2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[5]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[5]),
    .ram_enable     (ram_enable[1][2]),
    .ram_write      (ram_write[1][2]),
    .ram_address    (ram_address[1][2]),
    .ram_write_data (ram_write_data[1][2]),
    .ram_read_data  (ram_read_data[1][2]),
    .sched_valid    (sched_valid[1][2]),
    .sched_instr    (sched_instr[1][2])
  );

  nx_sched_ram u_sched_r1_c2 (
    .clk        (clk),
    .enable     (ram_enable[1][2]),
    .write      (ram_write[1][2]),
    .address    (ram_address[1][2]),
    .write_data (ram_write_data[1][2]),
    .read_data  (ram_read_data[1][2])
  );

  nx_fetch u_fetch_r1_c3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[6]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[6]),
    .ram_enable     (ram_enable[1][3]),
    .ram_write      (ram_write[1][3]),
    .ram_address    (ram_address[1][3]),
    .ram_write_data (ram_write_data[1][3]),
    .ram_read_data  (ram_read_data[1][3]),
    .sched_valid    (sched_valid[1][3]),
    .sched_instr    (sched_instr[1][3])
  );

  nx_sched_ram u_sched_r1_c3 (
    .clk        (clk),
    .enable     (ram_enable[1][3]),
    .write      (ram_write[1][3]),
    .address    (ram_address[1][3]),
    .write_data (ram_write_data[1][3]),
    .read_data  (ram_read_data[1][3])
  );

  nx_fetch u_fetch_r0_c3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue_next     (issue_next),
    .step_next      (step_next),
    .ring_select    (sram_select[7]),
    .ring_write     (sram_write),
    .ring_address   (sram_address),
    .ring_data      (sram_data),
    .read_word      (read_words[7]),
    .ram_enable     (ram_enable[0][3]),
    .ram_write      (ram_write[0][3]),
    .ram_address    (ram_address[0][3]),
    .ram_write_data (ram_write_data[0][3]),
    .ram_read_data  (ram_read_data[0][3]),
    .sched_valid    (sched_valid[0][3]),
    .sched_instr    (sched_instr[0][3])
  );

  nx_sched_ram u_sched_r0_c3 (
    .clk        (clk),
    .enable     (ram_enable[0][3]),
    .write      (ram_write[0][3]),
    .address    (ram_address[0][3]),
    .write_data (ram_write_data[0][3]),
    .read_data  (ram_read_data[0][3])
  );

  // execute enable, in step with the tile decode registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      schedule_valid <= 1'b0;
      execute <= 1'b0;
    end else begin
      schedule_valid <= sched_valid[0][0];
      execute <= schedule_valid;
    end
  end

  // tiles in ring order

  nx_tile u_tile_r0_c0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[0][0]),
    .sched_instr    (sched_instr[0][0]),
    .link_n_in      (north_in[0][0]),
    .link_s_in      (south_in[0][0]),
    .link_e_in      (east_in[0][0]),
    .link_w_in      (west_in[0][0]),
    .link_n_out     (north_out[0][0]),
    .link_s_out     (south_out[0][0]),
    .link_e_out     (east_out[0][0]),
    .link_w_out     (west_out[0][0]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[0][0]),
    .scan_out       (tile_scan[0][1]),
    .scan_ring_in   (ring_scan[0]),
    .scan_ring_out  (ring_scan[1])
  );

  nx_tile u_tile_r1_c0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[1][0]),
    .sched_instr    (sched_instr[1][0]),
    .link_n_in      (north_in[1][0]),
    .link_s_in      (south_in[1][0]),
    .link_e_in      (east_in[1][0]),
    .link_w_in      (west_in[1][0]),
    .link_n_out     (north_out[1][0]),
    .link_s_out     (south_out[1][0]),
    .link_e_out     (east_out[1][0]),
    .link_w_out     (west_out[1][0]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[1][0]),
    .scan_out       (tile_scan[1][1]),
    .scan_ring_in   (ring_scan[1]),
    .scan_ring_out  (ring_scan[2])
  );

  nx_tile u_tile_r1_c1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[1][1]),
    .sched_instr    (sched_instr[1][1]),
    .link_n_in      (north_in[1][1]),
    .link_s_in      (south_in[1][1]),
    .link_e_in      (east_in[1][1]),
    .link_w_in      (west_in[1][1]),
    .link_n_out     (north_out[1][1]),
    .link_s_out     (south_out[1][1]),
    .link_e_out     (east_out[1][1]),
    .link_w_out     (west_out[1][1]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[1][1]),
    .scan_out       (tile_scan[1][2]),
    .scan_ring_in   (ring_scan[2]),
    .scan_ring_out  (ring_scan[3])
  );

  nx_tile u_tile_r0_c1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[0][1]),
    .sched_instr    (sched_instr[0][1]),
    .link_n_in      (north_in[0][1]),
    .link_s_in      (south_in[0][1]),
    .link_e_in      (east_in[0][1]),
    .link_w_in      (west_in[0][1]),
    .link_n_out     (north_out[0][1]),
    .link_s_out     (south_out[0][1]),
    .link_e_out     (east_out[0][1]),
    .link_w_out     (west_out[0][1]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[0][1]),
    .scan_out       (tile_scan[0][2]),
    .scan_ring_in   (ring_scan[3]),
    .scan_ring_out  (ring_scan[4])
  );

  nx_tile u_tile_r0_c2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[0][2]),
    .sched_instr    (sched_instr[0][2]),
    .link_n_in      (north_in[0][2]),
    .link_s_in      (south_in[0][2]),
    .link_e_in      (east_in[0][2]),
    .link_w_in      (west_in[0][2]),
    .link_n_out     (north_out[0][2]),
    .link_s_out     (south_out[0][2]),
    .link_e_out     (east_out[0][2]),
    .link_w_out     (west_out[0][2]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[0][2]),
    .scan_out       (tile_scan[0][3]),
    .scan_ring_in   (ring_scan[4]),
    .scan_ring_out  (ring_scan[5])
  );

  nx_tile u_tile_r1_c2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[1][2]),
    .sched_instr    (sched_instr[1][2]),
    .link_n_in      (north_in[1][2]),
    .link_s_in      (south_in[1][2]),
    .link_e_in      (east_in[1][2]),
    .link_w_in      (west_in[1][2]),
    .link_n_out     (north_out[1][2]),
    .link_s_out     (south_out[1][2]),
    .link_e_out     (east_out[1][2]),
    .link_w_out     (west_out[1][2]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[1][2]),
    .scan_out       (tile_scan[1][3]),
    .scan_ring_in   (ring_scan[5]),
    .scan_ring_out  (ring_scan[6])
  );

  nx_tile u_tile_r1_c3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[1][3]),
    .sched_instr    (sched_instr[1][3]),
    .link_n_in      (north_in[1][3]),
    .link_s_in      (south_in[1][3]),
    .link_e_in      (east_in[1][3]),
    .link_w_in      (west_in[1][3]),
    .link_n_out     (north_out[1][3]),
    .link_s_out     (south_out[1][3]),
    .link_e_out     (east_out[1][3]),
    .link_w_out     (west_out[1][3]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[1][3]),
    .scan_out       (tile_scan[1][4]),
    .scan_ring_in   (ring_scan[6]),
    .scan_ring_out  (ring_scan[7])
  );

  nx_tile u_tile_r0_c3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n),
    .ring_rst_n     (ring_reset_n),
    .sched_valid    (sched_valid[0][3]),
    .sched_instr    (sched_instr[0][3]),
    .link_n_in      (north_in[0][3]),
    .link_s_in      (south_in[0][3]),
    .link_e_in      (east_in[0][3]),
    .link_w_in      (west_in[0][3]),
    .link_n_out     (north_out[0][3]),
    .link_s_out     (south_out[0][3]),
    .link_e_out     (east_out[0][3]),
    .link_w_out     (west_out[0][3]),
    .ring_in_valid  (ring_valid[8]),
    .ring_in_data   (ring_data[8]),
    .ring_out_valid (ring_valid[9]),
    .ring_out_data  (ring_data[9]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[0][3]),
    .scan_out       (tile_scan[0][4]),
    .scan_ring_in   (ring_scan[7]),
    .scan_ring_out  (ring_scan[8])
  );

  // mesh inside the cluster
  for (genvar row = 0; row < 2; row++) begin : g_row_links
    for (genvar col = 0; col < 3; col++) begin : g_col
      assign west_in[row][col + 1] = east_out[row][col];
      assign east_in[row][col] = west_out[row][col + 1];
    end
  end

  for (genvar col = 0; col < 4; col++) begin : g_column_links
    assign south_in[1][col] = north_out[0][col];
    assign north_in[0][col] = south_out[1][col];
  end

  // boundary retiming

  nx_link_retime u_retime_n0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_n0_in),
    .tile_link_in  (north_in[1][0]),
    .tile_link_out (north_out[1][0]),
    .link_out      (link_n0_out)
  );

  nx_link_retime u_retime_n1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_n1_in),
    .tile_link_in  (north_in[1][1]),
    .tile_link_out (north_out[1][1]),
    .link_out      (link_n1_out)
  );

  nx_link_retime u_retime_n2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_n2_in),
    .tile_link_in  (north_in[1][2]),
    .tile_link_out (north_out[1][2]),
    .link_out      (link_n2_out)
  );

  nx_link_retime u_retime_n3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_n3_in),
    .tile_link_in  (north_in[1][3]),
    .tile_link_out (north_out[1][3]),
    .link_out      (link_n3_out)
  );

  nx_link_retime u_retime_s0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_s0_in),
    .tile_link_in  (south_in[0][0]),
    .tile_link_out (south_out[0][0]),
    .link_out      (link_s0_out)
  );

  nx_link_retime u_retime_s1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_s1_in),
    .tile_link_in  (south_in[0][1]),
    .tile_link_out (south_out[0][1]),
    .link_out      (link_s1_out)
  );

  nx_link_retime u_retime_s2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_s2_in),
    .tile_link_in  (south_in[0][2]),
    .tile_link_out (south_out[0][2]),
    .link_out      (link_s2_out)
  );

  nx_link_retime u_retime_s3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_s3_in),
    .tile_link_in  (south_in[0][3]),
    .tile_link_out (south_out[0][3]),
    .link_out      (link_s3_out)
  );

  nx_link_retime u_retime_e0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_e0_in),
    .tile_link_in  (east_in[0][3]),
    .tile_link_out (east_out[0][3]),
    .link_out      (link_e0_out)
  );

  nx_link_retime u_retime_e1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_e1_in),
    .tile_link_in  (east_in[1][3]),
    .tile_link_out (east_out[1][3]),
    .link_out      (link_e1_out)
  );

  nx_link_retime u_retime_w0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_w0_in),
    .tile_link_in  (west_in[0][0]),
    .tile_link_out (west_out[0][0]),
    .link_out      (link_w0_out)
  );

  nx_link_retime u_retime_w1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .execute       (execute),
    .scan_en       (scan_en),
    .link_in       (link_w1_in),
    .tile_link_in  (west_in[1][0]),
    .tile_link_out (west_out[1][0]),
    .link_out      (link_w1_out)
  );

  // scan, each cluster chain through one chain of every tile in a row
  for (genvar row = 0; row < 2; row++) begin : g_scan
    assign tile_scan[row][0] = scan_in[8 * row +: 8];
    assign scan_out[8 * row +: 8] = tile_scan[row][4];
  end

  assign ring_scan[0] = scan_ring_in;
  assign scan_ring_out = ring_scan[8];

endmodule
