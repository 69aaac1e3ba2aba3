module nx_cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 12;
  localparam int RF_ENTRIES = 48;
  localparam int NODE_ROW [8] = '{0, 1, 1, 0, 0, 1, 1, 0};
  localparam int MAX_ERRORS = 30;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_REG_WRITE = 3'd1;
  localparam logic [2:0] OP_REG_READ = 3'd2;
  localparam logic [2:0] OP_SRAM_WRITE = 3'd3;
  localparam logic [2:0] OP_SRAM_READ = 3'd4;
  localparam logic [2:0] OP_SNAPSHOT = 3'd5;
  localparam logic [2:0] OP_SNAPSHOT_CLEAR = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  localparam logic [1:0] OUT_NONE = 2'd0;
  localparam logic [1:0] OUT_BUSY = 2'd1;
  localparam logic [1:0] OUT_DONE = 2'd2;
  localparam logic [1:0] OUT_REFUSED = 2'd3;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real ring_ns = 8.0;
  longint unsigned watchdog_ns = 400000;

  // stimulus
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        seq_run = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic        scan_ring_in = 1'b0;
  logic [32:0] link_in [LINKS];
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;

  wire [32:0] dut_out [LINKS];
  wire [32:0] model_out [LINKS];
  wire        dut_ring_valid, model_ring_valid;
  wire [31:0] dut_ring_data, model_ring_data;
  wire [15:0] dut_scan_out, model_scan_out;
  wire        dut_scan_ring_out, model_scan_ring_out;

  initial for (int i = 0; i < LINKS; i++) link_in[i] = '0;

  // link order: n0 to n3, s0 to s3, e0, e1, w0, w1
  nx_cluster dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .seq_run(seq_run),
    .link_n0_in(link_in[0]), .link_n1_in(link_in[1]), .link_n2_in(link_in[2]), .link_n3_in(link_in[3]),
    .link_s0_in(link_in[4]), .link_s1_in(link_in[5]), .link_s2_in(link_in[6]), .link_s3_in(link_in[7]),
    .link_e0_in(link_in[8]), .link_e1_in(link_in[9]), .link_w0_in(link_in[10]), .link_w1_in(link_in[11]),
    .link_n0_out(dut_out[0]), .link_n1_out(dut_out[1]), .link_n2_out(dut_out[2]), .link_n3_out(dut_out[3]),
    .link_s0_out(dut_out[4]), .link_s1_out(dut_out[5]), .link_s2_out(dut_out[6]), .link_s3_out(dut_out[7]),
    .link_e0_out(dut_out[8]), .link_e1_out(dut_out[9]), .link_w0_out(dut_out[10]), .link_w1_out(dut_out[11]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(dut_ring_valid), .ring_out_data(dut_ring_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(dut_scan_out),
    .scan_ring_in(scan_ring_in), .scan_ring_out(dut_scan_ring_out)
  );

  nx_cluster_model model (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .seq_run(seq_run),
    .link_n0_in(link_in[0]), .link_n1_in(link_in[1]), .link_n2_in(link_in[2]), .link_n3_in(link_in[3]),
    .link_s0_in(link_in[4]), .link_s1_in(link_in[5]), .link_s2_in(link_in[6]), .link_s3_in(link_in[7]),
    .link_e0_in(link_in[8]), .link_e1_in(link_in[9]), .link_w0_in(link_in[10]), .link_w1_in(link_in[11]),
    .link_n0_out(model_out[0]), .link_n1_out(model_out[1]), .link_n2_out(model_out[2]), .link_n3_out(model_out[3]),
    .link_s0_out(model_out[4]), .link_s1_out(model_out[5]), .link_s2_out(model_out[6]), .link_s3_out(model_out[7]),
    .link_e0_out(model_out[8]), .link_e1_out(model_out[9]), .link_w0_out(model_out[10]), .link_w1_out(model_out[11]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(model_ring_valid), .ring_out_data(model_ring_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(model_scan_out),
    .scan_ring_in(scan_ring_in), .scan_ring_out(model_scan_ring_out)
  );

  function automatic string link_name(input int i);
    string names [LINKS] = '{"link_n0_out", "link_n1_out", "link_n2_out", "link_n3_out",
                             "link_s0_out", "link_s1_out", "link_s2_out", "link_s3_out",
                             "link_e0_out", "link_e1_out", "link_w0_out", "link_w1_out"};
    return names[i];
  endfunction

  // errors
  int errors = 0;
  string first_error = "";

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL %0d mismatches, first: %s", errors, first_error);
    end
    $finish;
  endtask

  function automatic void mismatch(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= MAX_ERRORS) $display("MISMATCH t=%0t %s", $time, text);
  endfunction

  always @(errors) if (errors >= MAX_ERRORS) finish_bench();

  // random numbers, own generator so that every simulator sees the same stream
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // clocks
  int clock_high_ps, clock_low_ps, ring_high_ps, ring_low_ps, ring_phase_ps;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    repeat (4) void'(random32());
    clock_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clock_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clock_high_ps;
    ring_high_ps = $rtoi(ring_ns * 1000.0 + 0.5) / 2;
    ring_low_ps = $rtoi(ring_ns * 1000.0 + 0.5) - ring_high_ps;
    ring_phase_ps = 1 + random_below($rtoi(ring_ns * 1000.0));
  end

  bit hold_clock = 0;

  initial begin
    #1ps;
    forever begin
      #(clock_low_ps * 1ps) clk = !hold_clock;
      #(clock_high_ps * 1ps) clk = 1'b0;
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
    #1ps;
    #(watchdog_ns * 1ns);
    mismatch("watchdog: the test did not finish");
    finish_bench();
  end

  // link drive and check, every core cycle
  bit     drive_links = 0;
  bit     check_links = 0;
  int     odd_parity_rate = 8;
  longint core_cycle = 0;

  bit     measuring = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint window_steps = 0;
  realtime window_first_ns, window_last_ns;
  logic [32:0] previous_out [LINKS];

  function automatic logic [32:0] random_link_word();
    logic [31:0] data = random32();
    logic parity = ^data;
    if (random_below(odd_parity_rate) == 0) parity = ~parity;
    return {parity, data};
  endfunction

  always @(negedge clk) begin
    bit changed;
    changed = 0;
    core_cycle++;
    if (check_links)
      for (int i = 0; i < LINKS; i++)
        if (dut_out[i] !== model_out[i])
          mismatch($sformatf("core cycle %0d %s expected %h seen %h", core_cycle, link_name(i),
                             model_out[i], dut_out[i]));
    for (int i = 0; i < LINKS; i++) if (model_out[i] !== previous_out[i]) changed = 1;
    if (measuring && changed) begin
      if (window_first < 0) begin
        window_first = core_cycle;
        window_first_ns = $realtime;
      end
      window_last = core_cycle;
      window_last_ns = $realtime;
      window_steps++;
    end
    previous_out = model_out;
    if (drive_links)
      for (int i = 0; i < LINKS; i++) link_in[i] <= random_link_word();
  end

  // ring drive
  typedef struct {
    logic        valid;
    logic [31:0] data;
    bit          strict;
    logic        reset_n;
    bit          mark;
  } ring_word_t;

  ring_word_t ring_queue [$];
  logic       ring_reset_level = 1'b0;
  bit         check_ring = 0;
  bit         strict_history [16];
  longint     ring_cycle = 0;
  event       marked_word_driven;

  initial for (int i = 0; i < 16; i++) strict_history[i] = 1;

  always @(negedge ring_clk) begin
    ring_word_t word;
    ring_cycle++;
    if (check_ring) begin
      if (dut_ring_valid !== model_ring_valid)
        mismatch($sformatf("ring cycle %0d ring_out_valid expected %b seen %b", ring_cycle,
                           model_ring_valid, dut_ring_valid));
      else if (strict_history[8] && dut_ring_data !== model_ring_data)
        mismatch($sformatf("ring cycle %0d ring_out_data expected %h seen %h", ring_cycle,
                           model_ring_data, dut_ring_data));
    end
    if (ring_queue.size() != 0) begin
      word = ring_queue.pop_front();
      ring_reset_level = word.reset_n;
    end else begin
      word = '{valid: 1'b0, data: 32'd0, strict: 1, reset_n: ring_reset_level, mark: 0};
    end
    for (int i = 15; i > 0; i--) strict_history[i] = strict_history[i - 1];
    strict_history[0] = word.strict;
    ring_rst_n <= word.reset_n;
    ring_in_valid <= word.valid;
    ring_in_data <= word.valid ? word.data : random32();
    if (word.mark) ->marked_word_driven;
  end

  task automatic ring_push(input logic valid, input logic [31:0] data, input bit strict = 1,
                           input bit mark = 0);
    ring_queue.push_back('{valid: valid, data: data, strict: strict, reset_n: 1'b1, mark: mark});
  endtask

  task automatic ring_idle(input int count);
    for (int i = 0; i < count; i++) ring_push(1'b0, 32'd0);
  endtask

  // a ring reset of the given length, queued behind the words already waiting
  task automatic ring_queue_reset(input int length);
    for (int i = 0; i < length; i++)
      ring_queue.push_back('{valid: 1'b0, data: 32'd0, strict: 1, reset_n: 1'b0, mark: 0});
    ring_queue.push_back('{valid: 1'b0, data: 32'd0, strict: 1, reset_n: 1'b1, mark: 0});
  endtask

  task automatic ring_wait_sent();
    while (ring_queue.size() != 0) @(negedge ring_clk);
  endtask

  function automatic logic [31:0] header(input logic [7:0] cluster_hop, input logic [3:0] node_hop,
                                         input logic [2:0] op, input logic [10:0] addr);
    return {cluster_hop, node_hop, 1'b0, 1'b0, op, 4'd0, addr};
  endfunction

  // ring receive
  typedef struct {
    int          count;
    logic [31:0] word [8];
    longint      cycle;
  } packet_t;

  packet_t dut_packets [$];
  packet_t model_packets [$];
  packet_t dut_current, model_current;

  initial begin
    dut_current.count = 0;
    model_current.count = 0;
  end

  always @(negedge ring_clk) begin
    if (dut_ring_valid === 1'b1) begin
      if (dut_current.count == 0) dut_current.cycle = ring_cycle;
      if (dut_current.count < 8) dut_current.word[dut_current.count] = dut_ring_data;
      dut_current.count++;
    end else if (dut_current.count != 0) begin
      if (check_ring) dut_packets.push_back(dut_current);
      dut_current.count = 0;
    end
    if (model_ring_valid === 1'b1) begin
      if (model_current.count == 0) model_current.cycle = ring_cycle;
      if (model_current.count < 8) model_current.word[model_current.count] = model_ring_data;
      model_current.count++;
    end else if (model_current.count != 0) begin
      if (check_ring) model_packets.push_back(model_current);
      model_current.count = 0;
    end
  end

  task automatic ring_flush();
    ring_wait_sent();
    repeat (14) @(negedge ring_clk);
    if (dut_packets.size() != model_packets.size())
      mismatch($sformatf("ring packets out expected %0d seen %0d", model_packets.size(), dut_packets.size()));
    dut_packets.delete();
    model_packets.delete();
  endtask

  // one packet out and back, compared whole when strict
  task automatic ring_transfer(input logic [31:0] head, input logic [31:0] payload [4], input bit strict,
                               output packet_t dut_packet, output packet_t model_packet);
    int waited = 0;
    ring_flush();
    ring_push(1'b1, head, strict);
    for (int i = 0; i < 4; i++) ring_push(1'b1, payload[i], strict);
    ring_idle(1);
    while ((dut_packets.size() == 0 || model_packets.size() == 0) && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (model_packets.size() == 0) begin
      mismatch($sformatf("model returned no packet for header %h", head));
      model_packet.count = 0;
    end else begin
      model_packet = model_packets.pop_front();
    end
    if (dut_packets.size() == 0) begin
      mismatch($sformatf("no packet returned for header %h", head));
      dut_packet.count = 0;
    end else begin
      dut_packet = dut_packets.pop_front();
    end
    if (dut_packet.count != model_packet.count || dut_packet.cycle != model_packet.cycle)
      mismatch($sformatf("packet %h returned %0d words at ring cycle %0d, expected %0d at %0d", head,
                         dut_packet.count, dut_packet.cycle, model_packet.count, model_packet.cycle));
  endtask

  function automatic logic [31:0] words_of(input logic [127:0] value, input int index);
    return value[index*32+:32];
  endfunction

  // ring controller requests
  logic [31:0] no_payload [4] = '{32'd0, 32'd0, 32'd0, 32'd0};

  task automatic read_status(output logic [31:0] dut_status, output logic [31:0] model_status);
    packet_t dut_packet, model_packet;
    ring_transfer(header(0, 0, OP_REG_READ, 0), no_payload, 0, dut_packet, model_packet);
    dut_status = dut_packet.word[1];
    model_status = model_packet.word[1];
  endtask

  // poll until neither side is busy, then compare the bits in mask
  task automatic poll_status(input logic [31:0] mask, input string what, output logic [31:0] dut_status,
                             output logic [31:0] model_status);
    int polls = 0;
    do begin
      read_status(dut_status, model_status);
      polls++;
    end while ((dut_status[1:0] === OUT_BUSY || model_status[1:0] === OUT_BUSY) && polls < 40);
    if (polls >= 40) mismatch($sformatf("%s: status still busy, expected %h seen %h", what, model_status, dut_status));
    else if ((dut_status & mask) !== (model_status & mask))
      mismatch($sformatf("%s: status expected %h seen %h", what, model_status, dut_status));
  endtask

  task automatic expect_outcome(input logic [31:0] dut_status, input logic [31:0] model_status,
                                input logic [1:0] outcome, input string what);
    if (model_status[1:0] !== outcome)
      mismatch($sformatf("%s: model outcome %0d, the specification gives %0d", what, model_status[1:0], outcome));
    if (dut_status[1:0] !== outcome)
      mismatch($sformatf("%s: outcome expected %0d seen %0d", what, outcome, dut_status[1:0]));
  endtask

  task automatic controller_request(input logic [2:0] op, input logic [10:0] addr, input logic [127:0] data,
                                    input string what, output logic [31:0] dut_status,
                                    output logic [31:0] model_status);
    packet_t dut_packet, model_packet;
    logic [31:0] payload [4];
    for (int i = 0; i < 4; i++) payload[i] = words_of(data, i);
    ring_transfer(header(0, 0, op, addr), payload, 1, dut_packet, model_packet);
    poll_status(32'hffff_ffff, what, dut_status, model_status);
  endtask

  task automatic set_run_enable(input bit value, input logic [1:0] outcome);
    logic [31:0] dut_status, model_status;
    controller_request(OP_REG_WRITE, 11'd2, 128'(value), $sformatf("run enable %0d", value), dut_status,
                       model_status);
    expect_outcome(dut_status, model_status, outcome, $sformatf("run enable %0d", value));
  endtask

  task automatic set_last_step(input logic [7:0] value, input logic [1:0] outcome);
    logic [31:0] dut_status, model_status;
    controller_request(OP_REG_WRITE, 11'd3, 128'(value), $sformatf("last step %0d", value), dut_status,
                       model_status);
    expect_outcome(dut_status, model_status, outcome, $sformatf("last step %0d", value));
  endtask

  task automatic clear_sticky();
    packet_t dut_packet, model_packet;
    logic [31:0] dut_status, model_status;
    ring_transfer(header(0, 0, OP_REG_WRITE, 11'd1), '{32'd1, 32'd0, 32'd0, 32'd0}, 1, dut_packet, model_packet);
    read_status(dut_status, model_status);
    if (dut_status[2] !== 1'b0 || model_status[2] !== 1'b0)
      mismatch($sformatf("sticky refused not cleared, model %h seen %h", model_status, dut_status));
  endtask

  task automatic read_holding(input bit strict, output logic [127:0] dut_value, output logic [127:0] model_value);
    packet_t dut_packet, model_packet;
    ring_transfer(header(0, 0, OP_REG_READ, 11'd4), no_payload, strict, dut_packet, model_packet);
    dut_value = {dut_packet.word[4], dut_packet.word[3], dut_packet.word[2], dut_packet.word[1]};
    model_value = {model_packet.word[4], model_packet.word[3], model_packet.word[2], model_packet.word[1]};
  endtask

  task automatic sram_write(input int index, input int addr, input logic [127:0] data, input logic [1:0] outcome);
    logic [31:0] dut_status, model_status;
    string what = $sformatf("SRAM %0d write at %0d", index, addr);
    controller_request(OP_SRAM_WRITE, {3'(index), 8'(addr)}, data, what, dut_status, model_status);
    expect_outcome(dut_status, model_status, outcome, what);
  endtask

  task automatic sram_read(input int index, input int addr, input logic [1:0] outcome,
                           output logic [127:0] dut_word, output logic [127:0] model_word, input bit strict = 1);
    logic [31:0] dut_status, model_status;
    string what = $sformatf("SRAM %0d read at %0d", index, addr);
    controller_request(OP_SRAM_READ, {3'(index), 8'(addr)}, 128'd0, what, dut_status, model_status);
    expect_outcome(dut_status, model_status, outcome, what);
    read_holding(strict, dut_word, model_word);
  endtask

  task automatic sequencer_snapshot(output logic [127:0] dut_value, output logic [127:0] model_value,
                                    input bit strict = 1);
    logic [31:0] dut_status, model_status;
    controller_request(OP_SNAPSHOT, 11'd0, 128'd0, "sequencer snapshot", dut_status, model_status);
    expect_outcome(dut_status, model_status, OUT_DONE, "sequencer snapshot");
    read_holding(strict, dut_value, model_value);
  endtask

  // tile snapshot at ring node 1 to 8, read back once neither side reports busy
  task automatic tile_snapshot(input int node, input bit clear, output logic [63:0] dut_value,
                               output logic [63:0] model_value);
    packet_t dut_packet, model_packet;
    int polls = 0;
    ring_transfer(header(0, 4'(node), clear ? OP_SNAPSHOT_CLEAR : OP_SNAPSHOT, 0), no_payload, 1,
                  dut_packet, model_packet);
    do begin
      ring_transfer(header(0, 4'(node), OP_REG_READ, 0), no_payload, 0, dut_packet, model_packet);
      polls++;
    end while ((dut_packet.word[0][18] === 1'b1 || model_packet.word[0][18] === 1'b1) && polls < 20);
    dut_value = {dut_packet.word[2], dut_packet.word[1]};
    model_value = {model_packet.word[2], model_packet.word[1]};
    if (polls >= 20)
      mismatch($sformatf("tile node %0d snapshot still busy", node));
    else if (dut_packet.word[0] !== model_packet.word[0] || dut_packet.word[3] !== model_packet.word[3]
             || dut_packet.word[4] !== model_packet.word[4] || dut_value !== model_value)
      mismatch($sformatf("tile node %0d snapshot expected %h %h seen %h %h", node, model_packet.word[0],
                         model_value, dut_packet.word[0], dut_value));
  endtask

  // holding register of a tile read as it stands, with no snapshot before
  task automatic tile_read(input int node, output logic [63:0] dut_value, output logic [63:0] model_value);
    packet_t dut_packet, model_packet;
    ring_transfer(header(0, 4'(node), OP_REG_READ, 0), no_payload, 1, dut_packet, model_packet);
    dut_value = {dut_packet.word[2], dut_packet.word[1]};
    model_value = {model_packet.word[2], model_packet.word[1]};
    if (dut_value !== model_value)
      mismatch($sformatf("tile node %0d holding register expected %h seen %h", node, model_value, dut_value));
  endtask

  task automatic check_tiles(input bit clear);
    logic [63:0] dut_value, model_value;
    for (int node = 1; node <= 8; node++) tile_snapshot(node, clear, dut_value, model_value);
  endtask

  // while running the step counter depends on the crossing latency, so only the other fields are compared
  task automatic check_sequencer(input string what, input bit running = 0);
    logic [127:0] dut_value, model_value;
    logic [127:0] mask = running ? ~128'hff : ~128'h0;
    sequencer_snapshot(dut_value, model_value, !running);
    if ((dut_value & mask) !== (model_value & mask))
      mismatch($sformatf("%s: sequencer snapshot expected %h seen %h", what, model_value[31:0], dut_value[31:0]));
  endtask

  // schedules
  logic [127:0] schedule [8][256];

  typedef struct {
    int  last;
    bit  idle_selects;
    bit  random_expect;
    int  reserved_node;
    int  reserved_step;
    bit  readback;
    bit  carry;
  } schedule_style_t;

  // addresses 48 to 63 lie above every allowed register file depth and read zero
  function automatic logic [5:0] read_address(input int step, input int initialised, input bit carry);
    int limit = carry ? RF_ENTRIES : step < initialised ? step - 1 : initialised;
    if (limit <= 0 || random_below(16) == 0) return 6'(48 + random_below(16));
    return 6'(random_below(limit));
  endfunction

  function automatic logic [2:0] select_code(input int step, input bit idle_allowed);
    int top = step == 0 ? 4 : 5;
    if (idle_allowed && random_below(6) == 0) return 3'd0;
    return 3'(1 + random_below(top));
  endfunction

  // registers written by port 1 in the first steps before any read of them, to keep the
  // register file, which has no reset, out of the compared results, except with carry set,
  // where an earlier schedule has written every entry
  function automatic logic [127:0] random_instruction(input int step, input int last, input bit idle_selects,
                                                      input bit random_expect, input bit carry);
    logic [127:0] instruction = '0;
    int initialised = last + 1 < RF_ENTRIES ? last + 1 : RF_ENTRIES;
    instruction[31:0] = random32();
    instruction[34:32] = select_code(step, idle_selects);
    instruction[37:35] = select_code(step, idle_selects);
    instruction[40:38] = select_code(step, idle_selects);
    instruction[43:41] = select_code(step, idle_selects);
    instruction[46:44] = select_code(step, 1);
    instruction[52:47] = read_address(step, initialised, carry);
    instruction[58:53] = read_address(step, initialised, carry);
    instruction[64:59] = read_address(step, initialised, carry);
    instruction[70:65] = read_address(step, initialised, carry);
    instruction[76:71] = 6'(random_below(64));
    instruction[77] = random_below(4) != 0;
    if (step < initialised) begin
      instruction[83:78] = 6'(step);
      instruction[84] = 1'b1;
      instruction[85] = random_below(2);
    end else begin
      instruction[83:78] = 6'(random_below(64));
      instruction[84] = random_below(2);
      instruction[85] = random_below(2);
    end
    instruction[100:86] = 15'(random32());
    instruction[108:101] = 8'(random32());
    instruction[112:109] = random_expect ? 4'(random32()) : 4'hf;
    return instruction;
  endfunction

  task automatic make_schedule(input schedule_style_t style);
    for (int node = 0; node < 8; node++)
      for (int step = 0; step <= style.last; step++)
        schedule[node][step] = random_instruction(step, style.last, style.idle_selects, style.random_expect,
                                                  style.carry);

    // read back the entry that port 1 wrote two steps earlier and drive it out on the
    // boundary side of the tile, so that every register-file entry reaches a pin (always
    // for the first writes of the emulated cycle, at random for later ones)
    if (style.readback)
      for (int node = 0; node < 8; node++)
        for (int step = 2; step < style.last; step++) begin
          logic [127:0] written = schedule[node][step - 2];
          if (written[84] && written[83:78] < RF_ENTRIES
              && (step < RF_ENTRIES + 2 || random_below(2) == 0)) begin
            schedule[node][step][70:65] = written[83:78];
            if (NODE_ROW[node] == 1) schedule[node][step + 1][34:32] = 3'd5;
            else schedule[node][step + 1][37:35] = 3'd5;
          end
        end

    if (style.reserved_node >= 0) begin
      schedule[style.reserved_node][style.reserved_step][113 + random_below(15)] = 1'b1;
    end
  endtask

  // schedule load, one write every spacing ring cycles with no status poll between
  int load_spacing = 14;

  task automatic load_schedule(input int last, input int first_node = 0, input int nodes = 8,
                               input int first_step = 0);
    logic [31:0] dut_status, model_status;
    for (int step = first_step; step <= last; step++)
      for (int node = first_node; node < first_node + nodes; node++) begin
        ring_push(1'b1, header(0, 0, OP_SRAM_WRITE, {3'(node), 8'(step)}));
        for (int i = 0; i < 4; i++) ring_push(1'b1, words_of(schedule[node][step], i));
        ring_idle(load_spacing - 5);
        while (ring_queue.size() > 64) @(negedge ring_clk);
      end
    ring_flush();
    poll_status(32'hffff_ffff, "schedule load", dut_status, model_status);
    if (dut_status[2] !== 1'b0 || dut_status[1:0] !== OUT_DONE)
      mismatch($sformatf("schedule load: status %h, a write was refused or dropped", dut_status));
  endtask

  // core side helpers
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic set_seq_run(input bit value);
    @(negedge clk);
    seq_run = value;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_reset_level = 1'b0;
    core_wait(80);
    ring_wait(10);
    @(negedge clk);
    rst_n = 1'b1;
    ring_queue_reset(0);
    ring_wait(8);
    core_wait(8);
    check_links = 1;
    check_ring = 1;
  endtask

  task automatic start_running(input int last);
    set_last_step(8'(last), OUT_DONE);
    set_run_enable(1, OUT_DONE);
    set_seq_run(1);
  endtask

  // stop at the end of the emulated cycle, then clear run enable
  task automatic stop_running(input int last);
    set_seq_run(0);
    core_wait(last + 12);
    set_run_enable(0, OUT_DONE);
  endtask

  // workload
  task automatic test_workload();
    schedule_style_t style = '{last: 255, idle_selects: 0, random_expect: 0, reserved_node: -1, reserved_step: 0,
                                 readback: 0, carry: 0};
    logic [31:0] dut_status, model_status;
    int lane_evals;
    power_up();
    make_schedule(style);
    load_schedule(255);
    set_last_step(255, OUT_DONE);
    set_run_enable(1, OUT_DONE);
    drive_links = 1;
    core_wait(4);
    measuring = 1;
    set_seq_run(1);
    core_wait(2 * 256 + 100);
    set_seq_run(0);
    core_wait(256 + 40);
    measuring = 0;
    check_sequencer("after the workload");
    check_tiles(0);
    if (window_first < 0) begin
      mismatch("workload: no link output changed");
    end else if (errors == 0) begin
      lane_evals = int'((256 * window_steps) / (window_last - window_first + 1));
      $display("workload: %0d steps with output changes in %0d core cycles", window_steps,
               window_last - window_first + 1);
      $display("FIGURE lane_evals_per_cycle %0d", lane_evals);
      $display("FIGURE run_start_ns %0.3f", window_first_ns / 1.0ns);
      $display("FIGURE run_end_ns %0.3f", window_last_ns / 1.0ns);
    end
  endtask

  // resets
  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_wait(length);
    rst_n = 1'b1;
  endtask

  task automatic background_packets(input int count);
    for (int i = 0; i < count; i++) begin
      case (random_below(4))
        0: ring_push(1'b1, header(8'(1 + random_below(255)), 4'(random32()), 3'(random32()), 11'(random32())));
        1: ring_push(1'b1, header(0, 4'(9 + random_below(7)), OP_REG_READ, 0));
        2: ring_push(1'b1, header(0, 4'(1 + random_below(8)), OP_NONE, 0));
        default: ring_push(1'b1, {header(0, 4'(random32()), OP_REG_READ, 0)} | 32'h0008_0000);
      endcase
      for (int w = 0; w < 4; w++) ring_push(1'b1, random32());
      ring_idle(1 + random_below(3));
    end
  endtask

  task automatic small_schedule_run(input int last);
    schedule_style_t style = '{last: last, idle_selects: 1, random_expect: 1, reserved_node: -1, reserved_step: 0,
                               readback: 1, carry: 0};
    make_schedule(style);
    load_schedule(last);
    drive_links = 1;
    start_running(last);
  endtask

  task automatic test_reset();
    logic [31:0] dut_status, model_status;
    logic [127:0] dut_word, model_word, before_word;
    logic [63:0] dut_tile, model_tile;
    logic [63:0] held [9];
    schedule_style_t style;
    int last = 47;
    power_up();
    small_schedule_run(last);
    core_wait(200);

    // a port-1 write still pending at a stop is dropped by a core reset. Step 5 and the last
    // step write one entry with different values and step 2 reads it, so a write that
    // survives the reset is seen on the boundary link at step 3.
    stop_running(last);
    style = '{last: 15, idle_selects: 1, random_expect: 1, reserved_node: -1, reserved_step: 0, readback: 1,
              carry: 1};
    make_schedule(style);
    for (int node = 0; node < 8; node++) begin
      logic [5:0] entry = 6'(16 + random_below(RF_ENTRIES - 16));
      logic [31:0] first_value = random32();
      schedule[node][5][85:78] = {2'b11, entry};
      schedule[node][5][31:0] = first_value;
      schedule[node][last][85:78] = {2'b11, entry};
      schedule[node][last][31:0] = ~first_value;
      schedule[node][2][70:65] = entry;
      if (NODE_ROW[node] == 1) schedule[node][3][34:32] = 3'd5;
      else schedule[node][3][37:35] = 3'd5;
    end
    load_schedule(15);
    load_schedule(last, 0, 8, last);
    start_running(last);
    core_wait(2 * (last + 1) + 20);
    set_seq_run(0);
    core_wait(last + 12);
    core_reset_pulse(64);
    core_wait(8);
    start_running(last);
    core_wait(2 * (last + 1) + 20);

    // core reset alone, minimum length, with packets passing
    background_packets(12);
    core_wait(37 + random_below(20));
    core_reset_pulse(64);
    ring_flush();
    core_wait(50);
    read_status(dut_status, model_status);
    if (dut_status !== model_status) mismatch($sformatf("after core reset: status expected %h seen %h", model_status, dut_status));
    check_sequencer("after core reset");
    set_run_enable(1, OUT_REFUSED);
    clear_sticky();

    // seq_run in the first cycle after a core reset, with run enable set before the reset
    set_seq_run(0);
    core_wait(30);
    set_last_step(8'(last), OUT_DONE);
    set_run_enable(1, OUT_DONE);
    @(negedge clk);
    rst_n = 1'b0;
    core_wait(64);
    rst_n = 1'b1;
    core_wait(2);
    seq_run = 1'b1;
    core_wait(300);
    check_sequencer("seq_run at the end of a core reset");
    set_seq_run(0);
    set_last_step(8'(last), OUT_DONE);
    set_run_enable(1, OUT_DONE);
    set_seq_run(1);
    core_wait(150);
    set_seq_run(0);
    core_wait(last + 12);
    check_tiles(0);

    // snapshot and clear, then snapshots held by a stopped core clock through a ring reset,
    // which complete once the clock restarts and load the cleared counters
    for (int node = 1; node <= 8; node++) begin
      tile_snapshot(node, 1, dut_tile, model_tile);
      held[node] = dut_tile;
    end
    ring_flush();
    @(negedge clk);
    hold_clock = 1;
    for (int node = 1; node <= 8; node++) begin
      send_packet(header(0, 4'(node), OP_SNAPSHOT, 0), 128'd0, 4);
      ring_idle(1);
    end
    ring_flush();

    // the nodes are reset at the third ring edge after the marked word lowers the pin, and
    // the core clock restarts after the second edge
    ring_queue.push_back('{valid: 1'b0, data: 32'd0, strict: 1, reset_n: 1'b0, mark: 1});
    ring_queue_reset(7);
    @(marked_word_driven);
    ring_wait(2);
    hold_clock = 0;
    ring_flush();
    ring_wait(10);
    for (int node = 1; node <= 8; node++) begin
      tile_read(node, dut_tile, model_tile);
      if (dut_tile !== 64'd0)
        mismatch($sformatf("tile node %0d holding register after a snapshot open at a ring reset: %h", node,
                           dut_tile));
      held[node] = dut_tile;
    end

    // a request made while the core is in reset is refused, and status shows the reset
    @(negedge clk);
    rst_n = 1'b0;
    ring_wait(2);
    controller_request(OP_REG_WRITE, 11'd3, 128'd7, "last step in core reset", dut_status, model_status);
    expect_outcome(dut_status, model_status, OUT_REFUSED, "last step in core reset");
    read_status(dut_status, model_status);
    if (dut_status[3] !== 1'b1 || model_status[3] !== 1'b1)
      mismatch($sformatf("core reset not shown in status, model %h seen %h", model_status, dut_status));

    // refused tile snapshots set only the refused bit
    for (int node = 1; node <= 8; node++) begin
      tile_snapshot(node, 0, dut_tile, model_tile);
      if (dut_tile !== (held[node] | 64'h2_0000_0000))
        mismatch($sformatf("tile node %0d refused snapshot: holding register %h expected %h", node, dut_tile,
                           held[node] | 64'h2_0000_0000));
    end
    // requests open while the core clock is stopped in reset are lowered by a ring reset, so
    // every node is free after it
    ring_flush();
    @(negedge clk);
    hold_clock = 1;
    for (int node = 0; node <= 8; node++) begin
      send_packet(header(0, 4'(node), OP_SNAPSHOT, 0), 128'd0, 4, 0);
      ring_idle(1);
    end
    ring_queue_reset(8);
    ring_idle(3);
    for (int node = 0; node <= 8; node++) begin
      send_packet(header(0, 4'(node), OP_REG_READ, 0), 128'd0, 4, 0);
      ring_idle(1);
    end
    ring_wait_sent();
    ring_wait(14);
    if (dut_packets.size() < 9) begin
      mismatch($sformatf("reads after a ring reset in a stopped core reset: %0d packets", dut_packets.size()));
    end else begin
      for (int i = dut_packets.size() - 9; i < dut_packets.size(); i++)
        if (dut_packets[i].word[0][18] !== 1'b0)
          mismatch($sformatf("request open in a stopped core reset still busy after a ring reset, header %h",
                             dut_packets[i].word[0]));
    end
    dut_packets.delete();
    model_packets.delete();
    hold_clock = 0;

    @(negedge clk);
    rst_n = 1'b1;
    core_wait(60);
    read_status(dut_status, model_status);
    if (dut_status !== model_status) mismatch($sformatf("after core reset: status expected %h seen %h", model_status, dut_status));
    clear_sticky();
    start_running(last);
    core_wait(100);

    // ring reset alone, minimum length, cutting packets; the core keeps running
    background_packets(6);
    ring_wait(7 + random_below(6));
    ring_queue.delete();
    ring_queue_reset(8);
    ring_flush();
    ring_idle(3);
    ring_flush();
    read_status(dut_status, model_status);
    if (dut_status !== model_status || dut_status[2:0] !== 3'd0)
      mismatch($sformatf("after ring reset: status expected %h seen %h", model_status, dut_status));
    check_sequencer("after ring reset", 1);

    // both resets together, minimum lengths, in mid traffic
    background_packets(8);
    ring_wait(5 + random_below(6));
    ring_queue.delete();
    ring_queue_reset(8);
    @(negedge clk);
    rst_n = 1'b0;
    core_wait(64);
    rst_n = 1'b1;
    ring_flush();
    core_wait(20);
    check_sequencer("after both resets");

    // a packet one ring cycle too early is discarded, one in the first allowed cycle is taken
    set_seq_run(0);
    sram_write(2, 9, 128'h1111_2222_3333_4444_5555_6666_7777_8888, OUT_DONE);
    for (int early = 1; early >= 0; early--) begin
      before_word = early ? 128'h1111_2222_3333_4444_5555_6666_7777_8888 : {4{random32()}};
      ring_flush();
      ring_queue_reset(8);
      ring_idle(early ? 2 : 3);
      ring_push(1'b1, header(0, 0, OP_SRAM_WRITE, {3'd2, 8'd9}));
      for (int i = 0; i < 4; i++) ring_push(1'b1, words_of(before_word ^ 128'hffff, i));
      ring_idle(1);
      ring_flush();
      ring_wait(10);
      sram_read(2, 9, OUT_DONE, dut_word, model_word);
      if (early && dut_word !== 128'h1111_2222_3333_4444_5555_6666_7777_8888)
        mismatch($sformatf("packet before the first allowed ring cycle was not discarded: %h", dut_word));
      if (!early && dut_word !== (before_word ^ 128'hffff))
        mismatch($sformatf("packet in the first allowed ring cycle lost: %h", dut_word));
    end

    // the schedule word overwritten above goes back before the next run, since a
    // random word there would read register-file entries that no step wrote
    load_schedule(last, 2, 1);

    // seq_run in the first cycle after a ring reset starts the sequencer
    start_running(last);
    set_seq_run(0);
    core_wait(last + 12);
    ring_queue_reset(8);
    ring_wait_sent();
    set_seq_run(1);
    core_wait(200);
    check_sequencer("seq_run after ring reset", 1);
    set_seq_run(0);
    core_wait(last + 12);
    check_sequencer("stopped after the reset cases");
    check_tiles(1);

    // a request taken at each node as the core leaves reset, with the node's ring reset from the
    // next ring edge: the ring still sees the core in reset, but the core carries the request
    // out and the holding register takes its response
    for (int node = 0; node <= 8; node++) begin
      logic [127:0] taken_word;
      int low = 0;
      @(negedge clk);
      rst_n = 1'b0;
      core_wait(70);
      ring_flush();
      ring_push(1'b1, node == 0 ? header(0, 0, OP_SRAM_READ, {3'd3, 8'd5}) : header(0, 4'(node), OP_SNAPSHOT, 0), 0);
      for (int i = 1; low < 8; i++) begin
        logic reset_n = i <= node + 1;
        ring_queue.push_back('{valid: i <= 4, data: i <= 4 ? random32() : 32'd0, strict: 0, reset_n: reset_n,
                               mark: i == node + 3});
        if (!reset_n) low++;
      end
      ring_queue_reset(0);
      @(marked_word_driven);
      @(posedge ring_clk);
      @(negedge clk);
      rst_n = 1'b1;
      ring_flush();
      core_wait(20);
      if (node == 0) begin
        read_holding(1, taken_word, model_word);
        sram_read(3, 5, OUT_DONE, dut_word, model_word);
        check_word("SRAM read taken as the core leaves reset and cut by a ring reset", taken_word, dut_word);
      end else begin
        tile_read(node, dut_tile, model_tile);
        if (dut_tile !== 64'd0)
          mismatch($sformatf("tile node %0d snapshot taken as the core leaves reset and cut by a ring reset: %h",
                             node, dut_tile));
      end
    end
    check_tiles(0);
  endtask

  // one SRAM write crossing cut by a reset at each cycle of its transfer
  task automatic test_sweep();
    logic [31:0] dut_status, model_status;
    logic [127:0] dut_word, model_word, previous, written, old_2_17, old_5_17;
    int addr = 17;
    power_up();
    previous = {4{random32()}};
    sram_write(5, addr + 1, ~previous, OUT_DONE);
    sram_write(5, addr, previous, OUT_DONE);
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset < (pass == 0 ? 72 : 12); offset++) begin
        logic [63:0] dut_tile, model_tile;
        logic [127:0] dut_snapshot, model_snapshot;
        // odd or even number of completed requests before the cut one
        for (int i = 0; i <= offset % 2; i++) sequencer_snapshot(dut_snapshot, model_snapshot);
        written = {4{random32()}};
        ring_flush();
        ring_push(1'b1, header(0, 0, OP_SRAM_WRITE, {3'd5, 8'(addr)}));
        for (int i = 0; i < 4; i++) ring_push(1'b1, words_of(written, i), 1, i == 3);
        ring_idle(1);
        @(marked_word_driven);
        if (pass == 0) begin
          core_wait(offset);
          core_reset_pulse(64);
        end else begin
          ring_idle(offset);
          ring_queue_reset(8);
        end
        ring_flush();
        ring_wait(20);
        poll_status(32'hffff_fff0, "status after the cut write", dut_status, model_status);
        clear_sticky();
        sram_read(5, addr, OUT_DONE, dut_word, model_word, 0);
        if (dut_word !== previous && dut_word !== written)
          mismatch($sformatf("reset at %0d of the write: word %h is neither the old %h nor the new %h",
                             offset, dut_word, previous, written));
        if (dut_status[1:0] == OUT_DONE && dut_word !== written && pass == 0)
          mismatch($sformatf("reset at %0d: write reported done but not written", offset));
        if (dut_status[1:0] == OUT_REFUSED && dut_word !== previous)
          mismatch($sformatf("reset at %0d: write reported refused but written", offset));
        if (model_word !== previous && model_word !== written)
          mismatch($sformatf("model: reset at %0d, word %h is neither old nor new", offset, model_word));
        previous = {4{random32()}};
        sram_write(5, addr, previous, OUT_DONE);
      end
    sram_read(5, addr, OUT_DONE, dut_word, model_word);
    if (dut_word !== previous) mismatch($sformatf("final word %h expected %h, a request was replayed", dut_word, previous));
    sram_read(5, addr + 1, OUT_DONE, dut_word, model_word);

    // a write to SRAM 2 at 9 held in the crossing by a stopped core clock, a ring reset of the
    // minimum length, then a write to SRAM 5 at 17. The held write completes once the clock
    // restarts and the later one is dropped. The clock stops after 0 to 6 core edges.
    old_2_17 = {4{random32()}};
    old_5_17 = {4{random32()}};
    sram_write(2, 17, old_2_17, OUT_DONE);
    sram_write(5, 17, old_5_17, OUT_DONE);
    for (int hold = 0; hold < 7; hold++) begin
      logic [127:0] first_word, second_word;
      string what = $sformatf("clock stopped after %0d edges", hold);
      first_word = {4{random32()}};
      second_word = {4{random32()}};
      ring_flush();
      send_packet(header(0, 0, OP_SRAM_WRITE, {3'd2, 8'd9}), first_word, 4, 1, 1);
      ring_idle(1);
      @(marked_word_driven);
      @(posedge ring_clk);
      repeat (hold) @(posedge clk);
      hold_clock = 1;
      ring_queue_reset(8);
      ring_idle(3);
      send_packet(header(0, 0, OP_SRAM_WRITE, {3'd5, 8'd17}), second_word, 4, 0);
      ring_idle(1);
      ring_flush();
      hold_clock = 0;
      core_wait(20);
      poll_status(32'hffff_fffc, $sformatf("%s: status", what), dut_status, model_status);
      if (dut_status[2] !== 1'b1)
        mismatch($sformatf("%s: write after the ring reset not dropped, status %h", what, dut_status));
      clear_sticky();
      sram_read(2, 9, OUT_DONE, dut_word, model_word);
      check_word($sformatf("%s: SRAM 2 word 9", what), dut_word, first_word);
      sram_read(2, 17, OUT_DONE, dut_word, model_word);
      check_word($sformatf("%s: SRAM 2 word 17", what), dut_word, old_2_17);
      sram_read(5, 17, OUT_DONE, dut_word, model_word);
      check_word($sformatf("%s: SRAM 5 word 17", what), dut_word, old_5_17);
    end

    // a write whose last payload word meets the controller's first ring reset edge is not taken
    previous = {4{random32()}};
    sram_write(5, addr, previous, OUT_DONE);
    packet_into_reset(0, header(0, 0, OP_SRAM_WRITE, {3'd5, 8'(addr)}), ~previous);
    ring_idle(3);
    sram_read(5, addr, OUT_DONE, dut_word, model_word);
    check_word("write cut at its last word by a ring reset", dut_word, previous);
  endtask

  task automatic send_packet(input logic [31:0] head, input logic [127:0] data, input int words,
                             input bit strict = 1, input bit mark_last = 0);
    ring_push(1'b1, head, strict);
    for (int i = 0; i < words; i++) ring_push(1'b1, words_of(data, i), strict, mark_last && i == words - 1);
  endtask

  // a packet whose last payload word reaches the given node at the node's first ring reset edge,
  // followed by a ring reset of the minimum length
  task automatic packet_into_reset(input int node, input logic [31:0] head, input logic [127:0] data);
    int low = 0;
    ring_flush();
    ring_push(1'b1, head, 0);
    for (int i = 1; low < 8; i++) begin
      logic reset_n = i <= node;
      ring_queue.push_back('{valid: i <= 4, data: i <= 4 ? words_of(data, i - 1) : 32'd0, strict: 0,
                             reset_n: reset_n, mark: 0});
      if (!reset_n) low++;
    end
    ring_queue_reset(0);
    ring_flush();
  endtask

  // a packet and a register read right behind it, whose header must come back busy
  task automatic request_then_read(input logic [31:0] request_head, input logic [31:0] read_head,
                                   input string what, input bit strict_read = 0);
    packet_t dut_packet, model_packet;
    ring_flush();
    send_packet(request_head, {4{random32()}}, 4);
    ring_idle(1);
    send_packet(read_head, 128'd0, 4, strict_read);
    ring_idle(1);
    ring_wait_sent();
    ring_wait(14);
    if (dut_packets.size() != 2 || model_packets.size() != 2) begin
      mismatch($sformatf("%s: packets returned expected %0d seen %0d", what, model_packets.size(), dut_packets.size()));
    end else begin
      dut_packet = dut_packets[1];
      model_packet = model_packets[1];
      if (model_packet.word[0][18] !== 1'b1)
        mismatch($sformatf("%s: model read header %h not busy", what, model_packet.word[0]));
      if (dut_packet.word[0][18] !== 1'b1)
        mismatch($sformatf("%s: read header right after the request expected busy, seen %h", what,
                           dut_packet.word[0]));
    end
    dut_packets.delete();
    model_packets.delete();
  endtask

  task automatic check_word(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) mismatch($sformatf("%s: expected %h seen %h", what, expected, seen));
  endtask

  task automatic test_review();
    schedule_style_t style;
    logic [31:0] dut_status, model_status;
    logic [127:0] dut_word, model_word, old_word, new_word;
    logic [63:0] dut_tile, model_tile;
    packet_t dut_packet, model_packet;
    logic [63:0] held [9];
    logic [31:0] busy_payload [4];
    int counted = 0;
    int last = 47;
    int reserved_node = random_below(8);
    int invalid_node = (reserved_node + 1 + random_below(7)) % 8;
    power_up();

    // first schedule, with a reserved bit in one tile and an invalid select in another
    style = '{last: last, idle_selects: 1, random_expect: 1, reserved_node: reserved_node,
              reserved_step: random_below(last + 1), readback: 1, carry: 0};
    make_schedule(style);
    schedule[invalid_node][1 + random_below(last)][34 + 3 * random_below(4) -: 3] = 3'(6 + random_below(2));
    load_schedule(last);
    drive_links = 1;
    start_running(last);
    core_wait(100);

    // refused while running
    set_run_enable(0, OUT_REFUSED);
    set_last_step(7, OUT_REFUSED);
    // nothing has loaded the holding register since power-up, so its contents
    // are undefined and only kept from one read to the next
    read_holding(0, old_word, model_word);
    sram_read(3, 4, OUT_REFUSED, dut_word, model_word, 0);
    check_word("holding register after a refused SRAM read", dut_word, old_word);
    sram_write(3, 4, {4{random32()}}, OUT_REFUSED);
    check_sequencer("running", 1);
    read_status(dut_status, model_status);
    if (dut_status[2] !== 1'b1) mismatch($sformatf("sticky refused not set: %h", dut_status));
    clear_sticky();

    // short seq_run pulses in mid emulated cycle
    for (int i = 0; i < 6; i++) begin
      core_wait(random_below(3 * (last + 1)));
      set_seq_run(0);
      core_wait(1 + random_below(4));
      set_seq_run(1);
    end
    set_seq_run(0);
    core_wait(random_below(last));
    set_seq_run(1);
    core_wait(1 + random_below(3));
    set_seq_run(0);
    core_wait(3 * (last + 1));

    // stop and restart with words in flight
    for (int i = 0; i < 8; i++) begin
      set_seq_run(1);
      core_wait(random_below(4 * (last + 1)));
      set_seq_run(0);
      core_wait(1 + random_below(3 * (last + 1)));
    end
    core_wait(last + 12);
    check_sequencer("stopped with run enable set");
    check_tiles(0);
    read_holding(0, dut_word, model_word);
    tile_snapshot(reserved_node + 1, 0, dut_tile, model_tile);
    if (dut_tile[32] !== 1'b1) mismatch($sformatf("reserved bit did not set the instruction-error flag: %h", dut_tile));
    tile_snapshot(invalid_node + 1, 0, dut_tile, model_tile);
    if (dut_tile[32] !== 1'b1) mismatch($sformatf("invalid select did not set the instruction-error flag: %h", dut_tile));

    // snapshot-and-clear packets cut after one to three payload words leave the counters
    for (int node = 1; node <= 8; node++)
      for (int words = 1; words < 4; words++) begin
        send_packet(header(0, 4'(node), OP_SNAPSHOT_CLEAR, 0), {4{random32()}}, words);
        ring_idle(2);
      end
    ring_flush();
    for (int node = 1; node <= 8; node++) begin
      tile_snapshot(node, 0, dut_tile, model_tile);
      held[node] = dut_tile;
      if (model_tile[31:0] != 0) counted++;
    end
    if (counted == 0) mismatch("no tile counted a parity error, the cut packets were not checked");

    // a snapshot-and-clear behind a pending snapshot at the same tile is dropped, with the
    // core clock held to keep the first one pending
    ring_flush();
    @(negedge clk);
    hold_clock = 1;
    for (int node = 1; node <= 8; node++) begin
      send_packet(header(0, 4'(node), OP_SNAPSHOT, 0), 128'd0, 4);
      ring_idle(1);
    end
    for (int node = 1; node <= 8; node++) begin
      send_packet(header(0, 4'(node), OP_SNAPSHOT_CLEAR, 0), 128'd0, 4);
      ring_idle(1);
    end
    ring_wait_sent();
    ring_wait(14);
    if (dut_packets.size() != 16) begin
      mismatch($sformatf("snapshots while pending: packets returned expected 16 seen %0d", dut_packets.size()));
    end else begin
      for (int i = 8; i < 16; i++)
        if (dut_packets[i].word[0][18] !== 1'b1)
          mismatch($sformatf("second snapshot at tile node %0d: header expected busy, seen %h", i - 7,
                             dut_packets[i].word[0]));
    end
    dut_packets.delete();
    model_packets.delete();
    hold_clock = 0;
    core_wait(8);
    ring_wait(8);
    for (int node = 1; node <= 8; node++) begin
      tile_read(node, dut_tile, model_tile);
      if (dut_tile !== held[node])
        mismatch($sformatf("tile node %0d holding register after a dropped snapshot: %h expected %h", node,
                           dut_tile, held[node]));
      tile_snapshot(node, 0, dut_tile, model_tile);
      if (dut_tile !== held[node])
        mismatch($sformatf("tile node %0d counters after a dropped snapshot and clear: %h expected %h", node,
                           dut_tile, held[node]));
    end

    // a snapshot and clear whose last payload word meets the tile's first ring reset edge is
    // not taken
    for (int node = 1; node <= 8; node++) begin
      packet_into_reset(node, header(0, 4'(node), OP_SNAPSHOT_CLEAR, 0), 128'd0);
      ring_idle(3);
      tile_snapshot(node, 0, dut_tile, model_tile);
      if (dut_tile !== held[node])
        mismatch($sformatf("tile node %0d counters after a clear cut at its last word by a ring reset: %h expected %h",
                           node, dut_tile, held[node]));
    end

    // stopped but enabled: the port stays with the sequencer
    set_last_step(7, OUT_REFUSED);
    sram_write(0, 0, {4{random32()}}, OUT_REFUSED);
    clear_sticky();

    // SRAM write racing seq_run with run enable set: refused, and the sequencer starts
    ring_flush();
    send_packet(header(0, 0, OP_SRAM_WRITE, {3'd1, 8'd2}), {4{random32()}}, 4, 1, 1);
    ring_idle(1);
    @(marked_word_driven);
    core_wait(random_below(8));
    seq_run = 1'b1;
    ring_flush();
    poll_status(32'hffff_ffff, "SRAM write as seq_run rises", dut_status, model_status);
    expect_outcome(dut_status, model_status, OUT_REFUSED, "SRAM write as seq_run rises");
    clear_sticky();
    core_wait(2 * (last + 1));

    // a schedule load while the sequencer still runs, first refused, then accepted
    old_word = schedule[6][5];
    style = '{last: last, idle_selects: 1, random_expect: 0, reserved_node: -1, reserved_step: 0, readback: 1,
              carry: 1};
    make_schedule(style);
    for (int step = 0; step < 3; step++) sram_write(6, step, schedule[6][step], OUT_REFUSED);
    set_run_enable(0, OUT_REFUSED);
    set_seq_run(0);
    core_wait(last + 12);
    set_run_enable(0, OUT_DONE);
    for (int step = 0; step <= last; step++)
      for (int node = 0; node < 8; node++) begin
        send_packet(header(0, 0, OP_SRAM_WRITE, {3'(node), 8'(step)}), schedule[node][step], 4);
        ring_idle(load_spacing - 5);
      end
    ring_flush();
    poll_status(32'hffff_ffff, "load after refusals", dut_status, model_status);
    if (dut_status[2:0] !== {1'b1, OUT_DONE})
      mismatch($sformatf("status after a load with refused writes expected sticky and done, seen %h", dut_status));
    clear_sticky();

    // the reload replaced the words
    for (int i = 0; i < 4; i++) begin
      int node = random_below(8);
      int step = random_below(last + 1);
      sram_read(node, step, OUT_DONE, dut_word, model_word);
      check_word($sformatf("SRAM %0d word %0d after reload", node, step), dut_word, schedule[node][step]);
    end

    // a header that arrives with busy set at the free controller leaves with the node's own busy bit, and the
    // write acts
    new_word = {random32(), random32(), random32(), random32()};
    for (int i = 0; i < 4; i++) busy_payload[i] = words_of(new_word, i);
    ring_transfer(header(0, 0, OP_SRAM_WRITE, {3'd2, 8'd230}) | 32'h0004_0000, busy_payload, 1, dut_packet,
                  model_packet);
    if (dut_packet.word[0][18] !== 1'b0)
      mismatch($sformatf("SRAM write sent with busy set to the free controller: header left as %h", dut_packet.word[0]));
    poll_status(32'hffff_ffff, "SRAM write sent with busy set", dut_status, model_status);
    expect_outcome(dut_status, model_status, OUT_DONE, "SRAM write sent with busy set");
    sram_read(2, 230, OUT_DONE, dut_word, model_word);
    check_word("SRAM write sent with busy set", dut_word, new_word);

    // SRAM write as seq_run rises with run enable clear: written, and no start
    new_word = {4{random32()}};
    ring_flush();
    send_packet(header(0, 0, OP_SRAM_WRITE, {3'd7, 8'd200}), new_word, 4, 1, 1);
    ring_idle(1);
    @(marked_word_driven);
    core_wait(random_below(8));
    seq_run = 1'b1;
    ring_flush();
    poll_status(32'hffff_ffff, "SRAM write with run enable clear", dut_status, model_status);
    expect_outcome(dut_status, model_status, OUT_DONE, "SRAM write with run enable clear");
    core_wait(30);
    check_sequencer("seq_run with run enable clear");
    sram_read(7, 200, OUT_DONE, dut_word, model_word);
    check_word("SRAM 7 word 200", dut_word, new_word);
    set_run_enable(1, OUT_REFUSED);
    clear_sticky();
    set_seq_run(0);
    core_wait(4);

    // valid dropped inside a packet, and a word too many after one
    old_word = {4{random32()}};
    sram_write(4, 33, old_word, OUT_DONE);
    for (int words = 0; words < 4; words++) begin
      ring_flush();
      send_packet(header(0, 0, OP_SRAM_WRITE, {3'd4, 8'd33}), ~old_word, words);
      ring_idle(2);
      ring_flush();
    end
    send_packet(header(0, 0, OP_REG_WRITE, 11'd2), 128'd1, 3);
    ring_idle(2);
    ring_flush();
    sram_read(4, 33, OUT_DONE, dut_word, model_word);
    check_word("SRAM word after cut packets", dut_word, old_word);
    check_sequencer("after cut packets");
    new_word = {4{random32()}};
    send_packet(header(0, 0, OP_SRAM_WRITE, {3'd4, 8'd33}), new_word, 4);
    send_packet(header(0, 2, OP_SNAPSHOT, 0), 128'd0, 4);
    ring_idle(2);
    ring_flush();
    poll_status(32'hffff_ffff, "write with a word too many", dut_status, model_status);
    sram_read(4, 33, OUT_DONE, dut_word, model_word);
    check_word("SRAM word after a packet with a word too many", dut_word, new_word);

    // a second request while the first is pending is dropped and counted; the core clock is
    // held meanwhile because no latency of the crossing is specified that would make it pending
    ring_flush();
    @(negedge clk);
    hold_clock = 1;
    send_packet(header(0, 0, OP_SRAM_WRITE, {3'd4, 8'd34}), new_word, 4);
    ring_idle(1);
    send_packet(header(0, 0, OP_SRAM_WRITE, {3'd4, 8'd33}), old_word, 4, 0);
    ring_idle(1);
    ring_flush();
    hold_clock = 0;
    poll_status(32'hffff_fffc, "second request while pending", dut_status, model_status);
    if (dut_status[2] !== 1'b1) mismatch($sformatf("dropped request not counted: %h", dut_status));
    sram_read(4, 33, OUT_DONE, dut_word, model_word);
    check_word("SRAM word after a dropped write", dut_word, new_word);
    sram_read(4, 34, OUT_DONE, dut_word, model_word);
    check_word("SRAM word written before the dropped write", dut_word, new_word);
    clear_sticky();

    // two requests at the minimum spacing with the clocks running: the second acts exactly
    // when its header comes back without busy, at the controller and at three tiles
    old_word = {4{random32()}};
    new_word = {4{random32()}};
    sram_write(4, 40, old_word, OUT_DONE);
    sram_write(4, 41, old_word, OUT_DONE);
    ring_flush();
    send_packet(header(0, 0, OP_SRAM_WRITE, {3'd4, 8'd40}), new_word, 4);
    ring_idle(1);
    send_packet(header(0, 0, OP_SRAM_WRITE, {3'd4, 8'd41}), ~new_word, 4);
    ring_idle(1);
    ring_wait_sent();
    ring_wait(14);
    if (dut_packets.size() != 2) begin
      mismatch($sformatf("writes at the minimum spacing: packets returned expected 2 seen %0d", dut_packets.size()));
    end else begin
      logic [31:0] second_head;
      second_head = dut_packets[1].word[0];
      $display("minimum spacing at the controller: headers %h %h", dut_packets[0].word[0], second_head);
      dut_packets.delete();
      model_packets.delete();
      poll_status(32'hffff_ffff, "writes at the minimum spacing", dut_status, model_status);
      if (dut_status[2] !== second_head[18])
        mismatch($sformatf("writes at the minimum spacing: second header %h, status %h", second_head, dut_status));
      sram_read(4, 40, OUT_DONE, dut_word, model_word);
      check_word("first of two writes at the minimum spacing", dut_word, new_word);
      sram_read(4, 41, OUT_DONE, dut_word, model_word);
      check_word($sformatf("second of two writes at the minimum spacing, header %h", second_head), dut_word,
                 second_head[18] ? old_word : ~new_word);
    end
    dut_packets.delete();
    model_packets.delete();
    clear_sticky();
    for (int node = 1; node <= 8; node += 3) begin
      logic [63:0] before_tile;
      logic second_busy;
      tile_snapshot(node, 0, before_tile, model_tile);
      ring_flush();
      send_packet(header(0, 4'(node), OP_SNAPSHOT, 0), 128'd0, 4);
      ring_idle(1);
      send_packet(header(0, 4'(node), OP_SNAPSHOT_CLEAR, 0), 128'd0, 4);
      ring_idle(1);
      ring_wait_sent();
      ring_wait(14);
      second_busy = dut_packets.size() == 2 ? dut_packets[1].word[0][18] : 1'bx;
      if (node == 1)
        $display("minimum spacing at tile node 1: headers %h %h", dut_packets[0].word[0], dut_packets[1].word[0]);
      dut_packets.delete();
      model_packets.delete();
      tile_snapshot(node, 0, dut_tile, model_tile);
      if (second_busy === 1'b1 && dut_tile !== before_tile)
        mismatch($sformatf("tile node %0d: snapshot and clear marked busy acted, counters %h before %h", node,
                           dut_tile, before_tile));
      if (second_busy === 1'b0 && dut_tile[31:0] !== 32'd0)
        mismatch($sformatf("tile node %0d: snapshot and clear taken left counters %h", node, dut_tile));
      if (second_busy === 1'bx) mismatch($sformatf("tile node %0d: packets at the minimum spacing lost", node));
    end

    // snapshots followed at once by a read of the holding register
    request_then_read(header(0, 0, OP_SNAPSHOT_CLEAR, 0), header(0, 0, OP_REG_READ, 11'd4), "sequencer snapshot");
    poll_status(32'hffff_ffff, "sequencer snapshot", dut_status, model_status);
    read_holding(1, dut_word, model_word);
    // at a tile the read's first word passes before the node captures the response, and still
    // shows the counters from before; two clears make the two responses differ
    for (int node = 1; node <= 8; node++)
      for (int i = 0; i < 2; i++)
        request_then_read(header(0, 4'(node), OP_SNAPSHOT_CLEAR, 0), header(0, 4'(node), OP_REG_READ, 0),
                          $sformatf("tile node %0d snapshot and clear", node), 1);

    // other operations, addresses and routes
    for (int op = 0; op < 8; op++) begin
      ring_transfer(header(0, 0, 3'(op), 11'd5), '{random32(), random32(), random32(), random32()}, 1,
                    dut_packet, model_packet);
      if (op != int'(OP_SRAM_WRITE) && op != int'(OP_SRAM_READ) && op < 5) begin
        ring_transfer(header(0, 4'(1 + random_below(8)), 3'(op), 11'(random32())),
                      '{random32(), random32(), random32(), random32()}, 1, dut_packet, model_packet);
      end
      poll_status(32'hffff_fffb, "other operations", dut_status, model_status);
    end
    for (int addr = 0; addr < 8; addr++) begin
      ring_transfer(header(0, 0, OP_REG_READ, 11'(addr)), no_payload, 1, dut_packet, model_packet);
      ring_transfer(header(0, 0, OP_REG_WRITE, addr == 2 || addr == 3 ? 11'h402 : 11'(addr)),
                    '{32'd0, random32(), random32(), random32()}, 1, dut_packet, model_packet);
    end
    ring_transfer(header(0, 0, OP_REG_READ, 11'h7ff), no_payload, 1, dut_packet, model_packet);
    ring_transfer(header(3, 0, OP_SRAM_WRITE, 0), no_payload, 1, dut_packet, model_packet);
    ring_transfer(header(0, 12, OP_SNAPSHOT, 0), no_payload, 1, dut_packet, model_packet);
    ring_transfer(header(0, 0, OP_SRAM_WRITE, 0) | 32'h0008_0000, no_payload, 1, dut_packet, model_packet);
    ring_transfer(header(255, 2, OP_SNAPSHOT, 0), no_payload, 1, dut_packet, model_packet);
    poll_status(32'hffff_ffff, "after routes", dut_status, model_status);
    clear_sticky();

    // results in flight at a stop are written at their compiled step after the restart
    style = '{last: last, idle_selects: 1, random_expect: 1, reserved_node: -1, reserved_step: 0, readback: 1,
              carry: 1};
    make_schedule(style);
    for (int node = 0; node < 8; node++) begin
      schedule[node][last][77:71] = {1'b1, 6'd3};
      schedule[node][last - 1][77:71] = {1'b1, 6'd4};
      for (int step = 0; step < 3; step++) schedule[node][step][77] = 1'b0;
      schedule[node][2][70:65] = 6'd4;
      schedule[node][3][70:65] = 6'd3;
      schedule[node][3][43:32] = 12'o5555;
      schedule[node][4][43:32] = 12'o5555;
    end
    load_schedule(last);
    start_running(last);
    core_wait(2 * (last + 1) + 5);
    for (int i = 0; i < 3; i++) begin
      set_seq_run(0);
      core_wait(last + 20 + random_below(20));
      set_seq_run(1);
      core_wait(last + 1 + random_below(last + 1));
    end
    set_seq_run(0);
    core_wait(last + 12);
    check_tiles(1);
    check_tiles(0);
    check_sequencer("end of review");
  endtask

  initial begin
    #2ps;
    if (test_name == "workload") watchdog_ns = 400000;
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns, ring_ns);
    if (test_name == "workload") test_workload();
    else if (test_name == "reset") test_reset();
    else if (test_name == "sweep") test_sweep();
    else if (test_name == "review") test_review();
    else mismatch($sformatf("unknown test %s", test_name));
    ring_flush();
    core_wait(20);
    finish_bench();
  end

endmodule
