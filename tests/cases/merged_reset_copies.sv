// Two core reset copies that Yosys merges, because the keep sits on the wire.
module merged_copy (
  input  logic clk,
  input  logic power_on_rst,
  input  logic request,
  output logic rst
);

  (* keep *)
  logic copy;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) copy <= 1'b1;
    else              copy <= request;

  assign rst = copy;

endmodule

module merged_reset_copies (
  input  logic       clk,
  input  logic       power_on_rst,
  input  logic       request,
  output logic [1:0] rst
);

  merged_copy first_reset (.clk, .power_on_rst, .request, .rst(rst[0]));
  merged_copy second_reset (.clk, .power_on_rst, .request, .rst(rst[1]));

endmodule
