module ldc_axi_memory (
  input  logic         core_clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEFAULT_LATENCY = 150;
  localparam int MAX_FRAMES = 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef struct {
    logic [39:0] address;
    logic [3:0]  id;
    longint      due;        // first edge at which beat 0 may be taken
    logic [1:0]  error;      // response of the injected error, OKAY if none
    logic [3:0]  error_beats;
    bit          delayed;
  } burst_t;

  // SOURCE FRAMES
  int          frames;
  logic [39:0] frame_base [MAX_FRAMES];
  logic [39:0] frame_stride [MAX_FRAMES];
  logic [31:0] frame_width [MAX_FRAMES];
  logic [31:0] frame_height [MAX_FRAMES];
  logic [31:0] frame_seed [MAX_FRAMES];

  // SETTINGS
  int          latency;      // cycles from the address handshake to the first beat
  bit          stall;        // random gaps in R and random ARREADY
  logic [31:0] random_state;
  logic [1:0]  error_of_burst [int];   // burst number to injected response
  logic [3:0]  error_beats_of_burst [int];   // beats that carry it, default 1 and 3
  bit          block_address;           // hold ARREADY low
  bit          trace;
  bit          delay_armed;             // delay the next burst at delay_address
  logic [39:0] delay_address;
  int          delay_cycles;

  // RESULTS
  int          errors;
  int          bursts;       // accepted since the last clear
  int          beats;
  longint      first_burst_edge;
  longint      last_burst_edge;
  longint      last_beat_edge;
  int          outstanding_peak;
  bit          id_seen;
  logic [3:0]  first_id;
  int          longest_wait;             // cycles with RVALID high and RREADY low in a row
  int          wait_cycles;
  bit          delayed_open;
  longint      delayed_return_edge;
  bit          count_repeats;            // count bursts by address
  int          reads_of [logic [39:0]];
  int          repeats;                  // bursts at an address already read
  logic [39:0] first_repeat;
  longint      first_repeat_edge;

  burst_t      queue [$];
  int          beat_number;
  longint      edges;
  bit          held_address;
  logic [39:0] held_araddr;
  bit          reset_seen;

  function automatic void add_frame(input logic [63:0] base, input logic [63:0] stride, input logic [63:0] size,
                                    input logic [63:0] seed);
    if (frames >= MAX_FRAMES) begin
      $display("ERROR: the memory model holds at most %0d source frames", MAX_FRAMES);
      errors++;
      return;
    end
    frame_base[frames] = base[39:0];
    frame_stride[frames] = stride[39:0];
    frame_width[frames] = size[63:32];
    frame_height[frames] = size[31:0];
    frame_seed[frames] = seed[31:0];
    frames++;
  endfunction

  function automatic void clear_counts();
    bursts = 0;
    beats = 0;
    first_burst_edge = -1;
    last_burst_edge = -1;
    last_beat_edge = -1;
    outstanding_peak = 0;
    longest_wait = 0;
    reads_of.delete();
    repeats = 0;
    first_repeat = '0;
    first_repeat_edge = -1;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Returns the frame that holds bytes [address, address + length), or -1.
  function automatic int frame_of(input logic [39:0] address, input int length);
    for (int f = 0; f < frames; f++) begin
      logic [39:0] offset;
      logic [39:0] column;
      if (address < frame_base[f])
        continue;
      offset = address - frame_base[f];
      if (offset / frame_stride[f] >= 40'(frame_height[f]))
        continue;
      column = offset % frame_stride[f];
      if (column + 40'(length) <= 40'(frame_width[f]) * 4)
        return f;
    end
    return -1;
  endfunction

  function automatic logic [127:0] beat_data(input int f, input logic [39:0] address);
    logic [39:0]  offset;
    logic [31:0]  x;
    logic [31:0]  y;
    logic [127:0] data;
    offset = address - frame_base[f];
    y = 32'(offset / frame_stride[f]);
    x = 32'((offset % frame_stride[f]) / 4);
    for (int k = 0; k < 4; k++)
      data[32 * k +: 32] = ldc_tb_pkg::source_pixel(x + k, y, frame_seed[f]);
    return data;
  endfunction

  // ADDRESS CHECKS
  task automatic accept_burst();
    burst_t burst;
    if (!id_seen) begin
      id_seen = 1'b1;
      first_id = arid;
    end
    if (arid != first_id) begin
      $display("ERROR: %0.1f ns ARID changed from %0d to %0d", $realtime, first_id, arid);
      errors++;
    end
    if (arid != 4'd0) begin
      $display("ERROR: %0.1f ns ARID is %0d, not 0", $realtime, arid);
      errors++;
    end
    if (arlen != 8'd3 || arsize != 3'd4 || arburst != 2'd1) begin
      $display("ERROR: %0.1f ns burst at 0x%010h has ARLEN %0d ARSIZE %0d ARBURST %0d, not an INCR4 of 16-byte beats",
               $realtime, araddr, arlen, arsize, arburst);
      errors++;
    end
    if (arcache != 4'b0011 || arprot != 3'b000) begin
      $display("ERROR: %0.1f ns burst at 0x%010h has ARCACHE %b ARPROT %b", $realtime, araddr, arcache, arprot);
      errors++;
    end
    if (araddr[5:0] != 6'd0) begin
      $display("ERROR: %0.1f ns burst address 0x%010h is not 64-byte aligned", $realtime, araddr);
      errors++;
    end
    if (frame_of(araddr, 64) < 0) begin
      $display("ERROR: %0.1f ns burst at 0x%010h reads outside every source frame", $realtime, araddr);
      errors++;
    end
    burst.address = araddr;
    burst.id = arid;
    burst.due = edges + 1 + latency;
    burst.error = error_of_burst.exists(bursts) ? error_of_burst[bursts] : OKAY;
    burst.error_beats = error_beats_of_burst.exists(bursts) ? error_beats_of_burst[bursts] : 4'b1010;
    burst.delayed = delay_armed && araddr == delay_address;
    if (burst.delayed) begin
      burst.due += delay_cycles;
      delay_armed = 1'b0;
      delayed_open = 1'b1;
    end
    if (trace)
      $display("burst %0d at edge %0d: 0x%010h%s", bursts, edges + 1, araddr, burst.delayed ? " delayed" : "");
    if (count_repeats) begin
      if (reads_of.exists(araddr)) begin
        if (repeats == 0) begin
          first_repeat = araddr;
          first_repeat_edge = edges + 1;
        end
        repeats++;
        reads_of[araddr]++;
      end else begin
        reads_of[araddr] = 1;
      end
    end
    queue.push_back(burst);
    if (first_burst_edge < 0)
      first_burst_edge = edges + 1;
    last_burst_edge = edges + 1;
    bursts++;
    if (queue.size() > outstanding_peak)
      outstanding_peak = queue.size();
  endtask

  // BEAT OUTPUT
  // Beats 1 and 3 of a burst marked for an error carry the error response
  // unless a run names other beats, so the burst counts once although two of
  // its beats are bad.
  task automatic show_beat();
    burst_t      burst;
    logic [39:0] address;
    int          f;
    burst = queue[0];
    address = burst.address + 40'(16 * beat_number);
    f = frame_of(address, 16);
    rid = burst.id;
    rlast = (beat_number == 3);
    if (f < 0) begin
      rdata = '0;
      rresp = SLVERR;
    end else begin
      rdata = beat_data(f, address);
      rresp = (burst.error != OKAY && burst.error_beats[beat_number]) ? burst.error : OKAY;
    end
    rvalid = 1'b1;
  endtask

  initial begin
    frames = 0;
    latency = DEFAULT_LATENCY;
    stall = 1'b0;
    block_address = 1'b0;
    trace = 1'b0;
    delay_armed = 1'b0;
    delay_address = '0;
    delay_cycles = 0;
    delayed_open = 1'b0;
    delayed_return_edge = -1;
    count_repeats = 1'b0;
    wait_cycles = 0;
    random_state = 32'h1234_5678;
    errors = 0;
    clear_counts();
    id_seen = 1'b0;
    first_id = '0;
    beat_number = 0;
    edges = 0;
    held_address = 1'b0;
    held_araddr = '0;
    reset_seen = 1'b0;
    arready = 1'b1;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
  end

  always @(posedge core_clk)
    edges <= edges + 1;

  // While the reset pin is low the outputs hold, so that a port that is not
  // gated by its reset would complete a transfer and be caught. Bursts in
  // flight are dropped when the pin rises, as a bridge reset with the core does.
  initial begin
    bit address_shake;
    bit data_shake;
    bit flush;
    flush = 1'b0;
    forever begin
      @(posedge sample_clk);
      address_shake = arvalid && arready;
      data_shake = rvalid && rready;
      if (rst_n && reset_seen) begin
        if (held_address && !(arvalid && araddr == held_araddr)) begin
          $display("ERROR: %0.1f ns ARVALID or ARADDR changed before ARREADY", $realtime);
          errors++;
        end
        held_address = arvalid && !arready;
        held_araddr = araddr;
        if (address_shake)
          accept_burst();
        if (data_shake) begin
          beats++;
          last_beat_edge = edges + 1;
          beat_number++;
          if (beat_number == 4) begin
            beat_number = 0;
            if (queue[0].delayed) begin
              delayed_open = 1'b0;
              delayed_return_edge = edges + 1;
            end
            void'(queue.pop_front());
          end
        end
        wait_cycles = (rvalid && !rready) ? wait_cycles + 1 : 0;
        if (wait_cycles > longest_wait)
          longest_wait = wait_cycles;
      end else begin
        held_address = 1'b0;
      end

      @(negedge core_clk);
      if (!rst_n) begin
        reset_seen = 1'b1;
        flush = 1'b1;
        queue.delete();
        delayed_open = 1'b0;
        beat_number = 0;
        continue;
      end
      if (flush) begin
        flush = 1'b0;
        rvalid = 1'b0;
      end
      if (data_shake || !rvalid) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        if (queue.size() > 0 && queue[0].due <= edges + 1 && !(stall && next_random() % 4 == 0))
          show_beat();
      end
      arready = !block_address && (!stall || (next_random() % 3 != 0));
    end
  end

endmodule
