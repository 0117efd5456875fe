// One metal revision bit: a tie-high and a tie-low cell side by side, with the
// bit strapped to the output that VALUE picks. Both cells are always placed,
// so a metal-only change can move the strap to the other one.
module revision_cell #(
    parameter bit VALUE = 1'b0
) (
    output logic level
);

    logic high;
    logic low;

    sg13g2_tiehi u_tiehi (
        .L_HI (high)
    );

    sg13g2_tielo u_tielo (
        .L_LO (low)
    );

    assign level = VALUE ? high : low;

endmodule
