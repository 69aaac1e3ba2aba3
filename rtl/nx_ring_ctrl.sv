module nx_ring_ctrl (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [31:0]       ring_out_data,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              set_run_enable,
  output logic              set_last_step,
  output logic              sram_access,
  output logic [7:0]        request_value,
  input  logic              refused,
  input  logic [17:0]       sequencer_snapshot,

  output logic [7:0]        sram_select,
  output logic              sram_write,
  output logic [7:0]        sram_address,
  output logic [127:0]      sram_data,
  input  logic [7:0][31:0]  read_words
);

  localparam logic [2:0] OP_REGISTER_WRITE = 3'd1;
  localparam logic [2:0] OP_SRAM_WRITE = 3'd3;
  localparam logic [2:0] OP_SRAM_READ = 3'd4;
  localparam logic [2:0] OP_SNAPSHOT = 3'd5;
  localparam logic [2:0] OP_SNAPSHOT_CLEAR = 3'd6;

  localparam logic [10:0] REG_STATUS = 11'd0;
  localparam logic [10:0] REG_COMMAND = 11'd1;
  localparam logic [10:0] REG_RUN_ENABLE = 11'd2;
  localparam logic [10:0] REG_LAST_STEP = 11'd3;
  localparam logic [10:0] REG_HOLDING = 11'd4;

  localparam logic [1:0] OUTCOME_NONE = 2'd0;
  localparam logic [1:0] OUTCOME_BUSY = 2'd1;
  localparam logic [1:0] OUTCOME_DONE = 2'd2;
  localparam logic [1:0] OUTCOME_REFUSED = 2'd3;

  // request kinds carried by the crossing
  localparam logic [2:0] KIND_SRAM_WRITE = 3'd0;
  localparam logic [2:0] KIND_SRAM_READ = 3'd1;
  localparam logic [2:0] KIND_SNAPSHOT = 3'd2;
  localparam logic [2:0] KIND_RUN_ENABLE = 3'd3;
  localparam logic [2:0] KIND_LAST_STEP = 3'd4;

  localparam int REQUEST_WIDTH = 3 + 3 + 8 + 128;

  logic                     addressed;
  logic [2:0]               op;
  logic [10:0]              addr;
  logic [1:0]               word;
  logic [31:0]              read_word;
  logic                     header_busy;
  logic                     command;
  logic [127:0]             payload;

  logic                     crossing_op;
  logic [2:0]               kind;
  logic                     request_start;
  logic                     dropped;
  logic                     clear_sticky;

  logic                     cross_busy;
  logic                     cross_req;
  logic [REQUEST_WIDTH-1:0] held_request;
  logic                     cross_ack;
  logic                     cross_ack_refused;
  logic [127:0]             ack_data;
  logic                     complete;
  logic                     complete_refused;

  logic [1:0]               outcome;
  logic                     sticky_refused;
  logic                     core_reset_n;
  logic [31:0]              status;
  logic [127:0]             holding;
  logic [2:0]               held_kind;

  logic                     core_start;
  logic [2:0]               core_index;
  logic                     core_sram;
  logic                     finish;
  logic                     finish_refused;
  logic [127:0]             finish_data;
  logic                     finish_done;
  logic                     finish_refusal;
  logic [1:0]               read_stage;
  logic [3:0]               read_part;
  logic                     collect_clk;
  logic [95:0]              read_collected;

  // ring node 0
  nx_ring_frame #(
    .CONTROLLER (1'b1),
    .CAPTURE    (1'b1)
  ) u_frame (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .busy        (cross_busy),
    .header_busy (header_busy),
    .addressed   (addressed),
    .op          (op),
    .addr        (addr),
    .word        (word),
    .read_word   (read_word),
    .command     (command),
    .payload     (payload)
  );

  command_is_addressed: assert property (
    @(posedge ring_clk) disable iff (ring_rst_n !== 1'b1) command |-> addressed);

  // request decode
  always_comb begin
    crossing_op = 1'b0;
    kind = KIND_SNAPSHOT;
    case (op)
      OP_REGISTER_WRITE: begin
        crossing_op = addr == REG_RUN_ENABLE || addr == REG_LAST_STEP;
        kind = (addr == REG_RUN_ENABLE) ? KIND_RUN_ENABLE : KIND_LAST_STEP;
      end
      OP_SRAM_WRITE: begin
        crossing_op = 1'b1;
        kind = KIND_SRAM_WRITE;
      end
      OP_SRAM_READ: begin
        crossing_op = 1'b1;
        kind = KIND_SRAM_READ;
      end
      OP_SNAPSHOT, OP_SNAPSHOT_CLEAR: begin
        crossing_op = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign request_start = command && crossing_op && !header_busy;
  assign dropped = command && crossing_op && header_busy;
  assign clear_sticky = command && op == OP_REGISTER_WRITE && addr == REG_COMMAND && payload[0];

  // crossing, ring side
  nx_cross_send #(
    .WIDTH (REQUEST_WIDTH)
  ) u_cross_send (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_in_reset    (!core_reset_n),
    .start            (request_start),
    .start_data       ({kind, addr, payload}),
    .busy             (cross_busy),
    .req              (cross_req),
    .req_data         (held_request),
    .ack              (cross_ack),
    .ack_refused      (cross_ack_refused),
    .complete         (complete),
    .complete_refused (complete_refused)
  );

  // status
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      outcome <= OUTCOME_NONE;
      sticky_refused <= 1'b0;
    end else begin
      if (request_start) begin
        outcome <= OUTCOME_BUSY;
      end else if (complete) begin
        outcome <= complete_refused ? OUTCOME_REFUSED : OUTCOME_DONE;
      end
      if (dropped || (complete && complete_refused)) begin
        sticky_refused <= 1'b1;
      end else if (clear_sticky) begin
        sticky_refused <= 1'b0;
      end
    end
  end

  nx_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  assign status = {28'd0, !core_reset_n, sticky_refused, outcome};

  // holding register
  assign held_kind = held_request[REQUEST_WIDTH-1 -: 3];

  always_ff @(posedge ring_clk) begin
    if (complete && !complete_refused && (held_kind == KIND_SRAM_READ || held_kind == KIND_SNAPSHOT)) begin
      holding <= ack_data;
    end
  end

  // register read
  always_comb begin
    read_word = 32'd0;
    if (addr == REG_STATUS && word == 2'd0) begin
      read_word = status;
    end else if (addr == REG_HOLDING) begin
      read_word = holding[32 * word +: 32];
    end
  end

  // crossing, core side
  nx_cross_recv #(
    .WIDTH (128)
  ) u_cross_recv (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req            (cross_req),
    .start          (core_start),
    .finish         (finish),
    .finish_refused (finish_refused),
    .finish_data    (finish_data),
    .ack            (cross_ack),
    .ack_refused    (cross_ack_refused),
    .ack_data       (ack_data)
  );

  // The held request stays unchanged until the acknowledge has fallen, so
  // the core reads it directly once start has been seen.
  assign core_index = held_request[138:136];
  assign sram_address = held_request[135:128];
  assign sram_data = held_request[127:0];
  assign request_value = held_request[7:0];
  assign sram_write = held_kind == KIND_SRAM_WRITE;
  assign core_sram = held_kind == KIND_SRAM_WRITE || held_kind == KIND_SRAM_READ;

  assign set_run_enable = core_start && held_kind == KIND_RUN_ENABLE;
  assign set_last_step = core_start && held_kind == KIND_LAST_STEP;
  assign sram_access = core_start && core_sram;

  // A write is acknowledged as the fetch unit loads it, because from then on a
  // core reset can no longer stop it. A read reaches the SRAM output three
  // cycles after start, past the select, fetch address and SRAM registers.
  // The fetch unit registers one quarter a cycle from then on, and the word
  // is taken 32 bits a cycle a cycle later, so it returns four cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_done <= 1'b0;
      finish_refusal <= 1'b0;
      sram_select <= 8'd0;
      read_stage <= 2'd0;
      read_part <= 4'd0;
    end else begin
      finish_done <= core_start && !core_sram && !refused;
      finish_refusal <= core_start && refused;
      sram_select <= (core_start && core_sram && !refused) ? 8'd1 << core_index : 8'd0;
      read_stage <= {read_stage[0], |sram_select && !sram_write};
      read_part <= {read_part[2:0], read_stage[1]};
    end
  end

  // read word collection
  nx_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (|read_part[2:0]),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    read_collected <= {read_words[core_index], read_collected[95:32]};
  end

  assign finish = finish_done || finish_refusal || (|sram_select && sram_write) || read_part[3];
  assign finish_refused = finish_refusal;
  assign finish_data = read_part[3] ? {read_words[core_index], read_collected} : {110'd0, sequencer_snapshot};

endmodule
