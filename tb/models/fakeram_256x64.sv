// pins of every instance as sampled at its last clock edge, so that a
// testbench can judge the accesses without names inside the design
package fakeram_256x64_pins;
  int count = 0;
  bit select [$];
  bit write [$];
endpackage

// behavioural model of the platform SRAM: a write replaces the word, a read
// gives the old word one cycle later, and the output holds while idle
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import fakeram_256x64_pins::*;

  logic [63:0] mem [0:255];
  int          index;

  initial begin
    index = count;
    count++;
    select.push_back(1'b0);
    write.push_back(1'b0);
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  always @(posedge clk) begin
    select[index] = ce_in;
    write[index] = we_in;
  end

endmodule
