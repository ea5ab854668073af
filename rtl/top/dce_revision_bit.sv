// One bit of the ID register's revision byte, driven by a kit tie cell. A tie
// cell of the other value stands beside it, unconnected, so that a change of
// revision moves the bit's wire from one to the other in metal alone.
module dce_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic other_value;

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
    TIELOx1_ASAP7_75t_R u_tie_other (
      .L (other_value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
    TIEHIx1_ASAP7_75t_R u_tie_other (
      .H (other_value)
    );
  end

endmodule
