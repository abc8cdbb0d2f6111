// Clock OR cell

module tpb_clock_or #(
  parameter int INPUTS = 3
) (
  input  logic [INPUTS-1:0] clock_in,
  output logic              clock_out
);

  // Pick the cell by input count
  if (INPUTS == 3) begin : three_inputs
    OR3x2_ASAP7_75t_R u_cell (
      .A(clock_in[0]),
      .B(clock_in[1]),
      .C(clock_in[2]),
      .Y(clock_out)
    );
  end else begin : two_inputs
    OR2x2_ASAP7_75t_R u_cell (
      .A(clock_in[0]),
      .B(clock_in[1]),
      .Y(clock_out)
    );
  end

endmodule
