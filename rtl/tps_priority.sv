// ------------------------------------------------------------------------------
// tps_priority.sv
// Two-level priority encoder, lowest set bit first
// ------------------------------------------------------------------------------

module tps_priority #(
    parameter int WIDTH = 256,
    parameter int GROUP = 16
) (
    input  logic [WIDTH-1:0]         bits,
    output logic                     found,
    output logic [$clog2(WIDTH)-1:0] position
);

    localparam int GROUPS     = WIDTH / GROUP;
    localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
    localparam int LOW_BITS   = $clog2(GROUP);

    logic [GROUPS-1:0]   group_any;
    logic [LOW_BITS-1:0] group_low [GROUPS];
    logic [GROUP_BITS-1:0] first_group;

    // first level: inside each group
    for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_group
        logic [GROUP-1:0] slice_bits;

        assign slice_bits            = bits[group_index*GROUP +: GROUP];
        assign group_any[group_index] = |slice_bits;

        always_comb begin
            group_low[group_index] = '0;
            for (int bit_index = GROUP - 1; bit_index >= 0; bit_index--) begin
                if (slice_bits[bit_index]) begin
                    group_low[group_index] = LOW_BITS'(bit_index);
                end
            end
        end
    end

    // second level: across the groups
    always_comb begin
        first_group = '0;
        for (int group_index = GROUPS - 1; group_index >= 0; group_index--) begin
            if (group_any[group_index]) begin
                first_group = GROUP_BITS'(group_index);
            end
        end
    end

    assign found = |group_any;

    if (GROUPS > 1) begin : g_split
        assign position = {first_group, group_low[first_group]};
    end else begin : g_single
        assign position = group_low[0];
    end

endmodule
