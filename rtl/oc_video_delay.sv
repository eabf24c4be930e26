module oc_video_delay #(
  parameter int WIDTH = 20,
  parameter int SCAN_BITS = 8,
  parameter int STAGES = 8
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    logic [STAGES:0] chain;
    logic            tail;
    logic            trimmed;

    assign chain[0] = data_in[k];

    // delay stages
    for (genvar j = 0; j < STAGES; j++) begin : g_stage
      (* keep *)
      sg13g2_dlygate4sd3_1 u_delay (
        .A (chain[j]),
        .X (chain[j+1])
      );
    end

    // the shorter last stage splits the margin evenly between hold at the
    // fast corner and setup at the slow one
    (* keep *)
    sg13g2_dlygate4sd2_1 u_tail (
      .A (chain[STAGES]),
      .X (tail)
    );

    // The bits below SCAN_BITS already pass the scan-out mux, whose delay
    // stands in for the trim cell, so every bit leaves with the same delay.
    if (k < SCAN_BITS) begin : g_untrimmed
      assign trimmed = tail;
    end else begin : g_trim
      (* keep *)
      sg13g2_dlygate4sd1_1 u_trim (
        .A (tail),
        .X (trimmed)
      );
    end

    // pad driver, so that the wire to the pad hardly moves the delay
    (* keep *)
    sg13g2_buf_4 u_driver (
      .A (trimmed),
      .X (data_out[k])
    );
  end

endmodule
