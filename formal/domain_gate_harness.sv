// Domain gate proof harness

`include "domain_gate_registers.svh"

// A register may change only at an edge after its gate's enable was high
`define DOMAIN_REGISTER(name, msb, lsb, gate) \
  name: assert (enable_q[gate] || state[msb:lsb] == state_q[msb:lsb]);

module domain_gate_harness (
  input  logic         sclk,
  input  logic         srst_n,
  input  logic         disp_valid,
  input  logic [67:0]  disp_op,
  input  logic         ld_valid,
  input  logic [3:0]   ld_wave,
  input  logic [4:0]   ld_vgpr,
  input  logic [511:0] ld_data,
  input  logic         st_ready,
  input  logic         refrst_n,
  input  logic [27:0]  scan_in
);

  logic [`DOMAIN_STATE_BITS-1:0] state;
  logic [`DOMAIN_STATE_BITS-1:0] state_q;
  logic [`DOMAIN_GATES-1:0]      enable;
  logic [`DOMAIN_GATES-1:0]      enable_q;
  logic                          started = 1'b0;
  logic                          judged = 1'b0;

  // Hold scan_en low, because a shift opens every gate
  tattler_cu dut (
    .sclk          (sclk),
    .srst_n        (srst_n),
    .disp_valid    (disp_valid),
    .disp_op       (disp_op),
    .disp_ready    (),
    .cmp_done      (),
    .cmp_fault     (),
    .cmp_load      (),
    .ld_valid      (ld_valid),
    .ld_wave       (ld_wave),
    .ld_vgpr       (ld_vgpr),
    .ld_data       (ld_data),
    .ld_credit     (),
    .st_valid      (),
    .st_load       (),
    .st_wave       (),
    .st_vgpr       (),
    .st_addr       (),
    .st_data       (),
    .st_ready      (st_ready),
    .refclk        (sclk),
    .refrst_n      (refrst_n),
    .pm_idle       (),
    .pm_idle_count (),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .domain_state  (state),
    .domain_enable (enable)
  );

  // Keep the last cycle
  always_ff @(posedge sclk) begin
    started <= 1'b1;
    judged <= started;
    state_q <= state;
    enable_q <= enable;
  end

  // Enter reset from any state
  always_comb begin
    if (!started) assume (!srst_n);
  end

  // Check the gated registers from the second edge. At the first edge after
  // power-up the staged reset and the enable register hold any value, and
  // the gates open only once srst_n has set the enable register, so the
  // registers that the staged reset clears see its second edge.
  always_comb begin
    if (judged) begin
      `DOMAIN_REGISTER_CHECKS
    end
  end

endmodule
