module nx_ring_frame #(
  parameter bit CONTROLLER = 0,
  parameter bit CAPTURE = 0
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  output logic         out_valid,
  output logic [31:0]  out_data,
  input  logic         busy,
  output logic         header_busy,
  output logic         addressed,
  output logic [2:0]   op,
  output logic [10:0]  addr,
  output logic [1:0]   word,
  input  logic [31:0]  read_word,
  output logic         command,
  output logic [127:0] payload
);

  localparam logic [2:0] OP_REGISTER_READ = 3'd2;

  typedef enum logic [1:0] {
    DISCARDING,
    IDLE,
    PAYLOAD,
    GAP
  } frame_state_t;

  frame_state_t state;
  logic         target;

  // header fields
  logic [7:0] cluster_hop;
  logic [3:0] node_hop;
  logic       done;
  logic       own_cluster;
  logic       header_hit;
  logic [31:0] header_out;

  assign cluster_hop = in_data[31:24];
  assign node_hop = in_data[23:20];
  assign done = in_data[19];

  // The controller sees its own cluster at hop 0 and hands on 255, which is
  // what marks a packet for the tiles behind it.
  assign own_cluster = CONTROLLER ? (cluster_hop == 8'd0) : (cluster_hop == 8'd255);
  assign header_hit = !done && own_cluster && node_hop == 4'd0;

  // header routing
  always_comb begin
    header_out = in_data;
    if (!done) begin
      if (CONTROLLER) begin
        header_out[31:24] = cluster_hop - 8'd1;
      end
      if (own_cluster) begin
        if (node_hop == 4'd0) begin
          header_out[19] = 1'b1;
          header_out[18] = busy;
        end else begin
          header_out[23:20] = node_hop - 4'd1;
        end
      end
    end
  end

  assign addressed = state == PAYLOAD && target && in_valid;
  assign command = addressed && word == 2'd3;

  // framing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= DISCARDING;
      word <= 2'd0;
      target <= 1'b0;
    end else begin
      case (state)
        DISCARDING: begin
          if (!in_valid) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (in_valid) begin
            state <= PAYLOAD;
            word <= 2'd0;
            target <= header_hit;
          end
        end
        PAYLOAD: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (word == 2'd3) begin
            state <= GAP;
          end else begin
            word <= word + 2'd1;
          end
        end
        default: begin
          state <= in_valid ? DISCARDING : IDLE;
        end
      endcase
    end
  end

  // operation of the addressed packet
  // header_busy goes out in the header and alone decides a drop at word 3
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      op <= 3'd0;
      addr <= 11'd0;
      header_busy <= 1'b0;
    end else if (state == IDLE && in_valid && header_hit) begin
      op <= in_data[17:15];
      addr <= in_data[10:0];
      header_busy <= busy;
    end
  end

  // output word
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else if (state == IDLE && in_valid) begin
      out_valid <= 1'b1;
      out_data <= header_out;
    end else if (state == PAYLOAD && in_valid) begin
      out_valid <= 1'b1;
      out_data <= (addressed && op == OP_REGISTER_READ) ? read_word : in_data;
    end else begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end
  end

  // command payload
  if (CAPTURE) begin : g_capture
    logic [31:0] captured [3];

    always_ff @(posedge ring_clk) begin
      if (addressed && word != 2'd3) begin
        captured[word] <= in_data;
      end
    end

    assign payload = {in_data, captured[2], captured[1], captured[0]};
  end else begin : g_no_capture
    assign payload = {in_data, 96'd0};
  end

endmodule
