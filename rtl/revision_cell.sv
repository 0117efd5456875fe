// Metal revision bit, strapped to one of two tie cells
module revision_cell #(
    parameter bit VALUE = 1'b0
) (
    output logic level
);

    logic high;
    logic low;

    // Both cells are placed whatever VALUE is, so that a metal-only change
    // can move the strap to the other output.
    sg13g2_tiehi u_tiehi (
        .L_HI (high)
    );

    sg13g2_tielo u_tielo (
        .L_LO (low)
    );

    assign level = VALUE ? high : low;

endmodule
