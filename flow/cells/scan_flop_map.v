// ------------------------------------------------------------------------------
// scan_flop_map.v
// Techmap from plain to mux-scan flip-flops
// ------------------------------------------------------------------------------

// Scan enable and scan input stay low until the chains are stitched
module DFFHQNx1_ASAP7_75t_R (
    input  CLK,
    input  D,
    output QN
);

    SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
        .CLK (CLK),
        .D   (D),
        .SE  (1'b0),
        .SI  (1'b0),
        .QN  (QN)
    );

endmodule
