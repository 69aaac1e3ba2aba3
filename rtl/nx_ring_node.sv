module nx_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [31:0] error_counts,
  input  logic        instr_error,
  output logic        clear
);

  localparam logic [2:0] OP_SNAPSHOT = 3'd5;
  localparam logic [2:0] OP_SNAPSHOT_CLEAR = 3'd6;

  logic         busy;
  logic         header_busy;
  logic         addressed;
  logic [2:0]   op;
  logic [10:0]  addr;
  logic [1:0]   word;
  logic [31:0]  read_word;
  logic         command;
  logic [127:0] payload;

  nx_ring_frame #(
    .CONTROLLER (1'b0),
    .CAPTURE    (1'b0)
  ) u_frame (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .busy        (busy),
    .header_busy (header_busy),
    .addressed   (addressed),
    .op          (op),
    .addr        (addr),
    .word        (word),
    .read_word   (read_word),
    .command     (command),
    .payload     (payload)
  );

  // snapshot crossing, the request carries the clear bit
  logic        snapshot;
  logic        req;
  logic        req_clear;
  logic        ack;
  logic        ack_refused;
  logic [32:0] ack_data;
  logic        complete;
  logic        complete_refused;

  logic        core_reset_n;

  assign snapshot = command && !header_busy && (op == OP_SNAPSHOT || op == OP_SNAPSHOT_CLEAR);

  nx_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  nx_cross_send #(.WIDTH(1)) u_send (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_in_reset    (!core_reset_n),
    .start            (snapshot),
    .start_data       (op == OP_SNAPSHOT_CLEAR),
    .busy             (busy),
    .req              (req),
    .req_data         (req_clear),
    .ack              (ack),
    .ack_refused      (ack_refused),
    .complete         (complete),
    .complete_refused (complete_refused)
  );

  // core side, answered in the cycle it is seen
  logic core_start;

  nx_cross_recv #(.WIDTH(33)) u_recv (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .start          (core_start),
    .finish         (core_start),
    .finish_refused (1'b0),
    .finish_data    ({instr_error, error_counts}),
    .ack            (ack),
    .ack_refused    (ack_refused),
    .ack_data       (ack_data)
  );

  assign clear = core_start & req_clear;

  // holding register
  logic [32:0] holding;
  logic        refused;

  always_ff @(posedge ring_clk) begin
    if (complete && !complete_refused) begin
      holding <= ack_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (complete) begin
      refused <= complete_refused;
    end
  end

  // register read, address 0 only
  always_comb begin
    read_word = 32'd0;
    if (addr == 11'd0) begin
      case (word)
        2'd0: read_word = holding[31:0];
        2'd1: read_word = {30'd0, refused, holding[32]};
        default: read_word = 32'd0;
      endcase
    end
  end

endmodule
