module scan_out_gate (
    input  logic chain_end,
    input  logic scan_en,
    output logic scan_out
);

    // the scan stitcher reconnects chain_end to the last flop of its chain
    sg13g2_and2_1 u_cell (
        .A(chain_end),
        .B(scan_en),
        .X(scan_out)
    );

endmodule
