module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];
   bit    [WORD_DEPTH-1:0]  corrupt;
   int                      index;

   // Every word powers up as all ones, which fails the mesh parity check,
   // so a read of a mesh word that was never written is counted.
   initial begin
      index = ldc_tb_pkg::register_macro($sformatf("%m"));
      corrupt = '0;
      foreach (mem[i])
         mem[i] = '1;
   end

   // A write stores the word, where the kit's model ORs it into the old one.
   // The read port returns the old word on a write, as the kit's model does,
   // and holds its value while ce_in is low.
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in) begin
            if (index < 32 && ldc_tb_pkg::fault_mask[index[4:0]])
               mem[addr_in] <= wd_in ^ (BITS'(1) << ldc_tb_pkg::fault_bit);
            else
               mem[addr_in] <= wd_in;
            corrupt[addr_in] <= index < 32 && ldc_tb_pkg::fault_mask[index[4:0]];
            if (index < 32)
               ldc_tb_pkg::macro_writes[index] += 1;
         end else if (index < 32 && corrupt[addr_in]) begin
            ldc_tb_pkg::corrupt_reads[index] += 1;
         end
         rd_out <= mem[addr_in];
      end
   end

endmodule
