// ------------------------------------------------------------------------------
// tps_slice_tokens.sv
// Departure tokens held by one slice
// ------------------------------------------------------------------------------

module tps_slice_tokens (
    input  logic clk,
    input  logic rst,
    input  logic token_grant,
    input  logic token_consume,
    input  logic token_restore,
    input  logic token_give_back,
    input  logic due_work,
    input  logic early_work,
    input  logic pipe_busy,
    output logic token_available,
    output logic request_due,
    output logic request_early,
    output logic token_return
);

    localparam int DUE_TARGET   = 4;
    localparam int EARLY_TARGET = 2;
    localparam int IDLE_CYCLES  = 4;

    logic [3:0] tokens;
    logic [2:0] idle_count;
    logic       idle_return;

    // tokens are given back only after the slice has had no use for them for a few cycles
    assign idle_return = (tokens != '0) && (idle_count == 3'(IDLE_CYCLES)) && !token_consume;

    always_ff @(posedge clk) begin
        if (rst) begin
            tokens     <= '0;
            idle_count <= '0;
        end else begin
            tokens <= tokens + {3'd0, token_grant} + {3'd0, token_restore}
                      - {3'd0, token_consume} - {3'd0, idle_return};
            if (due_work || early_work || pipe_busy || tokens == '0) begin
                idle_count <= '0;
            end else if (idle_count != 3'(IDLE_CYCLES)) begin
                idle_count <= idle_count + 1'b1;
            end
        end
    end

    assign token_available = (tokens != '0);
    assign request_due     = due_work && (tokens < 4'(DUE_TARGET));
    assign request_early   = !due_work && early_work && (tokens < 4'(EARLY_TARGET));
    assign token_return    = token_give_back || idle_return;

endmodule
