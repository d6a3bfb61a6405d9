// Mesh store: two ping-pong halves of two macros each.
module ldc_mesh_store import ldc_pkg::*; (
  input  logic              clk,
  input  logic              rst,
  input  logic              active_half,

  // walker reads: lane 0 top and bottom, lane 1 top and bottom, lookahead
  input  logic [5:0]        read_valid,
  input  logic [5:0][$clog2(MESH_WORDS)-1:0] read_word,
  output logic [5:0]        read_grant,
  output logic [5:0]        return_valid,
  output logic [5:0]        return_macro,
  output logic [1:0][123:0] return_vertices,    // by macro of the active half
  output logic [3:0]        mesh_parity_count,  // parity errors, sent as a count
  output logic              busy,               // walker reads in flight or parity events to send

  // firmware access
  input  logic              mesh_req,
  input  logic              mesh_we,
  input  logic              mesh_half,
  input  logic [8:0]        mesh_word,
  input  logic [127:0]      mesh_wdata,
  output logic              mesh_ack,
  output logic [127:0]      mesh_rdata,

  // memory test
  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic [127:0]      bist_wdata,
  output logic [4*128-1:0]  bist_rdata
);

  typedef enum logic [1:0] {
    FIRMWARE_IDLE,
    FIRMWARE_READ,
    FIRMWARE_ACK
  } firmware_t;

  // The lanes' four rows are served round robin, and the lookahead's rows
  // take the cycles that no lane row asks for. At pitch 8 the lanes alone can
  // need three quarters of one macro, with the reads that restart each line,
  // and they must never wait behind the lookahead.
  function automatic logic [3:0] pick_lane(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (grant == '0 && request[index]) begin
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode_lane(input logic [3:1] grant);
    return {grant[3] || grant[2], grant[3] || grant[1]};
  endfunction

  function automatic logic [127:0] with_parity(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    for (int half = 0; half < 2; half++) begin
      result[64*half+62] = ^word[64*half +: 32];
      result[64*half+63] = ^word[64*half+32 +: 30];
    end
    return result;
  endfunction

  firmware_t      firmware;
  logic           firmware_go;
  logic           firmware_active;
  logic [2:0]     firmware_read;
  logic [1:0]     firmware_macro;
  logic [127:0]   write_data;
  logic [1:0][7:0] granted_word;
  logic [3:0][127:0] macro_data;
  logic [3:0]     macro_valid;
  logic [3:0]     macro_parity;
  logic [1:0][5:0] grant;
  logic [1:0][1:0] last_lane;
  logic [1:0]     last_lookahead;
  logic [1:0][2:0] granted;
  logic [1:0][2:0] return_valid_pipe;
  logic [1:0][2:0] return_id0;
  logic [1:0][2:0] return_id1;
  logic [1:0][2:0] return_id2;
  logic [1:0]     half_valid;
  logic [1:0]     half_parity;
  logic           parity_busy;

  // FIRMWARE ACCESS
  assign firmware_go = (firmware == FIRMWARE_IDLE) && mesh_req;
  assign firmware_active = firmware_go && (mesh_half == active_half);
  assign firmware_macro = {mesh_half, mesh_word[8]};

  // An acknowledged write reaches its macro on the next edge even in a reset, so the
  // acknowledge is held through a reset until the request falls, and the register port
  // answers the access as done.
  always_ff @(posedge clk) begin
    if (rst) begin
      firmware_read <= '0;
      if (!(mesh_ack && mesh_req)) begin
        firmware <= FIRMWARE_IDLE;
        mesh_ack <= 1'b0;
      end
    end else begin
      firmware_read <= {firmware_read[1:0], firmware_go && !mesh_we};
      case (firmware)
        FIRMWARE_IDLE: begin
          if (mesh_req && mesh_we) begin
            firmware <= FIRMWARE_ACK;
            mesh_ack <= 1'b1;
          end else if (mesh_req) begin
            firmware <= FIRMWARE_READ;
          end
        end
        FIRMWARE_READ: begin
          if (firmware_read[2]) begin
            firmware <= FIRMWARE_ACK;
            mesh_ack <= 1'b1;
          end
        end
        default: begin
          if (!mesh_req) begin
            firmware <= FIRMWARE_IDLE;
            mesh_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (firmware_read[2]) begin
      mesh_rdata <= macro_data[firmware_macro];
    end
  end

  // ARBITRATION
  for (genvar local_macro = 0; local_macro < 2; local_macro++) begin : g_arbiter
    logic [5:0] request;
    logic [3:0] lane_grant;
    logic [1:0] lookahead_grant;
    logic       blocked;

    for (genvar row = 0; row < 6; row++) begin : g_request
      assign request[row] = read_valid[row] && (read_word[row][8] == 1'(local_macro));
    end

    assign blocked = firmware_active && (mesh_word[8] == 1'(local_macro));
    assign lane_grant = blocked ? 4'd0 : pick_lane(request[3:0], last_lane[local_macro]);

    always_comb begin
      lookahead_grant = 2'b00;
      if (!blocked && request[3:0] == 4'd0) begin
        if (request[5] && (last_lookahead[local_macro] == 1'b0 || !request[4])) begin
          lookahead_grant = 2'b10;
        end else if (request[4]) begin
          lookahead_grant = 2'b01;
        end
      end
    end

    always_comb begin
      case (granted[local_macro])
        3'd1: granted_word[local_macro] = read_word[1][7:0];
        3'd2: granted_word[local_macro] = read_word[2][7:0];
        3'd3: granted_word[local_macro] = read_word[3][7:0];
        3'd4: granted_word[local_macro] = read_word[4][7:0];
        3'd5: granted_word[local_macro] = read_word[5][7:0];
        default: granted_word[local_macro] = read_word[0][7:0];
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        return_valid_pipe[local_macro] <= '0;
      end else begin
        return_valid_pipe[local_macro] <= {return_valid_pipe[local_macro][1:0], grant[local_macro] != 6'd0};
      end
    end

    assign grant[local_macro] = {lookahead_grant, lane_grant};
    assign granted[local_macro] = (lookahead_grant != 2'b00) ? {2'b10, lookahead_grant[1]}
                                                             : {1'b0, encode_lane(lane_grant[3:1])};

    always_ff @(posedge clk) begin
      if (rst) begin
        last_lane[local_macro] <= '0;
        last_lookahead[local_macro] <= 1'b0;
      end else begin
        if (lane_grant != 4'd0) begin
          last_lane[local_macro] <= encode_lane(lane_grant[3:1]);
        end
        if (lookahead_grant != 2'b00) begin
          last_lookahead[local_macro] <= lookahead_grant[1];
        end
      end
    end
  end

  assign read_grant = grant[0] | grant[1];

  // MACROS
  always_ff @(posedge clk) begin
    write_data <= with_parity(mesh_wdata);
  end

  for (genvar m = 0; m < 4; m++) begin : u_mesh_bank
    localparam bit HALF = (m >= 2);
    localparam int LOCAL = m % 2;

    logic firmware_here;
    logic walker_here;
    logic ce;
    logic we;
    logic [7:0] address;

    assign firmware_here = firmware_go && (firmware_macro == 2'(m));
    assign walker_here = (active_half == HALF) && (grant[LOCAL] != 6'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= firmware_here || walker_here;
        we <= firmware_here && mesh_we;
      end
    end

    always_ff @(posedge clk) begin
      address <= firmware_here ? mesh_word[7:0] : granted_word[LOCAL];
    end

    ldc_sram_256x128 #(
      .MESH_PARITY (1'b1)
    ) u_sram (
      .clk          (clk),
      .ce           (ce),
      .we           (we),
      .addr         (address),
      .wdata        (write_data),
      .rdata        (macro_data[m]),
      .rdata_valid  (macro_valid[m]),
      .parity_error (macro_parity[m]),
      .bist_mode    (bist_mode),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata)
    );

    assign bist_rdata[128*m +: 128] = macro_data[m];
  end

  // RETURNS
  // The requester of each walker read travels with it to the macro output,
  // two cycles after the macro inputs are loaded.
  always_ff @(posedge clk) begin
    return_id0 <= granted;
    return_id1 <= return_id0;
    return_id2 <= return_id1;
  end

  for (genvar local_macro = 0; local_macro < 2; local_macro++) begin : g_return
    assign half_valid[local_macro] = return_valid_pipe[local_macro][2]
                                     && (active_half ? macro_valid[2+local_macro] : macro_valid[local_macro]);
    assign return_vertices[local_macro] = active_half
                                          ? {macro_data[2+local_macro][125:64], macro_data[2+local_macro][61:0]}
                                          : {macro_data[local_macro][125:64], macro_data[local_macro][61:0]};
    assign half_parity[local_macro] = half_valid[local_macro]
                                      && (active_half ? macro_parity[2+local_macro] : macro_parity[local_macro]);
  end

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      return_valid[row] = 1'b0;
      return_macro[row] = 1'b0;
      for (int local_macro = 0; local_macro < 2; local_macro++) begin
        if (half_valid[local_macro] && return_id2[local_macro] == 3'(row)) begin
          return_valid[row] = 1'b1;
          return_macro[row] = 1'(local_macro);
        end
      end
    end
  end

  // PARITY EVENTS
  // Every walker read with a parity error is counted. At most eight arrive in
  // the four cycles of one pulse, which carries up to 15, so none is lost. The
  // frame is not reported done before the last read has returned and the last
  // count is sent.
  ldc_event_pulse #(
    .ADD_BITS   (2),
    .COUNT_BITS (5),
    .SEND_BITS  (4)
  ) u_parity_event (
    .clk   (clk),
    .rst   (rst),
    .add   ({half_parity[0] && half_parity[1], half_parity[0] ^ half_parity[1]}),
    .pulse (mesh_parity_count),
    .busy  (parity_busy)
  );

  assign busy = parity_busy || (return_valid_pipe != '0);

endmodule
