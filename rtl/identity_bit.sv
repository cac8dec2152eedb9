// One identity bit from its own kit tie cell, which synthesis and layout keep so that a metal change can flip it
module identity_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : tie_high
    (* dont_touch = "true" *)
    sg13g2_tiehi u_cell (
      .L_HI(value)
    );
  end else begin : tie_low
    (* dont_touch = "true" *)
    sg13g2_tielo u_cell (
      .L_LO(value)
    );
  end

endmodule
