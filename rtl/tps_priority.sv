// ------------------------------------------------------------------------------
// tps_priority.sv
// Priority encoder as a balanced tree, lowest set bit first
// ------------------------------------------------------------------------------

module tps_priority #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0]         bits,
    output logic                     found,
    output logic [$clog2(WIDTH)-1:0] position
);

    localparam int LEVELS = $clog2(WIDTH);

    // Each level pairs the nodes of the one below. A node keeps the lower
    // child's position while that child holds a set bit.
    logic [WIDTH-1:0]  node_any      [LEVELS+1];
    logic [LEVELS-1:0] node_position [LEVELS+1][WIDTH];

    always_comb begin
        for (int level = 0; level <= LEVELS; level++) begin
            node_any[level] = '0;
            for (int node = 0; node < WIDTH; node++) begin
                node_position[level][node] = '0;
            end
        end

        node_any[0] = bits;

        for (int level = 0; level < LEVELS; level++) begin
            for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
                node_any[level+1][node] = node_any[level][2*node] || node_any[level][2*node+1];
                if (node_any[level][2*node]) begin
                    node_position[level+1][node] = node_position[level][2*node];
                end else begin
                    node_position[level+1][node]        = node_position[level][2*node+1];
                    node_position[level+1][node][level] = 1'b1;
                end
            end
        end
    end

    assign found    = node_any[LEVELS][0];
    assign position = node_position[LEVELS][0];

endmodule
