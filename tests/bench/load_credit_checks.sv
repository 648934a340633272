// Load credit checks at the ports of tattler_cu

`timescale 1ns/1ps

// The first of the 64 credits after a reset. The interface places it in the
// third cycle after srst_n rises, once srst_n has been low for its minimum of
// 8 cycles. The bench itself accepts a first credit in any of the 8 cycles
// after srst_n rises, and checks ld_credit while srst_n is low; this check
// pins the cycle.
module load_credit_check (
  input logic sclk,
  input logic srst_n,
  input logic ld_credit
);

  localparam int MIN_RESET_EDGES = 8;
  localparam int FIRST_CREDIT_CYCLE = 3;

  int low_edges = 0;
  int since_release = 0;
  bit judged = 1'b0;

  // At each edge, ld_credit holds the value of the cycle that the edge ends.
  // The first edge that samples srst_n high ends the first cycle after it rose.
  always @(posedge sclk) begin
    if (srst_n !== 1'b1) begin
      low_edges++;
      since_release = 0;
      judged = 1'b0;
    end else begin
      if (low_edges > 0) judged = low_edges >= MIN_RESET_EDGES;
      low_edges = 0;
      if (since_release < 1000) since_release++;
      if (judged && since_release < FIRST_CREDIT_CYCLE && ld_credit !== 1'b0) begin
        tattler_cu_tb.fail($sformatf("ld_credit high in cycle %0d after srst_n rose", since_release));
      end
      if (judged && since_release == FIRST_CREDIT_CYCLE) begin
        if (ld_credit !== 1'b1) begin
          tattler_cu_tb.fail($sformatf("no ld_credit in cycle %0d after srst_n rose", FIRST_CREDIT_CYCLE));
        end else begin
          $display("cycle %0d: first ld_credit in cycle %0d after srst_n rose", tattler_cu_tb.cycle, FIRST_CREDIT_CYCLE);
        end
      end
    end
  end

endmodule

bind tattler_cu_tb load_credit_check u_load_credit_check (.sclk, .srst_n, .ld_credit);
