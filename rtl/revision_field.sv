// Revision number held on kit tie cells, so that a metal change can set any bit.
module revision_field #(
  parameter logic [7:0] REVISION = 8'd1
) (
  output logic [7:0] revision
);

  // Each bit keeps a tie-high and a tie-low cell beside one buffer. The buffer
  // takes the tie that REVISION selects, and the other tie is left unloaded as
  // the spare for a metal-only change.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    (* keep *)
    BUFx2_ASAP7_75t_R u_load (
      .A (REVISION[i] ? high : low),
      .Y (revision[i])
    );
  end

endmodule
