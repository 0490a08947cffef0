// ------------------------------------------------------------------------------
// tps_slice_regs.sv
// Status and scrub registers of one slice
// ------------------------------------------------------------------------------

module tps_slice_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    input  logic        splice_event,
    input  logic        spill_late_event,
    input  logic        scrub_pass_event,
    input  logic        ready,
    output logic [19:0] scrub_interval,
    output logic [31:0] cfg_rdata
);

    localparam logic [3:0] ADDR_STATUS = 4'h0;
    localparam logic [3:0] ADDR_SCRUB  = 4'h1;

    logic        status_splice;
    logic        status_spill_late;
    logic        status_scrub_pass;
    logic        write_status;
    logic        write_scrub;
    logic [31:0] read_value;

    assign write_status = cfg_valid && cfg_write && (cfg_addr == ADDR_STATUS);
    assign write_scrub  = cfg_valid && cfg_write && (cfg_addr == ADDR_SCRUB);

    // write-one-to-clear bits; an event in the same cycle wins
    always_ff @(posedge clk) begin
        if (rst) begin
            status_splice     <= 1'b0;
            status_spill_late <= 1'b0;
            status_scrub_pass <= 1'b0;
        end else begin
            status_splice     <= splice_event || (status_splice && !(write_status && cfg_wdata[0]));
            status_spill_late <= spill_late_event || (status_spill_late && !(write_status && cfg_wdata[1]));
            status_scrub_pass <= scrub_pass_event || (status_scrub_pass && !(write_status && cfg_wdata[3]));
        end
    end

    // scrub interval
    always_ff @(posedge clk) begin
        if (rst) begin
            scrub_interval <= 20'h10000;
        end else if (write_scrub) begin
            scrub_interval <= cfg_wdata[19:0];
        end
    end

    // read data, held until the next read
    always_comb begin
        read_value = '0;
        case (cfg_addr)
            ADDR_STATUS: read_value = {23'd0, ready, 4'd0, status_scrub_pass, 1'b0, status_spill_late, status_splice};
            ADDR_SCRUB:  read_value = {12'd0, scrub_interval};
            default:     read_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_rdata <= '0;
        end else if (cfg_valid && !cfg_write) begin
            cfg_rdata <= read_value;
        end
    end

endmodule
