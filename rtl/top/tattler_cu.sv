// Tattler-CU top

module tattler_cu (
  input  logic         sclk,
  input  logic         srst_n,
  input  logic         disp_valid,
  input  logic [67:0]  disp_op,
  output logic         disp_ready,
  output logic [15:0]  cmp_done,
  output logic [15:0]  cmp_fault,
  output logic [15:0]  cmp_load,
  input  logic         ld_valid,
  input  logic [3:0]   ld_wave,
  input  logic [4:0]   ld_vgpr,
  input  logic [511:0] ld_data,
  output logic         ld_credit,
  output logic         st_valid,
  output logic         st_load,
  output logic [3:0]   st_wave,
  output logic [4:0]   st_vgpr,
  output logic [31:0]  st_addr,
  output logic [511:0] st_data,
  input  logic         st_ready,
  input  logic         refclk,
  input  logic         refrst_n,
  output logic         pm_idle,
  output logic [31:0]  pm_idle_count,
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  logic              rst_n;

  logic              join_valid;
  logic [3:0]        join_wave;
  logic [63:0]       join_op;
  logic              enq_ready;
  logic [15:0]       queue_full;
  logic [15:0]       head_valid;
  logic [15:0][63:0] head_op;
  logic [15:0]       issue;
  logic [15:0]       retire;
  logic [15:0]       top_done;
  logic [15:0]       top_fault;
  logic [15:0]       outstanding;
  logic [15:0]       resident;
  logic              buffer_empty;
  logic              stage_empty;
  logic              store_empty;
  logic [3:0]        simd_enable;
  logic [15:0]       hysteresis;
  logic [3:0]        gather_free;
  logic [3:0]        take;
  logic [3:0]        take_load;
  logic [3:0]        load_busy;
  logic [3:0]        awake;
  logic              idle;

  // Top clock domains
  logic              gate_enable;
  logic              dispatch_clk;
  logic              queue_clk;
  logic [3:0]        issue_clk;
  logic              completion_clk;
  logic              store_clk;
  logic              load_clk;
  logic              queue_quiet;
  logic [3:0]        issue_quiet;
  logic              store_quiet;
  logic              load_quiet;
  logic              quiet;

  // Partition ports
  logic [3:0]        clock_en;
  logic [3:0]        iss_valid;
  logic [3:0][1:0]   iss_wave;
  logic [3:0][63:0]  iss_op;
  logic [3:0]        iss_fault;
  logic [3:0]        iss_ready;
  logic [3:0]        lw_valid;
  logic [1:0]        lw_wave;
  logic [4:0]        lw_vgpr;
  logic [2:0]        lw_row;
  logic [63:0]       lw_data;
  logic [3:0]        lw_ready;
  logic [3:0]        lw_done;
  logic [3:0][1:0]   lw_done_wave;
  logic [3:0][4:0]   lw_done_vgpr;
  logic [3:0]        sd_valid;
  logic [3:0][2:0]   sd_row;
  logic [3:0][63:0]  sd_data;
  logic [3:0]        ret_valid;
  logic [3:0][1:0]   ret_wave;
  logic [3:0]        ret_fault;
  logic [3:0]        ret_load;

  // Register the reset for the top and the partitions
  always_ff @(posedge sclk) begin
    rst_n <= srst_n;
  end

  // Gate each branch of the tree that leaves the always-on trunk. The
  // partitions, the SRAMs, the input buffers and the registers that srst_n
  // clears itself stay on sclk.
  cu_domain_enable u_domain_enable (
    .sclk         (sclk),
    .srst_n       (srst_n),
    .rst_n        (rst_n),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .buffer_empty (buffer_empty),
    .ld_valid     (ld_valid),
    .clock_en     (clock_en),
    .ret_valid    (ret_valid),
    .sd_valid     (sd_valid),
    .lw_done      (lw_done),
    .quiet        (quiet),
    .gate_enable  (gate_enable)
  );

  assign quiet = queue_quiet && issue_quiet == 4'b1111 && store_quiet && load_quiet
              && cmp_done == '0 && cmp_fault == '0 && cmp_load == '0;

  domain_gate u_dispatch_gate (
    .clk         (sclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  domain_gate u_queue_gate (
    .clk         (sclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_issue_gate
    domain_gate u_issue_gate (
      .clk         (sclk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (issue_clk[s])
    );
  end

  domain_gate u_completion_gate (
    .clk         (sclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  domain_gate u_store_gate (
    .clk         (sclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  domain_gate u_load_gate (
    .clk         (sclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  cu_dispatch u_dispatch (
    .sclk         (sclk),
    .gated_clk    (dispatch_clk),
    .srst_n       (srst_n),
    .rst_n        (rst_n),
    .disp_valid   (disp_valid),
    .disp_op      (disp_op),
    .disp_ready   (disp_ready),
    .queue_full   (queue_full),
    .enq_ready    (enq_ready),
    .retire       (retire),
    .join_valid   (join_valid),
    .join_wave    (join_wave),
    .join_op      (join_op),
    .top_done     (top_done),
    .top_fault    (top_fault),
    .outstanding  (outstanding),
    .buffer_empty (buffer_empty),
    .simd_enable  (simd_enable),
    .hysteresis   (hysteresis)
  );

  cu_opqueue u_opqueue (
    .sclk       (sclk),
    .gated_clk  (queue_clk),
    .rst_n      (rst_n),
    .join_valid (join_valid),
    .join_wave  (join_wave),
    .join_op    (join_op),
    .enq_ready  (enq_ready),
    .queue_full (queue_full),
    .issue      (issue),
    .head_valid (head_valid),
    .head_op    (head_op),
    .quiet      (queue_quiet)
  );

  // Issue arbiters
  for (genvar s = 0; s < 4; s++) begin : g_issue
    cu_issue u_issue (
      .sclk         (issue_clk[s]),
      .rst_n        (rst_n),
      .head_valid   (head_valid[4 * s +: 4]),
      .head_op      (head_op[4 * s +: 4]),
      .gather_free  (gather_free[s]),
      .awake        (awake[s]),
      .iss_ready    (iss_ready[s]),
      .iss_valid    (iss_valid[s]),
      .iss_wave     (iss_wave[s]),
      .iss_op       (iss_op[s]),
      .iss_fault    (iss_fault[s]),
      .issue        (issue[4 * s +: 4]),
      .take         (take[s]),
      .take_load    (take_load[s]),
      .lw_done      (lw_done[s]),
      .lw_done_wave (lw_done_wave[s]),
      .lw_done_vgpr (lw_done_vgpr[s]),
      .resident     (resident[4 * s +: 4]),
      .quiet        (issue_quiet[s])
    );
  end

  cu_completion u_completion (
    .sclk         (completion_clk),
    .rst_n        (rst_n),
    .ret_valid    (ret_valid),
    .ret_wave     (ret_wave),
    .ret_fault    (ret_fault),
    .lw_done      (lw_done),
    .lw_done_wave (lw_done_wave),
    .top_done     (top_done),
    .top_fault    (top_fault),
    .retire       (retire),
    .cmp_done     (cmp_done),
    .cmp_fault    (cmp_fault),
    .cmp_load     (cmp_load)
  );

  cu_store_path u_store (
    .sclk        (sclk),
    .gated_clk   (store_clk),
    .srst_n      (srst_n),
    .rst_n       (rst_n),
    .take        (take),
    .take_load   (take_load),
    .iss_wave    (iss_wave),
    .iss_op      (iss_op),
    .sd_valid    (sd_valid),
    .sd_row      (sd_row),
    .sd_data     (sd_data),
    .ret_valid   (ret_valid),
    .ret_load    (ret_load),
    .gather_free (gather_free),
    .store_empty (store_empty),
    .st_valid    (st_valid),
    .st_load     (st_load),
    .st_wave     (st_wave),
    .st_vgpr     (st_vgpr),
    .st_addr     (st_addr),
    .st_data     (st_data),
    .st_ready    (st_ready),
    .quiet       (store_quiet)
  );

  cu_load_return u_load (
    .sclk        (sclk),
    .gated_clk   (load_clk),
    .srst_n      (srst_n),
    .rst_n       (rst_n),
    .ld_valid    (ld_valid),
    .ld_wave     (ld_wave),
    .ld_vgpr     (ld_vgpr),
    .ld_data     (ld_data),
    .ld_credit   (ld_credit),
    .awake       (awake),
    .lw_ready    (lw_ready),
    .lw_done     (lw_done),
    .lw_valid    (lw_valid),
    .lw_wave     (lw_wave),
    .lw_vgpr     (lw_vgpr),
    .lw_row      (lw_row),
    .lw_data     (lw_data),
    .load_busy   (load_busy),
    .stage_empty (stage_empty),
    .quiet       (load_quiet)
  );

  cu_clock_control u_clock_control (
    .sclk         (sclk),
    .rst_n        (rst_n),
    .hysteresis   (hysteresis),
    .simd_enable  (simd_enable),
    .resident     (resident),
    .outstanding  (outstanding),
    .load_busy    (load_busy),
    .buffer_empty (buffer_empty),
    .stage_empty  (stage_empty),
    .store_empty  (store_empty),
    .clock_en     (clock_en),
    .awake        (awake),
    .idle         (idle)
  );

  cu_idle_status u_idle_status (
    .refclk        (refclk),
    .refrst_n      (refrst_n),
    .idle          (idle),
    .pm_idle       (pm_idle),
    .pm_idle_count (pm_idle_count)
  );

  // SIMD partitions
  cu_simd u_simd0 (
    .sclk         (sclk),
    .srst_n       (rst_n),
    .clock_en     (clock_en[0]),
    .iss_valid    (iss_valid[0]),
    .iss_wave     (iss_wave[0]),
    .iss_op       (iss_op[0]),
    .iss_fault    (iss_fault[0]),
    .iss_ready    (iss_ready[0]),
    .lw_valid     (lw_valid[0]),
    .lw_wave      (lw_wave),
    .lw_vgpr      (lw_vgpr),
    .lw_row       (lw_row),
    .lw_data      (lw_data),
    .lw_ready     (lw_ready[0]),
    .lw_done      (lw_done[0]),
    .lw_done_wave (lw_done_wave[0]),
    .lw_done_vgpr (lw_done_vgpr[0]),
    .sd_valid     (sd_valid[0]),
    .sd_row       (sd_row[0]),
    .sd_data      (sd_data[0]),
    .ret_valid    (ret_valid[0]),
    .ret_wave     (ret_wave[0]),
    .ret_fault    (ret_fault[0]),
    .ret_load     (ret_load[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  cu_simd u_simd1 (
    .sclk         (sclk),
    .srst_n       (rst_n),
    .clock_en     (clock_en[1]),
    .iss_valid    (iss_valid[1]),
    .iss_wave     (iss_wave[1]),
    .iss_op       (iss_op[1]),
    .iss_fault    (iss_fault[1]),
    .iss_ready    (iss_ready[1]),
    .lw_valid     (lw_valid[1]),
    .lw_wave      (lw_wave),
    .lw_vgpr      (lw_vgpr),
    .lw_row       (lw_row),
    .lw_data      (lw_data),
    .lw_ready     (lw_ready[1]),
    .lw_done      (lw_done[1]),
    .lw_done_wave (lw_done_wave[1]),
    .lw_done_vgpr (lw_done_vgpr[1]),
    .sd_valid     (sd_valid[1]),
    .sd_row       (sd_row[1]),
    .sd_data      (sd_data[1]),
    .ret_valid    (ret_valid[1]),
    .ret_wave     (ret_wave[1]),
    .ret_fault    (ret_fault[1]),
    .ret_load     (ret_load[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  cu_simd u_simd2 (
    .sclk         (sclk),
    .srst_n       (rst_n),
    .clock_en     (clock_en[2]),
    .iss_valid    (iss_valid[2]),
    .iss_wave     (iss_wave[2]),
    .iss_op       (iss_op[2]),
    .iss_fault    (iss_fault[2]),
    .iss_ready    (iss_ready[2]),
    .lw_valid     (lw_valid[2]),
    .lw_wave      (lw_wave),
    .lw_vgpr      (lw_vgpr),
    .lw_row       (lw_row),
    .lw_data      (lw_data),
    .lw_ready     (lw_ready[2]),
    .lw_done      (lw_done[2]),
    .lw_done_wave (lw_done_wave[2]),
    .lw_done_vgpr (lw_done_vgpr[2]),
    .sd_valid     (sd_valid[2]),
    .sd_row       (sd_row[2]),
    .sd_data      (sd_data[2]),
    .ret_valid    (ret_valid[2]),
    .ret_wave     (ret_wave[2]),
    .ret_fault    (ret_fault[2]),
    .ret_load     (ret_load[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  cu_simd u_simd3 (
    .sclk         (sclk),
    .srst_n       (rst_n),
    .clock_en     (clock_en[3]),
    .iss_valid    (iss_valid[3]),
    .iss_wave     (iss_wave[3]),
    .iss_op       (iss_op[3]),
    .iss_fault    (iss_fault[3]),
    .iss_ready    (iss_ready[3]),
    .lw_valid     (lw_valid[3]),
    .lw_wave      (lw_wave),
    .lw_vgpr      (lw_vgpr),
    .lw_row       (lw_row),
    .lw_data      (lw_data),
    .lw_ready     (lw_ready[3]),
    .lw_done      (lw_done[3]),
    .lw_done_wave (lw_done_wave[3]),
    .lw_done_vgpr (lw_done_vgpr[3]),
    .sd_valid     (sd_valid[3]),
    .sd_row       (sd_row[3]),
    .sd_data      (sd_data[3]),
    .ret_valid    (ret_valid[3]),
    .ret_wave     (ret_wave[3]),
    .ret_fault    (ret_fault[3]),
    .ret_load     (ret_load[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Tie the top's chains, which are stitched after placement
  assign scan_out[27:16] = 12'h000;

endmodule
