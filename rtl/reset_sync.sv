module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic [1:0] stage;

  // both edges of the pin are synchronized on plain flops and the reset is
  // applied synchronously downstream, because the kit's scan flops have no
  // asynchronous reset
  always_ff @(posedge clk) begin
    stage[0] <= reset_in_n;
    stage[1] <= stage[0];
  end

  assign reset = !stage[1];

endmodule
