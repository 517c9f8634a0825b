// Counter with one branch that the sample run never takes.
module sample (input logic clk, input logic load, output logic [7:0] count);
  always_ff @(posedge clk)
    if (load) count <= '0;
    else      count <= count + 8'd1;
endmodule
