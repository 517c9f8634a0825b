// Last stage of the core reset, instantiated beside the logic it resets.
module reset_copy (
  input  logic clk,            // core_clk
  input  logic power_on_rst,   // asynchronous
  input  logic request,        // core reset synchronizer output
  output logic rst
);

  // The keep on the process stops Yosys merging copies that share the
  // request, because a kept wire alone still lets opt_merge join the flops.
  // The kept wire holds the name that the copy check looks for.
  (* keep *)
  logic copy;

  (* keep *)
  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) copy <= 1'b1;
    else              copy <= request;

`ifdef BREAK_CORE_RESET_COPY
  // Planted break: the copy passes the request on unregistered.
  assign rst = request;
`else
  assign rst = copy;
`endif

`ifndef SYNTHESIS
  // COPY CHECK
  // Every copy follows the request by exactly one cycle, so all units enter
  // and leave the core reset on the same edge.
  logic request_before;

  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      request_before <= 1'b1;
    end else begin
      request_before <= request;
      assert (rst == request_before)
        else $error("reset_copy: core reset copy %b, request a cycle before %b", rst, request_before);
    end
`endif

endmodule
