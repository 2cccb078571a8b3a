module cpc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] value
);

  // One tie cell a bit, kept through synthesis and layout, so that a change
  // of metal and via alone can move any bit to a tie cell of the other value.
  for (genvar i = 0; i < 8; i++) begin : bits
    if (VALUE[i]) begin : high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value[i])
      );
    end else begin : low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value[i])
      );
    end
  end

endmodule
