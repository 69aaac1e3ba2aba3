module nx_cluster_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        seq_run,
  input  logic [32:0] link_n0_in,
  input  logic [32:0] link_n1_in,
  input  logic [32:0] link_n2_in,
  input  logic [32:0] link_n3_in,
  input  logic [32:0] link_s0_in,
  input  logic [32:0] link_s1_in,
  input  logic [32:0] link_s2_in,
  input  logic [32:0] link_s3_in,
  input  logic [32:0] link_e0_in,
  input  logic [32:0] link_e1_in,
  input  logic [32:0] link_w0_in,
  input  logic [32:0] link_w1_in,
  output logic [32:0] link_n0_out,
  output logic [32:0] link_n1_out,
  output logic [32:0] link_n2_out,
  output logic [32:0] link_n3_out,
  output logic [32:0] link_s0_out,
  output logic [32:0] link_s1_out,
  output logic [32:0] link_s2_out,
  output logic [32:0] link_s3_out,
  output logic [32:0] link_e0_out,
  output logic [32:0] link_e1_out,
  output logic [32:0] link_w0_out,
  output logic [32:0] link_w1_out,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

  // ring order of the tiles: node n + 1 is tile (NODE_ROW[n], NODE_COL[n]) and owns SRAM n
  localparam int NODE_ROW [8] = '{0, 1, 1, 0, 0, 1, 1, 0};
  localparam int NODE_COL [8] = '{0, 0, 1, 1, 2, 2, 3, 3};

  localparam logic [2:0] OP_REG_WRITE = 3'd1;
  localparam logic [2:0] OP_REG_READ  = 3'd2;
  localparam logic [2:0] OP_SRAM_WRITE = 3'd3;
  localparam logic [2:0] OP_SRAM_READ = 3'd4;
  localparam logic [2:0] OP_SNAPSHOT = 3'd5;
  localparam logic [2:0] OP_SNAPSHOT_CLEAR = 3'd6;

  localparam logic [1:0] REQ_RUN_ENABLE = 2'd0;
  localparam logic [1:0] REQ_LAST_STEP = 2'd1;
  localparam logic [1:0] REQ_SRAM = 2'd2;
  localparam logic [1:0] REQ_SNAPSHOT = 2'd3;

  // reset synchronizers and pipeline registers
  logic [2:0] core_reset_pipe;
  logic [2:0] ring_reset_pipe;

  always_ff @(posedge clk) core_reset_pipe <= {core_reset_pipe[1:0], rst_n};
  always_ff @(posedge ring_clk) ring_reset_pipe <= {ring_reset_pipe[1:0], ring_rst_n};

  wire core_rst_n = core_reset_pipe[2];
  wire ring_node_rst_n = ring_reset_pipe[2];

  // crossing between the ring controller and the core
  logic         request;
  logic [1:0]   request_kind;
  logic         request_write;
  logic [10:0]  request_addr;
  logic [127:0] request_data;
  logic [1:0]   request_seen;
  logic         acknowledge;
  logic         response_refused;
  logic [127:0] response_data;
  logic [1:0]   acknowledge_seen;
  logic [1:0]   core_reset_seen;
  logic [2:0]   ring_reset_age;

  // sequencer and schedule memories
  logic         run_request;
  logic         running;
  logic [7:0]   step;
  logic [7:0]   last_step;
  logic         run_enable;
  logic [127:0] sram [8][256];
  logic [127:0] sram_read_word [8];
  logic         sram_read_valid;
  logic         fetch_valid;
  logic [127:0] fetch_instr [8];
  logic         tile_sched_valid;
  logic         tile_execute;

  wire request_core = request_seen[1];
  wire port_owned = running || run_enable;

  always_ff @(posedge clk) begin
    request_seen <= {request_seen[0], request};
    run_request <= core_rst_n && seq_run;

    if (running)
      for (int i = 0; i < 8; i++) sram_read_word[i] <= sram[i][step];
    if (sram_read_valid)
      for (int i = 0; i < 8; i++) fetch_instr[i] <= sram_read_word[i];

    if (!core_rst_n) begin
      running <= 1'b0;
      step <= 8'd0;
      last_step <= 8'd255;
      run_enable <= 1'b0;
      sram_read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      tile_sched_valid <= 1'b0;
      tile_execute <= 1'b0;
    end else begin
      sram_read_valid <= running;
      fetch_valid <= sram_read_valid;
      tile_sched_valid <= fetch_valid;
      tile_execute <= tile_sched_valid;

      if (!running) begin
        if (run_request && run_enable) begin
          running <= 1'b1;
          step <= 8'd0;
        end
      end else if (step == last_step) begin
        if (!(run_request && run_enable)) running <= 1'b0;
        step <= 8'd0;
      end else begin
        step <= step + 8'd1;
      end
    end

    // core side of the crossing
    if (!core_rst_n) begin
      if (request_core && !acknowledge) response_refused <= 1'b1;
      acknowledge <= request_core;
    end else if (request_core && !acknowledge) begin
      acknowledge <= 1'b1;
      response_refused <= 1'b0;
      case (request_kind)
        REQ_RUN_ENABLE:
          if (run_request || running) response_refused <= 1'b1;
          else run_enable <= request_data[0];
        REQ_LAST_STEP:
          if (port_owned) response_refused <= 1'b1;
          else last_step <= request_data[7:0];
        REQ_SRAM:
          if (port_owned) response_refused <= 1'b1;
          else if (request_write) sram[request_addr[10:8]][request_addr[7:0]] <= request_data;
          else response_data <= sram[request_addr[10:8]][request_addr[7:0]];
        default:
          response_data <= {110'd0, run_enable, running, last_step, step};
      endcase
    end else if (!request_core && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  // ring controller, node 0
  typedef enum logic [1:0] {DISCARDING, IDLE, IN_PACKET} frame_state_t;

  frame_state_t frame_state;
  logic [2:0]   payload_count;
  logic         addressed;
  logic [2:0]   packet_op;
  logic [10:0]  packet_addr;
  logic         packet_busy;
  logic [95:0]  payload_held;
  logic [1:0]   outcome;
  logic         sticky_refused;
  logic [127:0] holding;
  logic         node_valid;
  logic [31:0]  node_data;

  wire acknowledge_ring = acknowledge_seen[1];
  wire node_busy = request || acknowledge_ring;
  wire [31:0] status = {28'd0, core_reset_seen[1], sticky_refused, outcome};

  function automatic logic [31:0] read_word(input logic [10:0] addr, input logic [2:0] index);
    if (addr == 11'd0) return index == 3'd0 ? status : 32'd0;
    if (addr == 11'd4) return holding[index*32+:32];
    return 32'd0;
  endfunction

  always_ff @(posedge ring_clk) begin
    acknowledge_seen <= {acknowledge_seen[0], acknowledge};
    core_reset_seen <= {core_reset_seen[0], !core_rst_n};
    ring_reset_age <= {ring_reset_age[1:0], !ring_node_rst_n};

    // Response of the core, taken during a ring reset too, where the status
    // stays clear. A ring reset drops the request from its fourth cycle on,
    // and only while the core is seen in reset.
    if (request && acknowledge_ring) begin
      request <= 1'b0;
      if (!response_refused && (request_kind == REQ_SNAPSHOT || (request_kind == REQ_SRAM && !request_write)))
        holding <= response_data;
    end
    if (!ring_node_rst_n && &ring_reset_age && core_reset_seen[1]) request <= 1'b0;

    if (!ring_node_rst_n) begin
      frame_state <= DISCARDING;
      node_valid <= 1'b0;
      node_data <= 32'd0;
      outcome <= 2'd0;
      sticky_refused <= 1'b0;
    end else begin
      node_valid <= 1'b0;
      node_data <= 32'd0;

      if (request && acknowledge_ring) begin
        outcome <= response_refused ? 2'd3 : 2'd2;
        if (response_refused) sticky_refused <= 1'b1;
      end

      case (frame_state)
        DISCARDING:
          if (!ring_in_valid) frame_state <= IDLE;

        IDLE:
          if (ring_in_valid) begin
            frame_state <= IN_PACKET;
            payload_count <= 3'd0;
            packet_op <= ring_in_data[17:15];
            packet_addr <= ring_in_data[10:0];
            addressed <= 1'b0;
            node_valid <= 1'b1;
            node_data <= ring_in_data;
            if (!ring_in_data[19]) begin
              node_data[31:24] <= ring_in_data[31:24] - 8'd1;
              if (ring_in_data[31:24] == 8'd0) begin
                if (ring_in_data[23:20] == 4'd0) begin
                  addressed <= 1'b1;
                  packet_busy <= node_busy;
                  node_data[19] <= 1'b1;
                  node_data[18] <= node_busy;
                end else begin
                  node_data[23:20] <= ring_in_data[23:20] - 4'd1;
                end
              end
            end
          end

        IN_PACKET:
          if (!ring_in_valid) begin
            frame_state <= IDLE;
          end else if (payload_count == 3'd4) begin
            frame_state <= DISCARDING;
          end else begin
            payload_count <= payload_count + 3'd1;
            node_valid <= 1'b1;
            node_data <= ring_in_data;
            if (addressed && packet_op == OP_REG_READ) node_data <= read_word(packet_addr, payload_count);
            if (payload_count != 3'd3) begin
              payload_held[payload_count*32+:32] <= ring_in_data;
            end else if (addressed) begin
              if (packet_op == OP_REG_WRITE && packet_addr == 11'd1) begin
                if (payload_held[0]) sticky_refused <= 1'b0;
              end else if ((packet_op == OP_REG_WRITE && (packet_addr == 11'd2 || packet_addr == 11'd3))
                           || packet_op == OP_SRAM_WRITE || packet_op == OP_SRAM_READ
                           || packet_op == OP_SNAPSHOT || packet_op == OP_SNAPSHOT_CLEAR) begin
                if (packet_busy) begin
                  sticky_refused <= 1'b1;
                end else begin
                  request <= 1'b1;
                  outcome <= 2'd1;
                  request_addr <= packet_addr;
                  request_data <= {ring_in_data, payload_held};
                  request_write <= packet_op == OP_SRAM_WRITE;
                  if (packet_op == OP_REG_WRITE)
                    request_kind <= packet_addr == 11'd2 ? REQ_RUN_ENABLE : REQ_LAST_STEP;
                  else if (packet_op == OP_SRAM_WRITE || packet_op == OP_SRAM_READ)
                    request_kind <= REQ_SRAM;
                  else
                    request_kind <= REQ_SNAPSHOT;
                end
              end
            end
          end

        default:
          frame_state <= DISCARDING;
      endcase
    end
  end

  // tiles
  logic [32:0] tile_n_out [8];
  logic [32:0] tile_s_out [8];
  logic [32:0] tile_e_out [8];
  logic [32:0] tile_w_out [8];
  logic [32:0] tile_n_in [8];
  logic [32:0] tile_s_in [8];
  logic [32:0] tile_e_in [8];
  logic [32:0] tile_w_in [8];
  logic        chain_valid [9];
  logic [31:0] chain_data [9];

  logic [32:0] retime_n_in [4];
  logic [32:0] retime_s_in [4];
  logic [32:0] retime_e_in [2];
  logic [32:0] retime_w_in [2];
  logic [32:0] retime_n_out [4];
  logic [32:0] retime_s_out [4];
  logic [32:0] retime_e_out [2];
  logic [32:0] retime_w_out [2];

  assign chain_valid[0] = node_valid;
  assign chain_data[0] = node_data;

  // tile index is 4 * row + column
  for (genvar t = 0; t < 8; t++) begin : g_mesh
    localparam int R = t / 4;
    localparam int C = t % 4;
    assign tile_n_in[t] = R == 0 ? tile_s_out[t + 4] : retime_n_in[C];
    assign tile_s_in[t] = R == 1 ? tile_n_out[t - 4] : retime_s_in[C];
    assign tile_e_in[t] = C < 3 ? tile_w_out[(C < 3) ? t + 1 : t] : retime_e_in[R];
    assign tile_w_in[t] = C > 0 ? tile_e_out[(C > 0) ? t - 1 : t] : retime_w_in[R];
  end

  for (genvar n = 0; n < 8; n++) begin : g_tile
    localparam int T = NODE_ROW[n] * 4 + NODE_COL[n];

    nx_tile_model u_tile (
      .clk           (clk),
      .ring_clk      (ring_clk),
      .rst_n         (core_rst_n),
      .ring_rst_n    (ring_node_rst_n),
      .sched_valid   (fetch_valid),
      .sched_instr   (fetch_instr[n]),
      .link_n_in     (tile_n_in[T]),
      .link_s_in     (tile_s_in[T]),
      .link_e_in     (tile_e_in[T]),
      .link_w_in     (tile_w_in[T]),
      .link_n_out    (tile_n_out[T]),
      .link_s_out    (tile_s_out[T]),
      .link_e_out    (tile_e_out[T]),
      .link_w_out    (tile_w_out[T]),
      .ring_in_valid (chain_valid[n]),
      .ring_in_data  (chain_data[n]),
      .ring_out_valid(chain_valid[n + 1]),
      .ring_out_data (chain_data[n + 1]),
      .scan_en       (scan_en),
      .scan_in       (8'd0),
      .scan_out      (),
      .scan_ring_in  (1'b0),
      .scan_ring_out ()
    );
  end

  assign ring_out_valid = chain_valid[8];
  assign ring_out_data = chain_valid[8] ? chain_data[8] : 32'd0;

  // boundary retiming, loaded at the end of every execute cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        retime_n_in[i] <= '0;
        retime_s_in[i] <= '0;
        retime_n_out[i] <= '0;
        retime_s_out[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        retime_e_in[i] <= '0;
        retime_w_in[i] <= '0;
        retime_e_out[i] <= '0;
        retime_w_out[i] <= '0;
      end
    end else if (tile_execute) begin
      retime_n_in <= '{link_n0_in, link_n1_in, link_n2_in, link_n3_in};
      retime_s_in <= '{link_s0_in, link_s1_in, link_s2_in, link_s3_in};
      retime_e_in <= '{link_e0_in, link_e1_in};
      retime_w_in <= '{link_w0_in, link_w1_in};
      for (int i = 0; i < 4; i++) begin
        retime_n_out[i] <= tile_n_out[4 + i];
        retime_s_out[i] <= tile_s_out[i];
      end
      for (int i = 0; i < 2; i++) begin
        retime_e_out[i] <= tile_e_out[4 * i + 3];
        retime_w_out[i] <= tile_w_out[4 * i];
      end
    end
  end

  assign link_n0_out = retime_n_out[0];
  assign link_n1_out = retime_n_out[1];
  assign link_n2_out = retime_n_out[2];
  assign link_n3_out = retime_n_out[3];
  assign link_s0_out = retime_s_out[0];
  assign link_s1_out = retime_s_out[1];
  assign link_s2_out = retime_s_out[2];
  assign link_s3_out = retime_s_out[3];
  assign link_e0_out = retime_e_out[0];
  assign link_e1_out = retime_e_out[1];
  assign link_w0_out = retime_w_out[0];
  assign link_w1_out = retime_w_out[1];

endmodule
