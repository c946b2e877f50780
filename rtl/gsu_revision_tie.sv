module gsu_revision_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // both branches name one block, so the cell's path is the same for either value;
  // a metal-only change moves its readers to the spare tie of the other value beside it
  if (VALUE) begin : g_value
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
  end else begin : g_value
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
  end

endmodule
