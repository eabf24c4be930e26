// kit mux, as a plain mux
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module reset_sync_fall (
  input logic clk,
  input logic rst_n
);

  logic rst_n_out;
  logic rst_n_seen;
  logic out_seen;
  logic started = 1'b0;

  oc_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_out)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_n_seen <= rst_n;
    out_seen <= rst_n_out;
  end

  // the chip starts in reset, and with rst_n high through a clock edge the
  // output never falls at that edge
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n_seen && rst_n && out_seen) begin
      assert (rst_n_out);
    end
  end

endmodule
