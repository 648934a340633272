// Four-state reset harness

`timescale 1ns/1ps

module own_reset_harness;

  localparam real SCLK_PERIOD = 1.25;
  localparam real REFCLK_PERIOD = 10.0;
  localparam int  SRST_CYCLES = 8;
  localparam int  REFRST_CYCLES = 2;
  localparam int  GATE_WAIT_LIMIT = 400;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_LOAD = 8'h02;
  localparam logic [7:0] OP_STORE = 8'h03;
  localparam logic [7:0] OP_FMA = 8'h10;
  localparam logic [7:0] OP_IADD = 8'h20;

  logic         sclk = 1'b0;
  logic         refclk = 1'b0;
  logic         srst_n = 1'b0;
  logic         refrst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic [67:0]  disp_op = '0;
  logic         disp_ready;
  logic [15:0]  cmp_done;
  logic [15:0]  cmp_fault;
  logic [15:0]  cmp_load;
  logic         ld_valid = 1'b0;
  logic [3:0]   ld_wave = '0;
  logic [4:0]   ld_vgpr = '0;
  logic [511:0] ld_data = '0;
  logic         ld_credit;
  logic         st_valid;
  logic         st_load;
  logic [3:0]   st_wave;
  logic [4:0]   st_vgpr;
  logic [31:0]  st_addr;
  logic [511:0] st_data;
  logic         st_ready = 1'b1;
  logic         pm_idle;
  logic [31:0]  pm_idle_count;
  logic [27:0]  scan_out;

  always #(SCLK_PERIOD / 2.0) sclk = ~sclk;

  // Start refclk out of phase with sclk
  initial begin
    #3.3;
    forever #(REFCLK_PERIOD / 2.0) refclk = ~refclk;
  end

  tattler_cu dut (
    .sclk          (sclk),
    .srst_n        (srst_n),
    .disp_valid    (disp_valid),
    .disp_op       (disp_op),
    .disp_ready    (disp_ready),
    .cmp_done      (cmp_done),
    .cmp_fault     (cmp_fault),
    .cmp_load      (cmp_load),
    .ld_valid      (ld_valid),
    .ld_wave       (ld_wave),
    .ld_vgpr       (ld_vgpr),
    .ld_data       (ld_data),
    .ld_credit     (ld_credit),
    .st_valid      (st_valid),
    .st_load       (st_load),
    .st_wave       (st_wave),
    .st_vgpr       (st_vgpr),
    .st_addr       (st_addr),
    .st_data       (st_data),
    .st_ready      (st_ready),
    .refclk        (refclk),
    .refrst_n      (refrst_n),
    .pm_idle       (pm_idle),
    .pm_idle_count (pm_idle_count),
    .scan_en       (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
  );

  // Judge every cycle once the first reset of each domain has acted
  bit judge_sclk = 1'b0;
  bit judge_refclk = 1'b0;
  int sclk_checked = 0;
  int refclk_checked = 0;
  int unknown_sclk = 0;
  int unknown_refclk = 0;
  int completed = 0;
  int loads_done = 0;
  int requests = 0;
  int gated_resets = 0;
  string phase = "power-up";

  task automatic report(input string name, input logic [63:0] value, input bit unknown);
    if (unknown && unknown_sclk + unknown_refclk <= REPORT_LIMIT) begin
      $display("UNKNOWN %0.1f ns %s %s = %b", $realtime, phase, name, value);
    end
  endtask

  always @(negedge sclk) begin
    if (judge_sclk) begin
      sclk_checked++;
      if ($isunknown({disp_ready, cmp_done, cmp_fault, cmp_load, ld_credit, st_valid,
                      dut.iss_ready, dut.lw_ready, dut.lw_done, dut.sd_valid, dut.ret_valid})) begin
        unknown_sclk++;
        report("disp_ready", 64'(disp_ready), $isunknown(disp_ready));
        report("cmp_done", 64'(cmp_done), $isunknown(cmp_done));
        report("cmp_fault", 64'(cmp_fault), $isunknown(cmp_fault));
        report("cmp_load", 64'(cmp_load), $isunknown(cmp_load));
        report("ld_credit", 64'(ld_credit), $isunknown(ld_credit));
        report("st_valid", 64'(st_valid), $isunknown(st_valid));
        report("iss_ready", 64'(dut.iss_ready), $isunknown(dut.iss_ready));
        report("lw_ready", 64'(dut.lw_ready), $isunknown(dut.lw_ready));
        report("lw_done", 64'(dut.lw_done), $isunknown(dut.lw_done));
        report("sd_valid", 64'(dut.sd_valid), $isunknown(dut.sd_valid));
        report("ret_valid", 64'(dut.ret_valid), $isunknown(dut.ret_valid));
      end
    end
  end

  always @(negedge refclk) begin
    if (judge_refclk) begin
      refclk_checked++;
      if ($isunknown({pm_idle, pm_idle_count})) begin
        unknown_refclk++;
        report("pm_idle", 64'(pm_idle), $isunknown(pm_idle));
        report("pm_idle_count", 64'(pm_idle_count), $isunknown(pm_idle_count));
      end
    end
  end

  // Count completions and answer requests
  logic [3:0] reply_wave;
  logic [4:0] reply_vgpr;
  bit         reply_owed = 1'b0;

  always @(posedge sclk) begin
    if (srst_n === 1'b1) begin
      completed += $countones(cmp_done);
      loads_done += $countones(cmp_load);
      if (st_valid === 1'b1 && st_ready) begin
        requests++;
        if (st_load === 1'b1) begin
          reply_owed = 1'b1;
          reply_wave = st_wave;
          reply_vgpr = st_vgpr;
        end
      end
    end
  end

  function automatic logic [67:0] operation(input logic [3:0] wave, input logic [7:0] opcode,
                                            input logic [4:0] destination, input logic [4:0] source_a,
                                            input logic [4:0] source_b, input logic [4:0] source_c,
                                            input logic [3:0] flags, input logic [31:0] literal);
    return {wave, opcode, destination, source_a, source_b, source_c, flags, literal};
  endfunction

  task automatic dispatch(input logic [67:0] op);
    @(negedge sclk);
    disp_valid = 1'b1;
    disp_op = op;
    do @(posedge sclk); while (disp_ready !== 1'b1);
    @(negedge sclk);
    disp_valid = 1'b0;
    disp_op = '0;
  endtask

  task automatic wait_sclk(input int cycles);
    repeat (cycles) @(negedge sclk);
  endtask

  task automatic reset_sclk();
    @(negedge sclk);
    srst_n = 1'b0;
    wait_sclk(SRST_CYCLES);
    srst_n = 1'b1;
  endtask

  task automatic reset_refclk();
    @(negedge refclk);
    refrst_n = 1'b0;
    repeat (REFRST_CYCLES) @(negedge refclk);
    refrst_n = 1'b1;
  endtask

  // Return one row of a load reply while a credit is held
  task automatic return_row();
    @(negedge sclk);
    ld_valid = 1'b1;
    ld_wave = reply_wave;
    ld_vgpr = reply_vgpr;
    ld_data = {16{32'h3F80_0000}};
    @(negedge sclk);
    ld_valid = 1'b0;
    reply_owed = 1'b0;
  endtask

  // Wake every SIMD with one wave each, reading VGPRs that were never written
  task automatic traffic();
    for (int s = 0; s < 4; s++) dispatch(operation(4'(4 * s), OP_CONFIG, 5'd1, 5'd0, 5'd0, 5'd0, 4'b0000, 32'd32));
    dispatch(operation(4'd0, OP_FMA, 5'd1, 5'd2, 5'd3, 5'd4, 4'b0000, 32'd0));
    dispatch(operation(4'd4, OP_IADD, 5'd5, 5'd1, 5'd0, 5'd0, 4'b0001, 32'd7));
    dispatch(operation(4'd8, OP_STORE, 5'd0, 5'd6, 5'd0, 5'd0, 4'b0000, 32'h100));
    dispatch(operation(4'd12, OP_LOAD, 5'd3, 5'd0, 5'd0, 5'd0, 4'b0000, 32'h200));
    dispatch(operation(4'd0, OP_FMA, 5'd7, 5'd1, 5'd1, 5'd1, 4'b0000, 32'd0));
    fork
      begin
        wait (reply_owed);
        return_row();
      end
      wait_sclk(200);
    join
  endtask

  // Let every wave go, so that the SIMD clocks stop after the hysteresis
  task automatic release_waves();
    for (int s = 0; s < 4; s++) dispatch(operation(4'(4 * s), OP_CONFIG, 5'd1, 5'd0, 5'd0, 5'd0, 4'b0000, 32'd0));
  endtask

  task automatic wait_gated();
    int waited = 0;
    while (dut.clock_en !== 4'b0000 && waited < GATE_WAIT_LIMIT) begin
      @(negedge sclk);
      waited++;
    end
    if (dut.clock_en === 4'b0000) begin
      gated_resets++;
    end else begin
      $display("NOT GATED clock_en = %b after %0d cycles", dut.clock_en, waited);
    end
  endtask

  initial begin
    // Power-up reset of both domains
    fork
      begin
        wait_sclk(SRST_CYCLES);
        srst_n = 1'b1;
        judge_sclk = 1'b1;
      end
      begin
        repeat (REFRST_CYCLES) @(negedge refclk);
        refrst_n = 1'b1;
        judge_refclk = 1'b1;
      end
    join
    $display("PHASE %0.1f ns resets released", $realtime);

    phase = "traffic";
    traffic();
    $display("PHASE %0.1f ns traffic done: %0d completed, %0d requests, %0d loads", $realtime, completed, requests, loads_done);

    // Reset the sclk domain while every partition is clock-gated
    phase = "gated";
    release_waves();
    wait_gated();
    $display("PHASE %0.1f ns clock_en = %b, srst_n asserted", $realtime, dut.clock_en);
    reset_sclk();
    wait_sclk(40);

    phase = "after gated reset";
    traffic();
    release_waves();
    wait_gated();

    // Reset refclk alone, then both with the partitions gated
    phase = "refrst_n alone";
    reset_refclk();
    repeat (4) @(negedge refclk);
    phase = "both resets";
    fork
      reset_refclk();
      reset_sclk();
    join
    repeat (4) @(negedge refclk);
    traffic();

    $display("FOUR STATE DONE sclk_cycles=%0d refclk_cycles=%0d unknown_sclk=%0d unknown_refclk=%0d completed=%0d requests=%0d loads=%0d gated_resets=%0d",
             sclk_checked, refclk_checked, unknown_sclk, unknown_refclk, completed, requests, loads_done, gated_resets);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("WATCHDOG at %0.1f ns in phase %s", $realtime, phase);
    $finish;
  end

endmodule
