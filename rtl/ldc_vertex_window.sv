// Vertex words of one mesh row for a walker, fetched ahead in line order.
module ldc_vertex_window #(
  parameter int VERTEX_BITS = 62,
  parameter int DEPTH       = 5        // words: the window, read ahead and the next line's first
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic                     stop,           // no further reads, those in flight still return

  // words of the next line, first to last
  input  logic                     line_load,
  input  logic [8:0]               line_first_word,
  input  logic [8:0]               line_last_word,
  input  logic                     line_pad,       // one more entry after the last word, not read
  output logic                     line_done,

  // mesh reads
  output logic                     read_valid,
  output logic [8:0]               read_word,
  input  logic                     read_grant,
  input  logic                     return_valid,
  input  logic [2*VERTEX_BITS-1:0] return_vertices,

  // window at the consumer
  input  logic                     shift,          // the pixel moved on by one word
  input  logic                     pop,
  input  logic [1:0]               pop_count,
  output logic                     available,
  output logic [VERTEX_BITS-1:0]   vertex0,
  output logic [VERTEX_BITS-1:0]   vertex1,
  output logic [VERTEX_BITS-1:0]   vertex2
);

  logic [2*VERTEX_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]         write_pointer;
  logic [DEPTH-1:0]         read_pointer;
  logic [DEPTH-1:0]         read_next1;
  logic [DEPTH-1:0]         read_next2;
  logic [DEPTH-1:0]         read_next3;
  logic [DEPTH-1:0]         select0;
  logic [DEPTH-1:0]         select1;
  logic [2:0]               count;
  logic [2:0]               in_flight;
  logic [2:0]               pushed;
  logic [2:0]               popped;
  logic [2*VERTEX_BITS-1:0] word0;
  logic [VERTEX_BITS-1:0]   word1_low;
  logic [8:0]               last_word;
  logic                     issuing;
  logic                     pad_pending;
  logic                     pad;
  logic                     space;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input int steps);
    return DEPTH'({pointer, pointer} >> (DEPTH - steps));
  endfunction

  // ISSUE
  // A word is requested only while the storage can take it on return. A line
  // whose last pixel needs no column of the word after its last base word
  // gets an empty entry there instead of a read, so that no word outside the
  // written mesh is read and every read counts its parity. The entry goes in
  // once the line's reads have returned, to keep the order.
  assign space = ({1'b0, count} + {1'b0, in_flight} < 4'(DEPTH));
  assign read_valid = issuing && space;
  assign pad = !issuing && pad_pending && (in_flight == 3'd0) && !return_valid && space;
  assign line_done = !issuing && !pad_pending;

  always_ff @(posedge clk) begin
    if (rst || start || stop) begin
      issuing <= 1'b0;
      pad_pending <= 1'b0;
      read_word <= '0;
      last_word <= '0;
    end else if (line_load) begin
      issuing <= 1'b1;
      pad_pending <= line_pad;
      read_word <= line_first_word;
      last_word <= line_last_word;
    end else begin
      if (read_valid && read_grant) begin
        read_word <= read_word + 9'd1;
        issuing <= (read_word != last_word);
      end
      if (pad) begin
        pad_pending <= 1'b0;
      end
    end
  end

  // STORAGE
  assign pushed = {2'b00, return_valid || pad};
  assign popped = pop ? {1'b0, pop_count} : 3'd0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      count <= '0;
      in_flight <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      count <= count + pushed - popped;
      in_flight <= in_flight + {2'b00, read_valid && read_grant} - {2'b00, return_valid};
      if (return_valid || pad) begin
        write_pointer <= rotate(write_pointer, 1);
      end
      if (pop) begin
        case (pop_count)
          2'd1: read_pointer <= read_next1;
          2'd2: read_pointer <= read_next2;
          2'd3: read_pointer <= read_next3;
          default: read_pointer <= read_pointer;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (return_valid && write_pointer[e]) begin
        entry[e] <= return_vertices;
      end
    end
  end

  // WINDOW
  assign read_next1 = rotate(read_pointer, 1);
  assign read_next2 = rotate(read_pointer, 2);
  assign read_next3 = rotate(read_pointer, 3);
  assign select0 = shift ? read_next1 : read_pointer;
  assign select1 = shift ? read_next2 : read_next1;
  assign available = (count >= (shift ? 3'd3 : 3'd2));

  always_comb begin
    word0 = '0;
    word1_low = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (select0[e]) begin
        word0 = word0 | entry[e];
      end
      if (select1[e]) begin
        word1_low = word1_low | entry[e][VERTEX_BITS-1:0];
      end
    end
  end

  assign vertex0 = word0[VERTEX_BITS-1:0];
  assign vertex1 = word0[2*VERTEX_BITS-1:VERTEX_BITS];
  assign vertex2 = word1_low;

endmodule
