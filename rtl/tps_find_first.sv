// ------------------------------------------------------------------------------
// tps_find_first.sv
// First set bit from a start position, with wrap
// ------------------------------------------------------------------------------

module tps_find_first #(
    parameter int WIDTH = 256
) (
    input  logic [WIDTH-1:0]         bits,
    input  logic [$clog2(WIDTH)-1:0] start,
    input  logic                     after_start,
    output logic                     found,
    output logic [$clog2(WIDTH)-1:0] position
);

    localparam int INDEX_BITS = $clog2(WIDTH);
    localparam int GROUP      = 16;
    localparam int GROUPS     = WIDTH / GROUP;
    localparam int GROUP_BITS = $clog2(GROUPS);
    localparam int LOW_BITS   = $clog2(GROUP);

    // Only the start's own group needs a masked search. Groups above it are
    // taken whole, and after a wrap the first nonempty group from 0 is taken.
    logic [GROUP_BITS-1:0] start_group;
    logic [LOW_BITS-1:0]   start_low;

    assign start_group = start[INDEX_BITS-1:LOW_BITS];
    assign start_low   = start[LOW_BITS-1:0];

    // inside each group
    logic [GROUPS-1:0]     group_any;
    logic [LOW_BITS-1:0]   group_low [GROUPS];

    for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_group
        tps_priority #(.WIDTH(GROUP)) u_group (
            .bits     (bits[group_index*GROUP +: GROUP]),
            .found    (group_any[group_index]),
            .position (group_low[group_index])
        );
    end

    // start group, from the start upwards, or from the bit above it
    logic [GROUP-1:0]    start_bits;
    logic [GROUP-1:0]    start_masked;
    logic                start_found;
    logic [LOW_BITS-1:0] start_position;

    assign start_bits = bits[start_group*GROUP +: GROUP];

    for (genvar bit_index = 0; bit_index < GROUP; bit_index++) begin : g_start_mask
        assign start_masked[bit_index] = start_bits[bit_index]
                                         && (after_start ? (LOW_BITS'(bit_index) > start_low)
                                                         : (LOW_BITS'(bit_index) >= start_low));
    end

    tps_priority #(.WIDTH(GROUP)) u_start (
        .bits     (start_masked),
        .found    (start_found),
        .position (start_position)
    );

    // groups above the start group
    logic [GROUPS-1:0]     later_any;
    logic                  later_found;
    logic [GROUP_BITS-1:0] later_group;

    for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_later
        assign later_any[group_index] = group_any[group_index] && (GROUP_BITS'(group_index) > start_group);
    end

    tps_priority #(.WIDTH(GROUPS)) u_later (
        .bits     (later_any),
        .found    (later_found),
        .position (later_group)
    );

    // after the wrap
    logic [GROUP_BITS-1:0] wrap_group;

    tps_priority #(.WIDTH(GROUPS)) u_wrap (
        .bits     (group_any),
        .found    (found),
        .position (wrap_group)
    );

    always_comb begin
        if (start_found) begin
            position = {start_group, start_position};
        end else if (later_found) begin
            position = {later_group, group_low[later_group]};
        end else begin
            position = {wrap_group, group_low[wrap_group]};
        end
    end

endmodule
