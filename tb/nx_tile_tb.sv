module nx_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [14:0] reserved;
    logic [3:0]  expect_in;
    logic [7:0]  tt;
    logic [4:0]  rot_c;
    logic [4:0]  rot_b;
    logic [4:0]  rot_a;
    logic        wr1_src;
    logic        wr1_en;
    logic [5:0]  wr1_addr;
    logic        wr0_en;
    logic [5:0]  wr0_addr;
    logic [5:0]  rd_i;
    logic [5:0]  rd_c;
    logic [5:0]  rd_b;
    logic [5:0]  rd_a;
    logic [2:0]  sel_ej;
    logic [2:0]  sel_w;
    logic [2:0]  sel_e;
    logic [2:0]  sel_s;
    logic [2:0]  sel_n;
    logic [31:0] imm;
  } instr_t;

  typedef struct packed {
    logic             valid;
    instr_t           instr;
    logic [3:0]       pin_mask;
    logic [3:0][32:0] pins;
    logic [3:0]       check_mask;
    logic [3:0][32:0] checks;
  } entry_t;

  localparam int DEPTH = 48;

  // completion of the concurrent branches of a sequence
  bit branch_done [8];
  localparam int NORTH = 0, SOUTH = 1, EAST = 2, WEST = 3;
  localparam int MODE_IDLE = 0, MODE_RANDOM = 1, MODE_DIRECTED = 2;
  localparam int OP_NONE = 0, OP_WRITE = 1, OP_READ = 2, OP_SRAM_WRITE = 3, OP_SRAM_READ = 4,
                 OP_SNAPSHOT = 5, OP_SNAPSHOT_CLEAR = 6, OP_RESERVED = 7;

  // run options
  string       test = "all";
  int          seed = 1;
  real         period_ns = 0.943;
  real         ring_ns = 8.0;
  int          gap_pct = 0;
  int          bad_parity_pct = 8;
  int          random_cycles = 12000;
  int          watchdog_us = 400;

  // design signals
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         sched_valid = 1'b0;
  logic [127:0] sched_instr = '0;
  logic [32:0]  link_in [4];
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         scan_ring_in = 1'b0;

  logic [32:0]  dut_link_out [4];
  logic         dut_ring_out_valid;
  logic [31:0]  dut_ring_out_data;
  logic [7:0]   dut_scan_out;
  logic         dut_scan_ring_out;

  logic [32:0]  model_link_out [4];
  logic         model_ring_out_valid;
  logic [31:0]  model_ring_out_data;
  logic [7:0]   model_scan_out;
  logic         model_scan_ring_out;

  nx_tile dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .sched_valid    (sched_valid),
    .sched_instr    (sched_instr),
    .link_n_in      (link_in[NORTH]),
    .link_s_in      (link_in[SOUTH]),
    .link_e_in      (link_in[EAST]),
    .link_w_in      (link_in[WEST]),
    .link_n_out     (dut_link_out[NORTH]),
    .link_s_out     (dut_link_out[SOUTH]),
    .link_e_out     (dut_link_out[EAST]),
    .link_w_out     (dut_link_out[WEST]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (dut_ring_out_valid),
    .ring_out_data  (dut_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (dut_scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (dut_scan_ring_out)
  );

  nx_tile_model model (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .sched_valid    (sched_valid),
    .sched_instr    (sched_instr),
    .link_n_in      (link_in[NORTH]),
    .link_s_in      (link_in[SOUTH]),
    .link_e_in      (link_in[EAST]),
    .link_w_in      (link_in[WEST]),
    .link_n_out     (model_link_out[NORTH]),
    .link_s_out     (model_link_out[SOUTH]),
    .link_e_out     (model_link_out[EAST]),
    .link_w_out     (model_link_out[WEST]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (model_ring_out_valid),
    .ring_out_data  (model_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (model_scan_ring_out)
  );

  // random numbers, one stream per clock domain
  logic [63:0] core_state;
  logic [63:0] ring_state;

  function automatic logic [31:0] core_rand();
    core_state ^= core_state << 13;
    core_state ^= core_state >> 7;
    core_state ^= core_state << 17;
    return core_state[63:32] ^ core_state[31:0];
  endfunction

  function automatic logic [31:0] ring_rand();
    ring_state ^= ring_state << 13;
    ring_state ^= ring_state >> 7;
    ring_state ^= ring_state << 17;
    return ring_state[63:32] ^ ring_state[31:0];
  endfunction

  function automatic int core_below(input int limit);
    return int'(core_rand() % limit);
  endfunction

  function automatic int ring_below(input int limit);
    return int'(ring_rand() % limit);
  endfunction

  // results
  int  errors = 0;
  int  core_cycle = 0;
  int  ring_cycle = 0;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d, ring cycle %0d, %0t)", message, core_cycle, ring_cycle,
             $realtime);
    if (!$test$plusargs("keep_going")) $error("%s", message);
    if (errors >= 10 && !$test$plusargs("keep_going")) begin
      $display("BENCH FAIL: too many mismatches");
      $finish;
    end
  endfunction

  function automatic string side_name(input int side);
    case (side)
      NORTH: return "n";
      SOUTH: return "s";
      EAST: return "e";
      default: return "w";
    endcase
  endfunction

  function automatic logic [32:0] with_parity(input logic [31:0] data, input bit bad);
    return {(^data) ^ bad, data};
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    logic [63:0] twice;
    twice = {value, value} << amount;
    return twice[63:32];
  endfunction

  // clocks
  int core_high_ps, core_low_ps, ring_high_ps, ring_low_ps, ring_phase_ps;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("gaps=%d", gap_pct));
    void'($value$plusargs("bad_parity=%d", bad_parity_pct));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));

    core_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    ring_state = 64'hc2b2_ae3d_27d4_eb4f ^ (64'(seed) * 64'h0000_0001_0000_0193);
    if (core_state == 0) core_state = 1;
    if (ring_state == 0) ring_state = 1;

    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    ring_high_ps = $rtoi(ring_ns * 1000.0 + 0.5) / 2;
    ring_low_ps = $rtoi(ring_ns * 1000.0 + 0.5) - ring_high_ps;
    ring_phase_ps = 1 + ring_below(int'(ring_ns * 1000.0));
    $display("test %s seed %0d clk %0d+%0d ps ring_clk %0d+%0d ps phase %0d ps gaps %0d%%",
             test, seed, core_high_ps, core_low_ps, ring_high_ps, ring_low_ps, ring_phase_ps, gap_pct);
  end

  // clk can be held low to stall the crossing
  bit clk_hold = 1'b0;

  initial begin
    #1ps;
    forever begin
      #(core_low_ps * 1ps);
      if (!clk_hold) clk = 1'b1;
      #(core_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #1ps;
    #(ring_phase_ps * 1ps);
    forever begin
      #(ring_low_ps * 1ps) ring_clk = 1'b1;
      #(ring_high_ps * 1ps) ring_clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    #2ps;
    #(watchdog_us * 1us);
    fail("watchdog expired");
    finish_bench();
  end

  // core-domain stimulus
  int      core_mode = MODE_IDLE;
  int      core_reset_left = 0;
  bit      quiet = 1'b0;
  bit      allow_bad_instr = 1'b0;
  bit      peak = 1'b0;
  bit      force_step = 1'b0;
  int      gap_left = 0;
  int      steps_issued = 0;
  entry_t  directed [$];
  int      neg_count = 0;

  logic [3:0]       plan_pin_mask [8];
  logic [3:0][32:0] plan_pins [8];
  logic [3:0]       plan_check_mask [8];
  logic [3:0][32:0] plan_checks [8];

  initial begin
    for (int i = 0; i < 8; i++) begin
      plan_pin_mask[i] = '0;
      plan_check_mask[i] = '0;
    end
    for (int i = 0; i < 4; i++) link_in[i] = '0;
  end

  function automatic logic [5:0] random_addr();
    int pick = core_below(16);
    if (pick == 0) return 6'(DEPTH + core_below(64 - DEPTH));
    return 6'(core_below(DEPTH));
  endfunction

  function automatic logic [2:0] random_sel(input bit allow_bad);
    if (allow_bad && core_below(48) == 0) return 3'(6 + core_below(2));
    return 3'(core_below(6));
  endfunction

  function automatic instr_t random_instr(input bit allow_bad);
    instr_t instr;
    instr = {core_rand(), core_rand(), core_rand(), core_rand()};
    instr.reserved = (allow_bad && core_below(64) == 0) ? 15'(1 << core_below(15)) : '0;
    instr.sel_n = random_sel(allow_bad);
    instr.sel_s = random_sel(allow_bad);
    instr.sel_e = random_sel(allow_bad);
    instr.sel_w = random_sel(allow_bad);
    instr.sel_ej = random_sel(allow_bad);
    instr.rd_a = random_addr();
    instr.rd_b = random_addr();
    instr.rd_c = random_addr();
    instr.rd_i = random_addr();
    instr.wr0_addr = random_addr();
    instr.wr1_addr = random_addr();
    if (peak) begin
      // every output, lane and write port busy in every step
      instr.sel_n = 3'(1 + core_below(5));
      instr.sel_s = 3'(1 + core_below(5));
      instr.sel_e = 3'(1 + core_below(5));
      instr.sel_w = 3'(1 + core_below(5));
      instr.sel_ej = 3'(1 + core_below(5));
      instr.expect_in = 4'b1111;
      instr.reserved = '0;
      instr.tt = core_below(2) ? 8'h96 : 8'h69;
      instr.wr0_en = 1'b1;
      instr.wr1_en = 1'b1;
    end
    return instr;
  endfunction

  function automatic logic [32:0] random_link(input int bad_pct);
    return with_parity(core_rand(), core_below(100) < bad_pct);
  endfunction

  function automatic void drive_random_step();
    bit step;
    step = 1'b1;
    if (gap_left > 0) begin
      gap_left--;
      step = 1'b0;
    end else if (gap_pct > 0 && core_below(100) < gap_pct) begin
      gap_left = core_below(6);
      step = 1'b0;
    end
    if (force_step) step = 1'b1;
    force_step = 1'b0;
    sched_valid = step;
    sched_instr = step ? random_instr(allow_bad_instr && !quiet)
                       : {core_rand(), core_rand(), core_rand(), core_rand()};
    if (step) steps_issued++;
  endfunction

  function automatic void drive_directed_step(input int now);
    entry_t entry;
    sched_valid = 1'b0;
    sched_instr = {core_rand(), core_rand(), core_rand(), core_rand()};
    if (directed.size() == 0) return;
    entry = directed.pop_front();
    sched_valid = entry.valid;
    if (entry.valid) begin
      sched_instr = entry.instr;
      steps_issued++;
    end
    plan_pin_mask[(now + 2) % 8] = entry.pin_mask;
    plan_pins[(now + 2) % 8] = entry.pins;
    plan_check_mask[(now + 3) % 8] = entry.check_mask;
    plan_checks[(now + 3) % 8] = entry.checks;
  endfunction

  // independent pass-through check: a pin sampled by one step leaves the
  // output register loaded by the next consecutive step
  logic         ref_sched_valid, ref_decode_valid;
  instr_t       ref_sched_instr, ref_decode_instr;
  logic         prev_execute;
  logic [3:0]   prev_expect;
  logic [32:0]  prev_pin [4];
  logic [3:0]   latency_check;
  logic [32:0]  latency_value [4];

  function automatic logic [2:0] out_sel(input instr_t instr, input int side);
    case (side)
      NORTH: return instr.sel_n;
      SOUTH: return instr.sel_s;
      EAST: return instr.sel_e;
      default: return instr.sel_w;
    endcase
  endfunction

  // the tile registers rst_n once before its fanout
  logic rst_n_q = 1'b0;
  int core_settle = 0;

  always @(posedge clk) begin
    bit execute;
    core_cycle <= core_cycle + 1;
    rst_n_q <= rst_n;
    execute = ref_decode_valid && rst_n_q;
    latency_check <= '0;
    if (execute) begin
      for (int side = 0; side < 4; side++) begin
        logic [2:0] sel;
        sel = out_sel(ref_decode_instr, side);
        if (prev_execute && sel >= 3'd1 && sel <= 3'd4 && prev_expect[sel - 1]) begin
          latency_check[side] <= 1'b1;
          latency_value[side] <= prev_pin[sel - 1];
        end
      end
      prev_expect <= ref_decode_instr.expect_in;
      for (int side = 0; side < 4; side++) prev_pin[side] <= link_in[side];
    end
    prev_execute <= execute;
    if (!rst_n_q) begin
      ref_sched_valid <= 1'b0;
      ref_decode_valid <= 1'b0;
    end else begin
      ref_sched_valid <= sched_valid;
      ref_decode_valid <= ref_sched_valid;
    end
    if (sched_valid) ref_sched_instr <= sched_instr;
    if (ref_sched_valid) ref_decode_instr <= ref_sched_instr;
  end

  // core outputs, checked every cycle
  function automatic void check_core(input int now);
    for (int side = 0; side < 4; side++) begin
      if (model.out_known[side] && dut_link_out[side] !== model_link_out[side])
        fail($sformatf("link_%s_out expected %h seen %h", side_name(side), model_link_out[side],
                       dut_link_out[side]));
      if (latency_check[side] && dut_link_out[side] !== latency_value[side])
        fail($sformatf("pass-through latency: link_%s_out expected %h seen %h", side_name(side),
                       latency_value[side], dut_link_out[side]));
      if (plan_check_mask[now % 8][side] && dut_link_out[side] !== plan_checks[now % 8][side])
        fail($sformatf("directed check: link_%s_out expected %h seen %h", side_name(side),
                       plan_checks[now % 8][side], dut_link_out[side]));
    end
  endfunction

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(negedge clk) begin
    int now;
    now = neg_count;
    neg_count++;
    if (trace)
      $display("%0d rst %b v %b instr %h in %h %h %h %h | dut %h %h %h %h | model %h %h %h %h known %b",
               core_cycle, rst_n, sched_valid, sched_instr, link_in[0], link_in[1], link_in[2],
               link_in[3], dut_link_out[0], dut_link_out[1], dut_link_out[2], dut_link_out[3],
               model_link_out[0], model_link_out[1], model_link_out[2], model_link_out[3],
               model.out_known);
    if (core_checking) check_core(now);
    plan_check_mask[now % 8] = '0;

    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
      core_settle = 1;
      sched_valid = core_rand() % 2;
      sched_instr = {core_rand(), core_rand(), core_rand(), core_rand()};
      core_checking = 1'b1;
    end else if (core_settle > 0) begin
      // the edge that first samples rst_n high still finds the tile in reset
      rst_n = 1'b1;
      core_settle--;
      sched_valid = 1'b0;
      sched_instr = {core_rand(), core_rand(), core_rand(), core_rand()};
    end else begin
      rst_n = 1'b1;
      case (core_mode)
        MODE_RANDOM: drive_random_step();
        MODE_DIRECTED: drive_directed_step(now);
        default: begin
          sched_valid = 1'b0;
          sched_instr = {core_rand(), core_rand(), core_rand(), core_rand()};
        end
      endcase
    end

    for (int side = 0; side < 4; side++) begin
      if (plan_pin_mask[now % 8][side]) link_in[side] = plan_pins[now % 8][side];
      else link_in[side] = random_link((core_mode == MODE_RANDOM && !quiet) ? bad_parity_pct : 0);
    end
    plan_pin_mask[now % 8] = '0;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_reset_left = cycles;
    wait (core_reset_left == 0);
  endtask

  task automatic directed_drain();
    wait (directed.size() == 0);
    core_wait(4);
  endtask

  function automatic void push_step(input instr_t instr, input logic [3:0] pin_mask = '0,
                                    input logic [3:0][32:0] pins = '0,
                                    input logic [3:0] check_mask = '0,
                                    input logic [3:0][32:0] checks = '0);
    entry_t entry;
    entry.valid = 1'b1;
    entry.instr = instr;
    entry.pin_mask = pin_mask;
    entry.pins = pins;
    entry.check_mask = check_mask;
    entry.checks = checks;
    directed.push_back(entry);
  endfunction

  function automatic void push_gap(input int cycles);
    entry_t entry;
    entry = '0;
    repeat (cycles) directed.push_back(entry);
  endfunction

  // a step that does nothing visible
  function automatic instr_t quiet_instr();
    instr_t instr;
    instr = {core_rand(), core_rand(), core_rand(), core_rand()};
    instr.reserved = '0;
    instr.expect_in = '0;
    instr.sel_n = 3'd0;
    instr.sel_s = 3'd0;
    instr.sel_e = 3'd0;
    instr.sel_w = 3'd0;
    instr.sel_ej = 3'd0;
    instr.wr0_en = 1'b0;
    instr.wr1_en = 1'b0;
    return instr;
  endfunction

  // ring-domain stimulus
  logic [31:0] reply_dut [5];
  logic [31:0] reply_model [5];
  int          model_idle = 0;
  logic        header_free;
  logic        header_busy_checked;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (model.node_busy !== 1'b0) model_idle <= 0;
    else model_idle <= model_idle + 1;
    header_busy_checked <= model_idle >= 12;
  end

  // ring outputs, checked every ring cycle
  always @(negedge ring_clk) begin
    logic [31:0] mask;
    if (ring_checking) begin
      if (dut_ring_out_valid !== model_ring_out_valid)
        fail($sformatf("ring_out_valid expected %b seen %b", model_ring_out_valid, dut_ring_out_valid));
      if (dut_ring_out_valid === 1'b0 && dut_ring_out_data !== '0)
        fail($sformatf("ring_out_data %h while ring_out_valid is low", dut_ring_out_data));
      mask = '1;
      if (model.out_is_addressed_header) begin
        header_free = !dut_ring_out_data[18] && !model_ring_out_data[18];
        if (!header_busy_checked) mask[18] = 1'b0;
      end
      if (model.out_is_holding_word && !(header_free && model.hold_known)) mask = '0;
      if ((dut_ring_out_data & mask) !== (model_ring_out_data & mask))
        fail($sformatf("ring_out_data expected %h seen %h (compared bits %h)", model_ring_out_data,
                       dut_ring_out_data, mask));
    end
  end

  function automatic logic [31:0] header(input int cluster_hop, input int node_hop, input bit done,
                                         input int op, input int addr);
    logic [31:0] word;
    word = '0;
    word[31:24] = 8'(cluster_hop);
    word[23:20] = 4'(node_hop);
    word[19] = done;
    word[17:15] = 3'(op);
    word[14:11] = 4'(ring_rand());
    word[10:0] = 11'(addr);
    return word;
  endfunction

  task automatic ring_word(input bit valid, input logic [31:0] data, output logic [31:0] seen_dut,
                           output logic [31:0] seen_model);
    @(negedge ring_clk);
    seen_dut = dut_ring_out_data;
    seen_model = model_ring_out_data;
    ring_in_valid = valid;
    ring_in_data = valid ? data : ring_rand();
  endtask

  task automatic ring_idle(input int words);
    logic [31:0] unused_dut, unused_model;
    repeat (words) ring_word(1'b0, '0, unused_dut, unused_model);
  endtask

  // header, then payload words (4 for a well-formed packet), then one idle word
  task automatic ring_packet(input logic [31:0] head, input int payload_words = 4);
    logic [31:0] seen_dut, seen_model;
    for (int i = 0; i < 5; i++) begin
      reply_dut[i] = 'x;
      reply_model[i] = 'x;
    end
    ring_word(1'b1, head, seen_dut, seen_model);
    for (int i = 0; i <= payload_words; i++) begin
      ring_word(i < payload_words, ring_rand(), seen_dut, seen_model);
      if (i < 5) begin
        reply_dut[i] = seen_dut;
        reply_model[i] = seen_model;
      end
    end
  endtask

  task automatic ring_expect(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  task automatic read_holding(output logic [31:0] words [4]);
    int tries;
    for (tries = 0; tries < 40; tries++) begin
      ring_packet(header(255, 0, 0, OP_READ, 0));
      ring_expect(reply_dut[0][19] === 1'b1, $sformatf("read header %h without done", reply_dut[0]));
      if (reply_dut[0][18] === 1'b0 && reply_model[0][18] === 1'b0) break;
      ring_idle(ring_below(3));
    end
    if (tries == 40) fail("holding register read stays busy");
    for (int i = 0; i < 4; i++) begin
      words[i] = reply_dut[i + 1];
      if (model.hold_known && reply_dut[i + 1] !== reply_model[i + 1])
        fail($sformatf("holding word %0d expected %h seen %h", i, reply_model[i + 1], reply_dut[i + 1]));
    end
  endtask

  task automatic snapshot(input bit clear, output logic [31:0] words [4]);
    quiet = 1'b1;
    ring_idle(3);
    ring_packet(header(255, 0, 0, clear ? OP_SNAPSHOT_CLEAR : OP_SNAPSHOT, 0));
    ring_expect(reply_dut[0][19] === 1'b1, "snapshot header without done");
    read_holding(words);
    quiet = 1'b0;
  endtask

  task automatic expect_counts(input logic [31:0] words [4], input logic [31:0] counts,
                               input logic flag, input string what);
    if (words[0] !== counts || words[1][0] !== flag || words[2] !== '0 || words[3] !== '0)
      fail($sformatf("%s: holding %h %h %h %h, expected counts %h flag %b", what, words[0], words[1],
                     words[2], words[3], counts, flag));
  endtask

  task automatic ring_random_packet();
    int kind;
    int words;
    logic [31:0] holding [4];
    kind = ring_below(12);
    words = 4;
    if (kind == 9) words = ring_below(4);
    if (kind == 10) words = 5 + ring_below(2);
    case (kind)
      0: ring_packet(header(ring_below(255), ring_below(16), 0, ring_below(8), ring_rand()), words);
      1: ring_packet(header(ring_below(256), ring_below(16), 1, ring_below(8), ring_rand()), words);
      2: ring_packet(header(255, 1 + ring_below(15), 0, ring_below(8), ring_rand()), words);
      3: begin
        int op;
        op = ring_below(5);
        op = (op == 2) ? OP_NONE : (op == 4) ? OP_RESERVED : op;
        ring_packet(header(255, 0, 0, op, ring_below(4) == 0 ? 0 : ring_rand()), words);
      end
      4, 5: read_holding(holding);
      6: ring_packet(header(255, 0, 0, OP_READ, 1 + ring_below(2047)), words);
      7, 8: snapshot(ring_below(2), holding);
      default: ring_packet(header(ring_below(4) == 0 ? 255 : ring_below(256), ring_below(3), 0,
                                  ring_below(5), ring_below(2) ? 0 : ring_rand()), words);
    endcase
    ring_idle(ring_below(3));
  endtask

  task automatic ring_reset(input int cycles);
    logic [31:0] seen_dut, seen_model;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = ring_rand() % 2;
    ring_in_data = ring_rand();
    repeat (cycles - 1) begin
      @(negedge ring_clk);
      ring_checking = 1'b1;
      ring_in_valid = ring_rand() % 2;
      ring_in_data = ring_rand();
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = ring_rand();
  endtask

  // power-up
  function automatic void init_regfile();
    for (int addr = 0; addr < 32; addr++) begin
      instr_t instr;
      instr = random_instr(1'b0);
      instr.sel_n = 3'd0;
      instr.wr0_en = 1'b0;
      instr.wr1_en = 1'b1;
      instr.wr1_src = 1'b1;
      instr.wr1_addr = 6'(addr);
      push_step(instr);
    end
  endfunction

  task automatic power_up();
    logic [31:0] holding [4];
    core_mode = MODE_DIRECTED;
    init_regfile();
    begin
      branch_done[0] = 1'b0;
      fork
        begin
          begin
            core_reset(70);
            directed_drain();
          end
          branch_done[0] = 1'b1;
        end
      join_none
      begin
        ring_reset(9 + int'(75.0 * period_ns / ring_ns));
        snapshot(1'b1, holding);
        expect_counts(holding, '0, 1'b0, "first snapshot after power-up");
      end
      wait (branch_done[0]);
    end
  endtask

  // directed timing of the pipeline
  function automatic instr_t write_imm(input int addr, input logic [31:0] value);
    instr_t instr;
    instr = quiet_instr();
    instr.wr1_en = 1'b1;
    instr.wr1_src = 1'b1;
    instr.wr1_addr = 6'(addr);
    instr.imm = value;
    return instr;
  endfunction

  task automatic test_pass_through();
    for (int from = 0; from < 4; from++) begin
      instr_t load, pass;
      logic [3:0][32:0] pins;
      logic [3:0][32:0] expected;
      logic [32:0] word;
      word = with_parity(core_rand(), core_below(2));
      load = quiet_instr();
      load.expect_in = 4'(1 << from);
      pins = '0;
      pins[from] = word;
      pass = quiet_instr();
      pass.sel_n = 3'(from + 1);
      pass.sel_s = 3'(from + 1);
      pass.sel_e = 3'(from + 1);
      pass.sel_w = 3'(from + 1);
      for (int side = 0; side < 4; side++) expected[side] = word;
      push_step(load, 4'(1 << from), pins);
      push_step(pass, '0, '0, 4'hf, expected);

      // the words hold through idle selects and a stop
      push_step(quiet_instr(), '0, '0, 4'hf, expected);
      push_gap(1 + core_below(4));
      push_step(quiet_instr(), '0, '0, 4'hf, expected);
    end
    directed_drain();
  endtask

  task automatic test_regfile_timing();
    int k, m;
    logic [31:0] first, second, value, result, other;
    instr_t instr;
    logic [3:0][32:0] expected;
    int rot;

    // write in E+1, a read in the cycle of the write returns the old value
    k = core_below(32);
    first = core_rand();
    second = core_rand();
    push_step(write_imm(k, first));
    push_step(quiet_instr());
    push_step(quiet_instr());
    push_step(write_imm(k, second));
    instr = quiet_instr();
    instr.rd_i = 6'(k);
    push_step(instr);
    instr = quiet_instr();
    instr.rd_i = 6'(k);
    instr.sel_n = 3'd5;
    expected = '0;
    expected[NORTH] = with_parity(first, 0);
    push_step(instr, '0, '0, 4'b0001, expected);
    instr = quiet_instr();
    instr.sel_s = 3'd5;
    expected[SOUTH] = with_parity(second, 0);
    push_step(instr, '0, '0, 4'b0011, expected);
    directed_drain();

    // port 0 result written at the end of E+3, seen by a read in E+4
    k = core_below(32);
    m = (k + 1 + core_below(31)) % 32;
    value = core_rand();
    other = core_rand();
    rot = core_below(32);
    push_step(write_imm(k, value));
    push_step(write_imm(m, other));
    push_gap(2);
    instr = quiet_instr();
    instr.rd_a = 6'(k);
    instr.rd_b = 6'(k);
    instr.rd_c = 6'(k);
    instr.rot_a = 5'(rot);
    instr.tt = 8'hf0;
    instr.wr0_en = 1'b1;
    instr.wr0_addr = 6'(m);
    push_step(instr);
    push_step(quiet_instr());
    push_step(quiet_instr());
    instr = quiet_instr();
    instr.rd_i = 6'(m);
    push_step(instr);
    instr = quiet_instr();
    instr.rd_i = 6'(m);
    instr.sel_e = 3'd5;
    expected = '0;
    expected[EAST] = with_parity(other, 0);
    push_step(instr, '0, '0, 4'b0100, expected);
    instr = quiet_instr();
    instr.sel_w = 3'd5;
    expected[WEST] = with_parity(rotate_left(value, rot), 0);
    push_step(instr, '0, '0, 4'b1100, expected);
    directed_drain();

    // the same with stops while the result is in flight
    other = rotate_left(value, rot);
    value = core_rand();
    push_step(write_imm(k, value));
    push_step(quiet_instr());
    push_gap(2);
    instr = quiet_instr();
    instr.rd_a = 6'(k);
    instr.rd_b = 6'(k);
    instr.rd_c = 6'(k);
    instr.rot_b = 5'(rot);
    instr.tt = 8'hcc;
    instr.wr0_en = 1'b1;
    instr.wr0_addr = 6'(m);
    push_step(instr);
    push_gap(1 + core_below(5));
    push_step(quiet_instr());
    push_gap(1 + core_below(5));
    push_step(quiet_instr());
    push_gap(1 + core_below(5));
    instr = quiet_instr();
    instr.rd_i = 6'(m);
    push_step(instr);
    push_gap(1 + core_below(5));
    instr = quiet_instr();
    instr.rd_i = 6'(m);
    instr.sel_n = 3'd5;
    expected = '0;
    expected[NORTH] = with_parity(other, 0);
    push_step(instr, '0, '0, 4'b0001, expected);
    push_gap(1 + core_below(5));
    instr = quiet_instr();
    instr.sel_s = 3'd5;
    expected[SOUTH] = with_parity(rotate_left(value, rot), 0);
    push_step(instr, '0, '0, 4'b0011, expected);
    directed_drain();

    // a general truth table, some operands from above RF_DEPTH
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] a, b, c;
      int ra, rb, rc;
      logic [7:0] table_bits;
      a = core_rand();
      b = core_rand();
      c = core_rand();
      ra = core_below(32);
      rb = core_below(32);
      rc = core_below(32);
      table_bits = 8'(core_rand());
      push_step(write_imm(1, a));
      push_step(write_imm(2, b));
      push_step(write_imm(3, c));
      push_step(quiet_instr());
      instr = quiet_instr();
      instr.rd_a = 6'd1;
      instr.rd_b = 6'd2;
      instr.rd_c = 6'd3;
      if (trial == 3) begin
        instr.rd_a = 6'(DEPTH + core_below(64 - DEPTH));
        a = '0;
      end
      if (trial == 4) begin
        instr.rd_b = 6'(DEPTH + core_below(64 - DEPTH));
        b = '0;
      end
      if (trial == 5) begin
        instr.rd_c = 6'(DEPTH + core_below(64 - DEPTH));
        c = '0;
      end
      instr.rot_a = 5'(ra);
      instr.rot_b = 5'(rb);
      instr.rot_c = 5'(rc);
      instr.tt = table_bits;
      instr.wr0_en = 1'b1;
      instr.wr0_addr = 6'd4;
      push_step(instr);
      repeat (3) push_step(quiet_instr());
      instr = quiet_instr();
      instr.rd_i = 6'd4;
      push_step(instr);
      instr = quiet_instr();
      instr.sel_e = 3'd5;
      result = '0;
      a = rotate_left(a, ra);
      b = rotate_left(b, rb);
      c = rotate_left(c, rc);
      for (int i = 0; i < 32; i++) result[i] = table_bits[{a[i], b[i], c[i]}];
      expected = '0;
      expected[EAST] = with_parity(result, 0);
      push_step(instr, '0, '0, 4'b0100, expected);
      directed_drain();
    end
  endtask

  task automatic test_write_ports();
    int k, m;
    logic [31:0] value, loser, later;
    logic [32:0] word;
    instr_t instr;
    logic [3:0][32:0] pins;
    logic [3:0][32:0] expected;

    // both ports on one entry in one cycle: port 0 wins
    k = core_below(32);
    m = (k + 1 + core_below(31)) % 32;
    value = core_rand();
    loser = core_rand();
    later = core_rand();
    push_step(write_imm(k, value));
    push_step(quiet_instr());
    push_gap(2);
    instr = quiet_instr();
    instr.rd_a = 6'(k);
    instr.rot_a = 5'd0;
    instr.tt = 8'hf0;
    instr.wr0_en = 1'b1;
    instr.wr0_addr = 6'(m);
    push_step(instr);
    push_step(quiet_instr());
    push_step(write_imm(m, loser));
    push_step(quiet_instr());
    instr = quiet_instr();
    instr.rd_i = 6'(m);
    push_step(instr);
    instr = quiet_instr();
    instr.sel_n = 3'd5;
    expected = '0;
    expected[NORTH] = with_parity(value, 0);
    push_step(instr, '0, '0, 4'b0001, expected);

    // a later port 1 write alone replaces it
    push_step(write_imm(m, later));
    push_step(quiet_instr());
    instr = quiet_instr();
    instr.rd_i = 6'(m);
    push_step(instr);
    instr = quiet_instr();
    instr.sel_n = 3'd5;
    expected[NORTH] = with_parity(later, 0);
    push_step(instr, '0, '0, 4'b0001, expected);
    directed_drain();

    // port 1 from the eject register, parity made afresh by the inject read
    word = with_parity(core_rand(), 1);
    instr = quiet_instr();
    instr.expect_in = 4'b1000;
    pins = '0;
    pins[WEST] = word;
    push_step(instr, 4'b1000, pins);
    instr = quiet_instr();
    instr.sel_ej = 3'd4;
    instr.wr1_en = 1'b1;
    instr.wr1_src = 1'b0;
    instr.wr1_addr = 6'(k);
    push_step(instr);
    push_step(quiet_instr());
    instr = quiet_instr();
    instr.rd_i = 6'(k);
    push_step(instr);
    instr = quiet_instr();
    instr.sel_s = 3'd5;
    expected = '0;
    expected[SOUTH] = with_parity(word[31:0], 0);
    push_step(instr, '0, '0, 4'b0010, expected);
    directed_drain();

    // addresses at or above RF_DEPTH read zero and are not written
    value = core_rand();
    push_step(write_imm(k, value));
    push_step(write_imm(DEPTH + k % (64 - DEPTH), core_rand()));
    push_gap(2);
    push_step(quiet_instr());
    instr = quiet_instr();
    instr.rd_i = 6'(DEPTH + k % (64 - DEPTH));
    push_step(instr);
    instr = quiet_instr();
    instr.rd_i = 6'(k);
    instr.sel_e = 3'd5;
    expected = '0;
    expected[EAST] = '0;
    push_step(instr, '0, '0, 4'b0100, expected);
    instr = quiet_instr();
    instr.sel_w = 3'd5;
    expected[WEST] = with_parity(value, 0);
    push_step(instr, '0, '0, 4'b1100, expected);

    // a result written to an address above RF_DEPTH is lost as well
    instr = quiet_instr();
    instr.rd_a = 6'(k);
    instr.tt = 8'h0f;
    instr.wr0_en = 1'b1;
    instr.wr0_addr = 6'(DEPTH + k % (64 - DEPTH));
    push_step(instr);
    push_gap(2);
    repeat (3) push_step(quiet_instr());
    instr = quiet_instr();
    instr.rd_i = 6'(k);
    push_step(instr);
    instr = quiet_instr();
    instr.rd_i = 6'(DEPTH + k % (64 - DEPTH));
    instr.sel_w = 3'd5;
    push_step(instr, '0, '0, 4'b1000, expected);
    instr = quiet_instr();
    instr.sel_n = 3'd5;
    expected[NORTH] = '0;
    push_step(instr, '0, '0, 4'b1001, expected);
    directed_drain();
  endtask

  // a step in the first cycle after reset
  task automatic test_first_step();
    instr_t instr;
    logic [3:0][32:0] pins;
    logic [3:0][32:0] expected;
    logic [32:0] word;
    logic [31:0] value;
    int k;

    k = core_below(32);
    value = core_rand();
    word = with_parity(core_rand(), 0);
    core_mode = MODE_IDLE;
    begin
      branch_done[1] = 1'b0;
      fork
        begin
          core_reset(64);
          branch_done[1] = 1'b1;
        end
      join_none
      begin
        core_wait(2);
        instr = write_imm(k, value);
        instr.expect_in = 4'b0001;
        pins = '0;
        pins[NORTH] = word;
        push_step(instr, 4'b0001, pins);
        instr = quiet_instr();
        instr.sel_e = 3'd1;
        expected = '0;
        expected[EAST] = word;
        push_step(instr, '0, '0, 4'b0100, expected);
        push_step(quiet_instr());
        instr = quiet_instr();
        instr.rd_i = 6'(k);
        push_step(instr);
        instr = quiet_instr();
        instr.sel_w = 3'd5;
        expected[WEST] = with_parity(value, 0);
        push_step(instr, '0, '0, 4'b1100, expected);
        core_mode = MODE_DIRECTED;
      end
      wait (branch_done[1]);
    end
    directed_drain();
  endtask

  task automatic test_pipeline();
    core_mode = MODE_DIRECTED;
    test_first_step();
    test_pass_through();
    test_regfile_timing();
    test_write_ports();
  endtask

  // error counters and the instruction-error flag
  function automatic void push_errors(input int side, input int count, input int good);
    instr_t instr;
    logic [3:0][32:0] pins;
    for (int i = 0; i < count + good; i++) begin
      instr = quiet_instr();
      instr.expect_in = 4'(1 << side);
      pins = '0;
      pins[side] = with_parity(core_rand(), i < count);
      push_step(instr, 4'(1 << side), pins);

      // a bad word on a pin whose expect bit is clear is not counted
      instr = quiet_instr();
      pins[side] = with_parity(core_rand(), 1);
      push_step(instr, 4'(1 << side), pins);
    end
  endfunction

  task automatic test_errors();
    logic [31:0] holding [4];
    logic [31:0] first_head, second_head;
    instr_t instr;
    logic [3:0][32:0] pins;

    core_mode = MODE_DIRECTED;
    snapshot(1'b1, holding);

    // counting per input
    push_errors(NORTH, 4, 2);
    push_errors(SOUTH, 3, 1);
    push_errors(EAST, 2, 3);
    push_errors(WEST, 1, 1);
    directed_drain();
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h01020304, 1'b0, "error counts");

    // saturation at 255
    for (int i = 0; i < 300; i++) begin
      instr = quiet_instr();
      instr.expect_in = 4'hf;
      for (int side = 0; side < 4; side++) pins[side] = with_parity(core_rand(), 1);
      if (i % 7 == 3) pins[i % 4] = with_parity(core_rand(), 0);
      push_step(instr, 4'hf, pins);
      if (i % 50 == 0) push_gap(1 + core_below(3));
    end
    directed_drain();
    snapshot(1'b0, holding);
    expect_counts(holding, 32'hffffffff, 1'b0, "saturated error counts");
    snapshot(1'b1, holding);
    expect_counts(holding, 32'hffffffff, 1'b0, "snapshot and clear");
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h0, 1'b0, "counts after clear");

    // a second request while the first is pending is dropped
    push_errors(NORTH, 5, 0);
    push_errors(EAST, 250, 0);
    directed_drain();
    ring_idle(2);
    clk_hold = 1'b1;
    ring_packet(header(255, 0, 0, OP_SNAPSHOT, 0));
    ring_expect(reply_dut[0][18] === 1'b0, $sformatf("idle node answered busy, header %h", reply_dut[0]));
    ring_packet(header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0));
    ring_expect(reply_dut[0][18] === 1'b1,
                $sformatf("second snapshot not marked busy, header %h", reply_dut[0]));
    ring_idle(2);
    clk_hold = 1'b0;
    read_holding(holding);
    expect_counts(holding, 32'h00fa0005, 1'b0, "first of two snapshots");
    push_errors(EAST, 10, 0);
    directed_drain();
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h00ff0005, 1'b0, "counts kept by a dropped clear");

    // two packets at the minimum spacing with both clocks running: the snapshot and clear
    // behind a snapshot acts exactly when its header comes back without busy
    snapshot(1'b1, holding);
    push_errors(SOUTH, 9, 0);
    directed_drain();
    quiet = 1'b1;
    ring_idle(3);
    ring_packet(header(255, 0, 0, OP_SNAPSHOT, 0));
    first_head = reply_dut[0];
    ring_packet(header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0));
    second_head = reply_dut[0];
    $display("minimum spacing: headers %h %h", first_head, second_head);
    ring_expect(first_head[18] === 1'b0, $sformatf("idle node answered busy, header %h", first_head));
    read_holding(holding);
    expect_counts(holding, 32'h00000900, 1'b0, "first of two snapshots at the minimum spacing");
    snapshot(1'b0, holding);
    if (second_head[18] === 1'b1)
      expect_counts(holding, 32'h00000900, 1'b0, "counts after a snapshot and clear whose header came back busy");
    else
      expect_counts(holding, 32'h0, 1'b0, "counts after a snapshot and clear whose header came back free");
    quiet = 1'b0;

    // reserved bits and invalid select codes set the flag
    for (int which = 0; which < 8; which++) begin
      snapshot(1'b1, holding);
      instr = random_instr(1'b0);
      case (which)
        0: instr.reserved = 15'(1 << core_below(15));
        1: instr.sel_n = 3'(6 + core_below(2));
        2: instr.sel_s = 3'(6 + core_below(2));
        3: instr.sel_e = 3'(6 + core_below(2));
        4: instr.sel_w = 3'(6 + core_below(2));
        5: instr.sel_ej = 3'(6 + core_below(2));
        6: instr.reserved = 15'h4000;
        default: ;
      endcase
      instr.expect_in = '0;
      push_step(instr);
      directed_drain();
      snapshot(1'b0, holding);
      expect_counts(holding, 32'h0, which != 7, "instruction-error flag");
    end

    // a flagged instruction that never executes
    snapshot(1'b1, holding);
    core_mode = MODE_IDLE;
    core_wait(20);
    core_mode = MODE_DIRECTED;
    core_wait(4);
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h0, 1'b0, "flag set by an instruction that did not execute");
  endtask

  // ring framing and routing
  task automatic test_ring();
    logic [31:0] holding [4];
    logic [31:0] head;

    core_mode = MODE_DIRECTED;
    push_errors(SOUTH, 7, 0);
    directed_drain();
    snapshot(1'b0, holding);

    // other clusters, other nodes, done packets
    for (int i = 0; i < 8; i++) begin
      head = header(ring_below(255), ring_below(16), 0, ring_below(8), ring_rand());
      ring_packet(head);
      ring_expect(reply_dut[0] === head, $sformatf("other-cluster header %h left as %h", head, reply_dut[0]));
      head = header(255, 1 + ring_below(15), 0, ring_below(8), ring_rand());
      ring_packet(head);
      ring_expect(reply_dut[0] === (head - 32'h0010_0000),
                  $sformatf("other-node header %h left as %h", head, reply_dut[0]));
      head = header(ring_below(256), ring_below(16), 1, ring_below(8), ring_rand());
      head[18] = ring_rand() % 2;
      ring_packet(head);
      ring_expect(reply_dut[0] === head, $sformatf("done header %h left as %h", head, reply_dut[0]));
    end

    // operations without effect at a tile
    for (int op = 0; op < 8; op++) begin
      if (op == OP_SNAPSHOT || op == OP_SNAPSHOT_CLEAR) continue;
      head = header(255, 0, 0, op, op == OP_READ ? 1 + ring_below(2047) : ring_rand());
      ring_packet(head);
      ring_expect(reply_dut[0] === (head | 32'h0008_0000),
                  $sformatf("addressed header %h left as %h", head, reply_dut[0]));
      if (op == OP_READ)
        for (int i = 1; i < 5; i++)
          ring_expect(reply_dut[i] === '0, $sformatf("read of tile address %h gave %h", head[10:0],
                                                      reply_dut[i]));
    end

    // valid dropped inside a packet: no effect
    for (int words = 0; words < 4; words++) begin
      ring_packet(header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0), words);
      ring_idle(ring_below(2));
      ring_packet(header(255, 0, 0, OP_READ, 0), words);
      ring_idle(ring_below(2));
    end
    read_holding(holding);
    expect_counts(holding, 32'h00000700, 1'b0, "counts after dropped packets");

    // an over-long packet acts and its tail is discarded
    quiet = 1'b1;
    ring_packet(header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0), 5 + ring_below(3));
    read_holding(holding);
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h0, 1'b0, "counts after an over-long clear");
    ring_packet(header(255, 2, 0, OP_READ, 0), 6);
    ring_packet(header(17, 0, 0, OP_READ, 0), 4);

    // a header that arrives with busy set at a free node leaves with the node's own busy bit, and the request acts
    push_errors(NORTH, 5, 0);
    directed_drain();
    head = header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0);
    head[18] = 1'b1;
    ring_packet(head);
    ring_expect(reply_dut[0] === (head & ~32'h0004_0000 | 32'h0008_0000),
                $sformatf("clear header %h sent with busy set to a free node left as %h", head, reply_dut[0]));
    read_holding(holding);
    expect_counts(holding, 32'h00000005, 1'b0, "snapshot of a clear sent with busy set to a free node");
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h0, 1'b0, "counts after a clear sent with busy set to a free node");

    // back-to-back packets with idle data on the bus
    for (int i = 0; i < 40; i++) ring_random_packet();
  endtask

  // resets
  bit traffic_stop = 1'b0;

  task automatic ring_traffic_until();
    while (!traffic_stop) begin
      case (ring_below(3))
        0: ring_packet(header(ring_below(255), ring_below(16), 0, ring_below(8), ring_rand()));
        1: ring_packet(header(255, 0, 0, OP_READ, ring_below(2) ? 0 : ring_rand()));
        default: ring_packet(header(255, 1 + ring_below(15), 0, ring_below(8), ring_rand()));
      endcase
      ring_idle(ring_below(2));
    end
  endtask

  task automatic test_resets();
    logic [31:0] holding [4];
    logic [31:0] earlier [4];
    logic [31:0] seen_dut, seen_model;

    // rst_n alone in mid-traffic, the ring keeps working
    for (int round = 0; round < 2; round++) begin
      core_mode = MODE_RANDOM;
      allow_bad_instr = 1'b1;
      traffic_stop = 1'b0;
      begin
        branch_done[2] = 1'b0;
        fork
          begin
            begin
              core_wait(200 + core_below(200));
              core_reset(64);
              force_step = 1'b1;
              core_wait(300);
              traffic_stop = 1'b1;
            end
            branch_done[2] = 1'b1;
          end
        join_none
        ring_traffic_until();
        wait (branch_done[2]);
      end
    end
    core_mode = MODE_DIRECTED;
    snapshot(1'b0, holding);
    ring_expect(holding[1][1] === 1'b0, "refused bit set after a completed snapshot");

    // a snapshot while the core is in reset is refused
    earlier = holding;
    begin
      branch_done[3] = 1'b0;
      fork
        begin
          core_reset(600);
          branch_done[3] = 1'b1;
        end
      join_none
      begin
        core_wait(10);
        ring_packet(header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0));
        read_holding(holding);
        if (holding[0] !== earlier[0] || holding[1] !== (earlier[1] | 32'h2) || holding[2] !== '0)
          fail($sformatf("refused snapshot: holding %h %h, before %h %h", holding[0], holding[1],
                         earlier[0], earlier[1]));

        // a snapshot open while the core clock is stopped in reset is lowered by a ring reset,
        // which also clears the refused bit
        clk_hold = 1'b1;
        ring_idle(3);
        ring_packet(header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0));
        ring_reset(8);
        ring_packet(header(255, 0, 0, OP_READ, 0));
        ring_expect(reply_dut[0][18] === 1'b0,
                    $sformatf("snapshot open in a stopped core reset still busy after a ring reset, header %h",
                              reply_dut[0]));
        ring_expect(reply_dut[1] === earlier[0] && reply_dut[2] === earlier[1],
                    $sformatf("holding %h %h after a ring reset, expected %h %h", reply_dut[1], reply_dut[2],
                              earlier[0], earlier[1]));
        clk_hold = 1'b0;
      end
      wait (branch_done[3]);
    end
    push_errors(WEST, 2, 1);
    directed_drain();
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h02000000, 1'b0, "snapshot after a refused one");

    // ring_rst_n alone in mid-traffic, the core keeps executing
    core_mode = MODE_RANDOM;
    allow_bad_instr = 1'b0;
    ring_word(1'b1, header(255, 0, 0, OP_READ, 0), seen_dut, seen_model);
    ring_word(1'b1, ring_rand(), seen_dut, seen_model);
    ring_word(1'b1, ring_rand(), seen_dut, seen_model);
    ring_reset(8);
    ring_packet(header(255, 0, 0, OP_READ, ring_below(2) ? 0 : 5));
    ring_expect(reply_dut[0][19] === 1'b1, "first packet after ring reset not taken");
    core_wait(100);
    core_mode = MODE_DIRECTED;
    core_wait(10);

    // a snapshot and clear open at a ring reset completes once and does not replay
    push_errors(NORTH, 6, 0);
    directed_drain();
    snapshot(1'b0, earlier);
    push_errors(NORTH, 2, 0);
    directed_drain();
    quiet = 1'b1;
    ring_idle(1);
    ring_word(1'b1, header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0), seen_dut, seen_model);
    for (int i = 0; i < 4; i++) ring_word(1'b1, ring_rand(), seen_dut, seen_model);
    ring_word(1'b0, '0, seen_dut, seen_model);
    begin
      branch_done[4] = 1'b0;
      fork
        begin
          ring_reset(8);
          branch_done[4] = 1'b1;
        end
      join_none
      begin
        core_wait(40);
        push_errors(NORTH, 3, 0);
      end
      wait (branch_done[4]);
    end
    ring_packet(header(255, 0, 0, OP_READ, 0));
    ring_expect(reply_dut[0][18] === 1'b0, "node busy after ring reset");
    earlier[0][7:0] = earlier[0][7:0] > 8'd253 ? 8'd255 : earlier[0][7:0] + 8'd2;
    for (int i = 0; i < 4; i++)
      ring_expect(reply_dut[i + 1] === earlier[i],
                  $sformatf("holding word %0d after a request open at a ring reset: %h, expected %h", i,
                            reply_dut[i + 1], earlier[i]));
    directed_drain();
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h00000003, 1'b0, "counts after a clear cut by ring reset");

    // a packet sampled at the first edge after ring reset is discarded whole
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0);
    for (int i = 0; i < 4; i++) ring_word(1'b1, ring_rand(), seen_dut, seen_model);
    ring_idle(3);
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h00000003, 1'b0, "counts after a discarded clear");

    // valid held high through a ring reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    repeat (8) ring_word(1'b1, ring_rand(), seen_dut, seen_model);
    ring_rst_n = 1'b1;
    repeat (6) ring_word(1'b1, header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0), seen_dut, seen_model);
    ring_idle(1);
    snapshot(1'b0, holding);
    expect_counts(holding, 32'h00000003, 1'b0, "counts after a ring reset with valid high");

    // a snapshot and clear whose last payload word meets the first ring reset edge is not taken
    push_errors(SOUTH, 4, 0);
    directed_drain();
    snapshot(1'b0, earlier);
    quiet = 1'b1;
    ring_idle(1);
    ring_word(1'b1, header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0), seen_dut, seen_model);
    for (int i = 0; i < 3; i++) ring_word(1'b1, ring_rand(), seen_dut, seen_model);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = ring_rand();
    repeat (7) ring_word(1'b0, '0, seen_dut, seen_model);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(2);
    snapshot(1'b0, holding);
    expect_counts(holding, earlier[0], earlier[1][0], "counts after a clear cut at its last word by a ring reset");

    // a snapshot and clear held in the crossing by a stopped core clock through a ring reset
    // of the minimum length: it completes whole once the clock restarts, and a snapshot sent
    // after the reset is dropped. The clock stops after 0 to 5 core edges.
    for (int hold = 0; hold < 6; hold++) begin
      push_errors(EAST, 2 + hold, 0);
      directed_drain();
      snapshot(1'b0, earlier);
      quiet = 1'b1;
      ring_idle(1);
      ring_word(1'b1, header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0), seen_dut, seen_model);
      for (int i = 0; i < 4; i++) ring_word(1'b1, ring_rand(), seen_dut, seen_model);
      @(posedge ring_clk);
      repeat (hold) @(posedge clk);
      clk_hold = 1'b1;
      ring_reset(8);
      ring_packet(header(255, 0, 0, OP_SNAPSHOT, 0));
      ring_expect(reply_dut[0][18] === 1'b1,
                  $sformatf("clock stopped after %0d edges: snapshot after the ring reset not marked busy, header %h",
                            hold, reply_dut[0]));
      ring_idle(2);
      clk_hold = 1'b0;
      core_wait(4);
      read_holding(holding);
      expect_counts(holding, earlier[0], earlier[1][0],
                    $sformatf("clock stopped after %0d edges: snapshot and clear held through a ring reset", hold));
      snapshot(1'b0, holding);
      expect_counts(holding, 32'h0, 1'b0,
                    $sformatf("clock stopped after %0d edges: counts after a clear held through a ring reset", hold));
      quiet = 1'b0;
    end

    // a snapshot and clear taken as the core leaves reset, with a ring reset from the next ring
    // edge: the ring still sees the core in reset, but the core carries the request out and
    // the holding register takes the cleared counters
    push_errors(WEST, 5, 0);
    directed_drain();
    snapshot(1'b0, earlier);
    quiet = 1'b1;
    begin
      branch_done[4] = 1'b0;
      fork
        begin
          core_reset(100000);
          branch_done[4] = 1'b1;
        end
      join_none
      core_wait(70);
      ring_word(1'b1, header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0), seen_dut, seen_model);
      for (int i = 0; i < 4; i++) ring_word(1'b1, ring_rand(), seen_dut, seen_model);
      core_reset_left = 0;
      ring_reset(8);
      wait (branch_done[4]);
    end
    ring_idle(2);
    read_holding(holding);
    expect_counts(holding, 32'h0, 1'b0, "snapshot and clear taken as the core leaves reset, cut by a ring reset");
    quiet = 1'b0;

    // both together in mid-traffic, accesses in the first allowed cycles
    core_mode = MODE_RANDOM;
    allow_bad_instr = 1'b1;
    traffic_stop = 1'b0;
    begin
      branch_done[5] = 1'b0;
      fork
        begin
          begin
            core_wait(150);
            traffic_stop = 1'b1;
          end
          branch_done[5] = 1'b1;
        end
      join_none
      ring_traffic_until();
      wait (branch_done[5]);
    end
    begin
      branch_done[6] = 1'b0;
      fork
        begin
          begin
            core_reset(64);
            force_step = 1'b1;
          end
          branch_done[6] = 1'b1;
        end
      join_none
      ring_reset(8);
      wait (branch_done[6]);
    end
    ring_packet(header(255, 0, 0, OP_SNAPSHOT_CLEAR, 0));
    ring_expect(reply_dut[0][19] === 1'b1, "first packet after both resets not taken");
    core_wait(200);
    core_mode = MODE_DIRECTED;
    core_wait(4);
    snapshot(1'b0, holding);
  endtask

  // random streams
  task automatic test_random(input int cycles);
    core_mode = MODE_RANDOM;
    allow_bad_instr = 1'b1;
    traffic_stop = 1'b0;
    begin
      branch_done[7] = 1'b0;
      fork
        begin
          begin
            core_wait(cycles);
            traffic_stop = 1'b1;
          end
          branch_done[7] = 1'b1;
        end
      join_none
      while (!traffic_stop) ring_random_packet();
      wait (branch_done[7]);
    end
    core_mode = MODE_DIRECTED;
    core_wait(4);
  endtask

  initial begin
    #3ps;
    power_up();
    case (test)
      "pipeline": test_pipeline();
      "errors": test_errors();
      "ring": test_ring();
      "resets": test_resets();
      "random": test_random(random_cycles);
      "workload": begin
        peak = 1'b1;
        bad_parity_pct = 0;
        gap_pct = 0;
        allow_bad_instr = 1'b0;
        test_random(random_cycles);
      end
      "all": begin
        test_pipeline();
        test_errors();
        test_ring();
        test_resets();
        test_random(random_cycles);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    core_wait(8);
    ring_idle(4);
    $display("steps %0d, core cycles %0d, ring cycles %0d", steps_issued, core_cycle, ring_cycle);
    finish_bench();
  end

endmodule
