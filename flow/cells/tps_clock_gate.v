// ------------------------------------------------------------------------------
// tps_clock_gate.v
// Clock gate wrapper mapped to the kit's ICG cell
// ------------------------------------------------------------------------------

module tps_clock_gate (
    input  clk,
    input  enable,
    input  reset_active,
    input  test_enable,
    output gated_clk
);

    wire gate_enable;

    // Open during reset so synchronous resets reach the registers behind the gate
    assign gate_enable = enable | reset_active;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
