module nx_tile_model #(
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

  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

  // core reset registered once, as the tile does before its fanout
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // schedule and decode registers
  logic         sched_valid_q;
  logic [127:0] sched_instr_q;
  logic         decode_valid;
  logic [127:0] decode_instr;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sched_valid_q <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      sched_valid_q <= sched_valid;
      decode_valid <= sched_valid_q;
    end
    if (sched_valid) sched_instr_q <= sched_instr;
    if (sched_valid_q) decode_instr <= sched_instr_q;
  end

  // instruction fields
  wire         execute = decode_valid && core_rst_n;
  wire  [31:0] imm = decode_instr[31:0];
  wire  [2:0]  sel_out [4];
  wire  [2:0]  sel_ej = decode_instr[46:44];
  wire  [5:0]  rd_a = decode_instr[52:47];
  wire  [5:0]  rd_b = decode_instr[58:53];
  wire  [5:0]  rd_c = decode_instr[64:59];
  wire  [5:0]  rd_i = decode_instr[70:65];
  wire  [5:0]  wr0_addr = decode_instr[76:71];
  wire         wr0_en = decode_instr[77];
  wire  [5:0]  wr1_addr = decode_instr[83:78];
  wire         wr1_en = decode_instr[84];
  wire         wr1_src = decode_instr[85];
  wire  [14:0] rot = decode_instr[100:86];
  wire  [7:0]  tt = decode_instr[108:101];
  wire  [3:0]  expect_in = decode_instr[112:109];
  wire  [32:0] link_in [4];

  assign sel_out[0] = decode_instr[34:32];
  assign sel_out[1] = decode_instr[37:35];
  assign sel_out[2] = decode_instr[40:38];
  assign sel_out[3] = decode_instr[43:41];

  assign link_in[0] = link_n_in;
  assign link_in[1] = link_s_in;
  assign link_in[2] = link_e_in;
  assign link_in[3] = link_w_in;

  wire bad_instr = |decode_instr[127:113]
                 || (&sel_out[0][2:1]) || (&sel_out[1][2:1])
                 || (&sel_out[2][2:1]) || (&sel_out[3][2:1]) || (&sel_ej[2:1]);

  // data path state
  logic [32:0] in_q [4];
  logic [32:0] out_q [4];
  logic [32:0] eject_q;
  logic [32:0] inject_q;
  logic [31:0] rf [RF_DEPTH];
  logic [31:0] operand [3];
  logic [31:0] rotated [3];
  logic [31:0] result;

  logic [14:0] rot_1;
  logic [7:0]  tt_1, tt_2;
  logic        wr0_en_1, wr0_en_2, wr0_en_3;
  logic [5:0]  wr0_addr_1, wr0_addr_2, wr0_addr_3;
  logic        wr1_en_1;
  logic [5:0]  wr1_addr_1;
  logic        wr1_src_1;
  logic [31:0] imm_1;

  // Track which values are defined. The register file and the operand path
  // have no reset, and the specification leaves open whether the inject
  // register is reset or whether a write pending at a reset edge lands, so a
  // testbench judges only values whose whole history is defined.
  logic [RF_DEPTH-1:0] rf_known;
  logic [2:0]          operand_known, rotated_known;
  logic                result_known, inject_known, eject_known;
  logic [3:0]          out_known;

  initial begin
    rf_known = '0;
    operand_known = '0;
    rotated_known = '0;
    result_known = 1'b0;
    inject_known = 1'b0;
    eject_known = 1'b0;
    out_known = '0;
  end

  function automatic logic [31:0] rf_read(input logic [5:0] addr);
    if (int'(addr) < RF_DEPTH) return rf[int'(addr)];
    return '0;
  endfunction

  function automatic logic rf_read_known(input logic [5:0] addr);
    if (int'(addr) < RF_DEPTH) return rf_known[int'(addr)];
    return 1'b1;
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input logic [4:0] amount);
    logic [63:0] twice;
    twice = {value, value} << amount;
    return twice[63:32];
  endfunction

  function automatic logic [31:0] lookup(input logic [31:0] a, input logic [31:0] b,
                                         input logic [31:0] c, input logic [7:0] table_bits);
    logic [31:0] bits;
    for (int i = 0; i < 32; i++) bits[i] = table_bits[{a[i], b[i], c[i]}];
    return bits;
  endfunction

  function automatic logic [32:0] source(input logic [2:0] sel);
    case (sel)
      3'd1: return in_q[0];
      3'd2: return in_q[1];
      3'd3: return in_q[2];
      3'd4: return in_q[3];
      default: return inject_q;
    endcase
  endfunction

  function automatic logic source_known(input logic [2:0] sel);
    return (sel == 3'd5) ? inject_known : 1'b1;
  endfunction

  function automatic logic selects(input logic [2:0] sel);
    return sel >= 3'd1 && sel <= 3'd5;
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        in_q[i] <= '0;
        out_q[i] <= '0;
      end
      eject_q <= '0;
      out_known <= '1;
      eject_known <= 1'b1;
      inject_known <= 1'b0;
      wr0_en_1 <= 1'b0;
      wr0_en_2 <= 1'b0;
      wr0_en_3 <= 1'b0;
      wr1_en_1 <= 1'b0;

      // a write pending at the first reset edge may or may not land
      if (decode_valid) begin
        if (wr1_en_1 && int'(wr1_addr_1) < RF_DEPTH) rf_known[int'(wr1_addr_1)] <= 1'b0;
        if (wr0_en_3 && int'(wr0_addr_3) < RF_DEPTH) rf_known[int'(wr0_addr_3)] <= 1'b0;
      end
    end else if (execute) begin
      // switch
      for (int i = 0; i < 4; i++) begin
        if (selects(sel_out[i])) begin
          out_q[i] <= source(sel_out[i]);
          out_known[i] <= source_known(sel_out[i]);
        end
        if (expect_in[i]) in_q[i] <= link_in[i];
      end
      if (selects(sel_ej)) begin
        eject_q <= source(sel_ej);
        eject_known <= source_known(sel_ej);
      end

      // operand read
      operand[0] <= rf_read(rd_a);
      operand[1] <= rf_read(rd_b);
      operand[2] <= rf_read(rd_c);
      operand_known <= {rf_read_known(rd_c), rf_read_known(rd_b), rf_read_known(rd_a)};
      inject_q <= {^rf_read(rd_i), rf_read(rd_i)};
      inject_known <= rf_read_known(rd_i);
      rot_1 <= rot;
      tt_1 <= tt;
      wr0_en_1 <= wr0_en;
      wr0_addr_1 <= wr0_addr;
      wr1_en_1 <= wr1_en;
      wr1_addr_1 <= wr1_addr;
      wr1_src_1 <= wr1_src;
      imm_1 <= imm;

      // rotate
      for (int i = 0; i < 3; i++) rotated[i] <= rotate_left(operand[i], rot_1[5*i +: 5]);
      rotated_known <= operand_known;
      tt_2 <= tt_1;
      wr0_en_2 <= wr0_en_1;
      wr0_addr_2 <= wr0_addr_1;

      // evaluate
      result <= lookup(rotated[0], rotated[1], rotated[2], tt_2);
      result_known <= &rotated_known;
      wr0_en_3 <= wr0_en_2;
      wr0_addr_3 <= wr0_addr_2;

      // write ports, port 0 last so that it wins
      if (wr1_en_1 && int'(wr1_addr_1) < RF_DEPTH) begin
        rf[int'(wr1_addr_1)] <= wr1_src_1 ? imm_1 : eject_q[31:0];
        rf_known[int'(wr1_addr_1)] <= wr1_src_1 || eject_known;
      end
      if (wr0_en_3 && int'(wr0_addr_3) < RF_DEPTH) begin
        rf[int'(wr0_addr_3)] <= result;
        rf_known[int'(wr0_addr_3)] <= result_known;
      end
    end
  end

  assign link_n_out = out_q[0];
  assign link_s_out = out_q[1];
  assign link_e_out = out_q[2];
  assign link_w_out = out_q[3];

  // error counters and instruction-error flag
  logic [3:0] parity_error;
  logic [7:0] error_count [4];
  logic       instr_error;
  logic       clear_now;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parity_error <= '0;
      for (int i = 0; i < 4; i++) error_count[i] <= '0;
      instr_error <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        parity_error[i] <= execute && expect_in[i] && ^link_in[i];
        if (clear_now) error_count[i] <= '0;
        else if (parity_error[i] && error_count[i] != 8'hff) error_count[i] <= error_count[i] + 8'd1;
      end
      if (clear_now) instr_error <= 1'b0;
      else if (execute && bad_instr) instr_error <= 1'b1;
    end
  end

  // crossing, core side
  logic        ring_req;
  logic        ring_req_clear;
  logic        req_sync1, req_sync2;
  logic        ack;
  logic        resp_refused;
  logic [31:0] resp_count;
  logic        resp_flag;

  assign clear_now = req_sync2 && !ack && core_rst_n && ring_req_clear;

  always_ff @(posedge clk) begin
    req_sync1 <= ring_req;
    req_sync2 <= req_sync1;
    ack <= req_sync2;
    if (req_sync2 && !ack) begin
      resp_refused <= !core_rst_n;
      resp_count <= {error_count[3], error_count[2], error_count[1], error_count[0]};
      resp_flag <= instr_error;
    end
  end

  // crossing, ring side
  logic        ack_sync1, ack_sync2;
  logic [1:0]  core_reset_seen;
  logic [2:0]  ring_reset_age;
  logic [31:0] hold_count;
  logic        hold_flag;
  logic        hold_refused;
  logic        hold_known;

  wire node_busy = ring_req || ack_sync2;
  wire core_in_reset = !core_reset_seen[1];

  initial hold_known = 1'b0;

  // ring node
  typedef enum logic [1:0] {IDLE, PACKET, FULL, DISCARD} frame_t;

  frame_t      frame;
  logic [1:0]  payload_count;
  logic        addressed;
  logic [2:0]  packet_op;
  logic [10:0] packet_addr;
  logic        packet_busy;

  // read by the testbench: what the word now on ring_out is
  logic        out_is_addressed_header;
  logic        out_is_holding_word;

  function automatic logic [31:0] holding_word(input logic [1:0] index);
    case (index)
      2'd0: return hold_count;
      2'd1: return {30'd0, hold_refused, hold_flag};
      default: return '0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ack_sync1 <= ack;
    ack_sync2 <= ack_sync1;
    core_reset_seen <= {core_reset_seen[0], core_rst_n};
    ring_reset_age <= {ring_reset_age[1:0], !ring_rst_n};

    // The response is taken during a ring reset too, but the refused bit then
    // stays clear. A ring reset drops the request from its fourth cycle on,
    // and only while the core is seen in reset.
    if (ring_req && ack_sync2) begin
      ring_req <= 1'b0;
      if (!resp_refused) begin
        hold_count <= resp_count;
        hold_flag <= resp_flag;
        hold_known <= 1'b1;
      end
    end
    if (!ring_rst_n && &ring_reset_age && core_in_reset) ring_req <= 1'b0;

    if (!ring_rst_n) begin
      frame <= DISCARD;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      hold_refused <= 1'b0;
      out_is_addressed_header <= 1'b0;
      out_is_holding_word <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      out_is_addressed_header <= 1'b0;
      out_is_holding_word <= 1'b0;

      if (ring_req && ack_sync2) hold_refused <= resp_refused;

      case (frame)
        DISCARD: begin
          if (!ring_in_valid) frame <= IDLE;
        end

        IDLE: begin
          if (ring_in_valid) begin
            frame <= PACKET;
            payload_count <= 2'd0;
            ring_out_valid <= 1'b1;
            ring_out_data <= ring_in_data;
            addressed <= 1'b0;
            if (!ring_in_data[19] && ring_in_data[31:24] == 8'd255) begin
              if (ring_in_data[23:20] != 4'd0) begin
                ring_out_data[23:20] <= ring_in_data[23:20] - 4'd1;
              end else begin
                addressed <= 1'b1;
                packet_op <= ring_in_data[17:15];
                packet_addr <= ring_in_data[10:0];
                packet_busy <= node_busy;
                ring_out_data[19] <= 1'b1;
                ring_out_data[18] <= node_busy;
                out_is_addressed_header <= 1'b1;
              end
            end
          end
        end

        PACKET: begin
          if (!ring_in_valid) begin
            frame <= IDLE;
          end else begin
            ring_out_valid <= 1'b1;
            ring_out_data <= ring_in_data;
            if (addressed && packet_op == 3'd2) begin
              ring_out_data <= (packet_addr == 11'd0) ? holding_word(payload_count) : '0;
              out_is_holding_word <= packet_addr == 11'd0;
            end
            payload_count <= payload_count + 2'd1;
            if (payload_count == 2'd3) begin
              frame <= FULL;
              if (addressed && (packet_op == 3'd5 || packet_op == 3'd6) && !packet_busy) begin
                ring_req <= 1'b1;
                ring_req_clear <= packet_op == 3'd6;
              end
            end
          end
        end

        FULL: begin
          frame <= ring_in_valid ? DISCARD : IDLE;
        end
      endcase
    end
  end

endmodule
