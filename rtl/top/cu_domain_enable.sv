// Top clock domain enable

module cu_domain_enable (
  input  logic       sclk,
  input  logic       srst_n,
  input  logic       rst_n,
  input  logic       disp_valid,
  input  logic       disp_ready,
  input  logic       buffer_empty,
  input  logic       ld_valid,
  input  logic [3:0] clock_en,
  input  logic [3:0] ret_valid,
  input  logic [3:0] sd_valid,
  input  logic [3:0] lw_done,
  input  logic       quiet,
  output logic       gate_enable
);

  logic simd_clock_q;
  logic enable_q;

  // Follow the partitions' own entry gates, which pass an edge two cycles
  // after clock_en or the staged reset
  always_ff @(posedge sclk) begin
    simd_clock_q <= clock_en != 4'b0000 || !rst_n;
  end

  // Open the domain for the next edge on any event that can reach it. The
  // port handshakes are taken raw, since their registers fill one cycle
  // before the gated registers see them.
  always_ff @(posedge sclk) begin
    enable_q <= !srst_n || !rst_n
             || (disp_valid && disp_ready) || !buffer_empty
             || ld_valid
             || clock_en != 4'b0000 || simd_clock_q
             || ret_valid != 4'b0000 || sd_valid != 4'b0000 || lw_done != 4'b0000
             || !quiet;
  end

  assign gate_enable = enable_q;

endmodule
