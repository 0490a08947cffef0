// ------------------------------------------------------------------------------
// xcheck_unreset_top.sv
// Top-level ports with one ready register left unreset
// ------------------------------------------------------------------------------

module tps_top (
  input  logic         clk_core,
  input  logic         clk_csr,
  input  logic         rst_core_n,
  input  logic         rst_csr_n,
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [12:0]  db_data,
  input  logic         rate_valid,
  output logic         rate_ready,
  input  logic [35:0]  rate_data,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         dep0_valid,
  output logic [11:0]  dep0_flow,
  input  logic         dep0_credit,
  output logic         dep1_valid,
  output logic [11:0]  dep1_flow,
  input  logic         dep1_credit,
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out
);

  logic ready_held;

  // Reset registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rate_ready <= 1'b0;
      dep0_valid <= 1'b0;
      dep1_valid <= 1'b0;
    end else begin
      rate_ready <= 1'b1;
      dep0_valid <= 1'b0;
      dep1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= csr_req;
    end
  end

  // The register without a reset
  always_ff @(posedge clk_core) begin
    ready_held <= ready_held;
  end

  assign db_ready  = ready_held;
  assign csr_rdata = '0;
  assign scan_out  = '0;
  assign dep0_flow = '0;
  assign dep1_flow = '0;
  assign pt_out    = pt_in;

endmodule
