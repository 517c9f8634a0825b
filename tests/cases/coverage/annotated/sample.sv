	// verilator_coverage annotation
        // Counter with one branch that the sample run never takes.
        module sample (input logic clk, input logic load, output logic [7:0] count);
 1106438  always_ff @(posedge clk)
%000000    if (load) count <= '0;
 001024    else      count <= count + 8'd1;
        endmodule
