// Unknown-value check of one control output on both edges of its clock
`timescale 1ns/1ps

module fourstate_probe #(
  parameter string NAME = "output",
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic armed,
  input logic [WIDTH-1:0] value
);

  int checks = 0;
  int unknowns = 0;

  // At a rising edge the value is the one settled in the cycle before, at a
  // falling edge the one loaded by that rising edge.
  always @(posedge clk or negedge clk) begin
    if (armed) begin
      checks++;
      if ($isunknown(value)) begin
        unknowns++;
        if (unknowns == 1) begin
          $display("FOURSTATE UNKNOWN %s value=%b time=%0.3f ns", NAME, value, $realtime);
        end
      end
    end
  end

  final begin
    $display("FOURSTATE PROBE %s checks=%0d unknown=%0d", NAME, checks, unknowns);
  end

endmodule
