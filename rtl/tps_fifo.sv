// ------------------------------------------------------------------------------
// tps_fifo.sv
// Request queue with an early full flag
// ------------------------------------------------------------------------------

module tps_fifo #(
    parameter int WIDTH     = 10,
    parameter int DEPTH     = 8,
    parameter int THRESHOLD = 2
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_mode,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             not_empty,
    output logic [WIDTH-1:0] head_data,
    output logic             almost_full
);

    localparam int PTR_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]    entry_data [DEPTH];
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] read_ptr;
    logic [PTR_BITS:0]   count;

    // pointers and count
    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            count <= count + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop};
        end
    end

    // storage, one gated clock per entry
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             entry_clk;
        logic             entry_write;
        logic [WIDTH-1:0] entry;

        assign entry_write = push && (write_ptr == PTR_BITS'(index));

        tps_clock_gate u_gate (
            .clk          (clk),
            .enable       (entry_write),
            .reset_active (rst),
            .test_enable  (scan_mode),
            .gated_clk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= push_data;
        end

        assign entry_data[index] = entry;
    end

    // Head register, a copy of the entry at the read pointer, so that the
    // head does not wait for the read multiplexer. Every entry loads push_data
    // while its gate is open in reset or scan, and so does the copy.
    logic [PTR_BITS-1:0] read_ptr_after;
    logic [WIDTH-1:0]    head_stay;
    logic [WIDTH-1:0]    head_after;
    logic [WIDTH-1:0]    head;

    assign read_ptr_after = read_ptr + 1'b1;
    assign head_stay      = (push && write_ptr == read_ptr) ? push_data : head;
    assign head_after     = (push && write_ptr == read_ptr_after) ? push_data : entry_data[read_ptr_after];

    always_ff @(posedge clk) begin
        if (rst || scan_mode) begin
            head <= push_data;
        end else if (pop) begin
            head <= head_after;
        end else begin
            head <= head_stay;
        end
    end

    assign not_empty   = (count != '0);
    assign head_data   = head;
    assign almost_full = (count >= (PTR_BITS+1)'(THRESHOLD));

endmodule
