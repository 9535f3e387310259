`timescale 1ns/1ps

// the fault model without faults against the shared model, in four states
module ram_compare_tb;

  parameter integer CYCLES = 50000;

  reg clk = 1'b0;
  reg ce_in = 1'b0;
  reg we_in = 1'b0;
  reg [7:0] addr_in = 8'b0;
  reg [31:0] wd_in = 32'b0;
  wire [31:0] shared_out;
  wire [31:0] fault_out;

  shared_fakeram7_256x32 shared (
    .rd_out(shared_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  fakeram7_256x32 faults (
    .rd_out(fault_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  integer cycle;
  integer mismatches = 0;
  integer seed = 1;

  // a few addresses often, so that reads hit written words, and now and then an unknown input
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      ce_in = ({$random(seed)} % 64 == 0) ? 1'bx : $random(seed);
      we_in = ({$random(seed)} % 64 == 0) ? 1'bx : $random(seed);
      addr_in = ({$random(seed)} % 2) ? {$random(seed)} % 8 : $random(seed);
      if ({$random(seed)} % 128 == 0) addr_in[{$random(seed)} % 8] = 1'bx;
      wd_in = $random(seed);
      if ({$random(seed)} % 128 == 0) wd_in[{$random(seed)} % 32] = 1'bx;
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (fault_out !== shared_out) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5)
          $display("cycle %0d: shared model %h, fault model %h", cycle, shared_out, fault_out);
      end
    end
    $display("bist netlist model: %0d of %0d cycles differ from the shared model: %s", mismatches, CYCLES,
      mismatches == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
