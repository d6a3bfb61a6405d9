// Output FIFO and AXI4-Stream packing.
module ldc_stream import ldc_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,         // gates TVALID

  input  logic         result_valid,
  input  pair_result_t result,
  output logic         stream_hold,
  output logic         frame_sent,       // the frame's last beat was accepted

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser
);

  // Once stream_hold is set, at most twelve more pairs arrive: one that the
  // tag stage issues while the hold register is set, six in the hit path,
  // four in the filter and one for the hold register itself.
  localparam int DEPTH = 16;
  localparam int MARGIN = 12;
  localparam int POINTER_BITS = $clog2(DEPTH);

  pair_result_t            storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    take;
  logic                    beat_valid;
  logic                    beat_frame_last;
  logic [29:0]             beat_pixel1;
  logic [29:0]             beat_pixel0;
  logic                    beat_done;

  // FIFO
  assign beat_done = beat_valid && m_axis_tready;
  assign take = (count != '0) && (!beat_valid || m_axis_tready);
  assign count_next = count + {{POINTER_BITS{1'b0}}, result_valid} - {{POINTER_BITS{1'b0}}, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      stream_hold <= 1'b0;
    end else begin
      count <= count_next;
      stream_hold <= (count_next > (POINTER_BITS+1)'(DEPTH - MARGIN));
      if (result_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      storage[write_pointer] <= result;
    end
  end

  // OUTPUT BEAT
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      frame_sent <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      frame_sent <= beat_done && beat_frame_last;
      if (take) begin
        beat_valid <= 1'b1;
        m_axis_tlast <= storage[read_pointer].marks.line_last;
        m_axis_tuser <= storage[read_pointer].marks.frame_first;
      end else if (m_axis_tready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // The alpha bits of both pixels are constant 1 and held by no register, so
  // they are known from reset on.
  always_ff @(posedge clk) begin
    if (take) begin
      beat_pixel1 <= storage[read_pointer].pixel1;
      beat_pixel0 <= storage[read_pointer].pixel0;
      beat_frame_last <= storage[read_pointer].marks.frame_last;
    end
  end

  assign m_axis_tdata = {2'b11, beat_pixel1, 2'b11, beat_pixel0};

  // TVALID falls with the port's reset copy, on the edge where the logic
  // behind it enters reset.
  assign m_axis_tvalid = beat_valid && !port_rst;

endmodule
