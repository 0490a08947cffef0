// ------------------------------------------------------------------------------
// tps_find_first.sv
// First set bit at or after a start position, with wrap
// ------------------------------------------------------------------------------

module tps_find_first #(
    parameter int WIDTH = 256
) (
    input  logic [WIDTH-1:0]         bits,
    input  logic [$clog2(WIDTH)-1:0] start,
    output logic                     found,
    output logic [$clog2(WIDTH)-1:0] position
);

    localparam int INDEX_BITS = $clog2(WIDTH);
    localparam int GROUP      = 16;
    localparam int GROUPS     = WIDTH / GROUP;
    localparam int GROUP_BITS = $clog2(GROUPS);

    logic [WIDTH-1:0]      upper_bits;
    logic                  upper_found;
    logic [INDEX_BITS-1:0] upper_position;
    logic                  any_found;
    logic [INDEX_BITS-1:0] any_position;

    // two searches: from the start upwards, and from bit 0 after a wrap
    for (genvar index = 0; index < WIDTH; index++) begin : g_upper
        assign upper_bits[index] = bits[index] && (INDEX_BITS'(index) >= start);
    end

    tps_priority #(.WIDTH(WIDTH), .GROUP(GROUP)) u_upper (
        .bits     (upper_bits),
        .found    (upper_found),
        .position (upper_position)
    );

    tps_priority #(.WIDTH(WIDTH), .GROUP(GROUP)) u_any (
        .bits     (bits),
        .found    (any_found),
        .position (any_position)
    );

    assign found    = any_found;
    assign position = upper_found ? upper_position : any_position;

endmodule
