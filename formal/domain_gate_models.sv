// Domain gate proof models

// Pass every edge of the clock gates
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

// Leave the read data free
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

// SIMD partition with free outputs. By the interface rule, the returns change
// only at an edge that the partition's own entry gate passes.
module cu_simd #(
  parameter int LANES = 2
) (
  input  logic                  sclk,
  input  logic                  srst_n,
  input  logic                  clock_en,
  input  logic                  iss_valid,
  input  logic [1:0]            iss_wave,
  input  logic [63:0]           iss_op,
  input  logic                  iss_fault,
  output logic                  iss_ready,
  input  logic                  lw_valid,
  input  logic [1:0]            lw_wave,
  input  logic [4:0]            lw_vgpr,
  input  logic [2:0]            lw_row,
  input  logic [32*LANES-1:0]   lw_data,
  output logic                  lw_ready,
  output logic                  lw_done,
  output logic [1:0]            lw_done_wave,
  output logic [4:0]            lw_done_vgpr,
  output logic                  sd_valid,
  output logic [2:0]            sd_row,
  output logic [32*LANES-1:0]   sd_data,
  output logic                  ret_valid,
  output logic [1:0]            ret_wave,
  output logic                  ret_fault,
  output logic                  ret_load,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int RETURN_BITS = 32 * LANES + 17;

  logic [RETURN_BITS-1:0] returns;
  logic [RETURN_BITS-1:0] returns_q;
  logic                   gate_enable_q;
  logic                   edge_passed;

  assign iss_ready = $anyseq;
  assign lw_ready = $anyseq;
  assign scan_out = $anyseq;

  assign returns = $anyseq;
  assign {lw_done, lw_done_wave, lw_done_vgpr, sd_valid, sd_row, sd_data,
          ret_valid, ret_wave, ret_fault, ret_load} = returns;

  // Follow the entry gate, whose enable is registered from clock_en and the
  // staged reset (srst_n here)
  always @(posedge sclk) begin
    gate_enable_q <= clock_en || !srst_n;
    edge_passed <= gate_enable_q;
    returns_q <= returns;
  end

  // Hold the returns over an edge that the gate stops
  always @* begin
    if (!edge_passed) assume (returns == returns_q);
  end

endmodule
