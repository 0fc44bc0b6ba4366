`timescale 1ns/1ps

// the kit's flop with 10 ps added on QN, because the clock trees have no
// delay in this simulation and a flop on a deeper branch would otherwise
// take its neighbour's new state

module SDFHx1_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx1_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = kit_qn;
endmodule

module SDFHx2_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx2_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = kit_qn;
endmodule

module SDFHx3_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx3_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = kit_qn;
endmodule

module SDFHx4_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  wire kit_qn;
  SDFHx4_ASAP7_75t_R u_kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = kit_qn;
endmodule
