module oc_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  // the kit has no dedicated clock buffer, so a strong plain buffer drives the pad
  (* keep *)
  sg13g2_buf_8 u_buf (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
