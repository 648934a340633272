// Issue arbiter and scoreboard of one SIMD

module cu_issue (
  input  logic             sclk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_op,
  input  logic             gather_free,
  input  logic             awake,
  input  logic             iss_ready,
  output logic             iss_valid,
  output logic [1:0]       iss_wave,
  output logic [63:0]      iss_op,
  output logic             iss_fault,
  output logic [3:0]       issue,
  output logic             take,
  output logic             take_load,
  input  logic             lw_done,
  input  logic [1:0]       lw_done_wave,
  input  logic [4:0]       lw_done_vgpr,
  output logic [3:0]       resident,
  output logic             quiet
);

  logic [3:0][5:0]   alloc;
  logic [3:0][31:0]  pending;

  logic [3:0]        fault;
  logic [3:0]        memory;
  logic [3:0]        load_ok;
  logic [3:0]        alloc_ok;
  logic [3:0]        eligible;

  logic              pick_valid;
  logic [1:0]        pick;
  logic [1:0]        last;
  logic              issued;

  logic              cand_valid;
  logic [1:0]        cand_wave;
  logic              cand_fault;
  logic              cand_take;
  logic              cand_load;
  logic              cand_alloc;

  logic [3:0]        pend_set;
  logic [3:0]        pend_clear;

  // Check each head op
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] opcode;
      logic [4:0] dest;
      logic [4:0] src0;
      logic [4:0] src1;
      logic [4:0] src2;
      logic       is_config;
      logic       is_load;
      logic       is_store;
      logic       is_fma;
      logic       is_int;
      logic       uses_d;
      logic       uses_a;
      logic       uses_b;
      logic       uses_c;
      logic       bad_config;
      logic       over;
      logic       hit;

      opcode = head_op[k][63:56];
      dest = head_op[k][55:51];
      src0 = head_op[k][50:46];
      src1 = head_op[k][45:41];
      src2 = head_op[k][40:36];

      is_config = opcode == 8'h01;
      is_load = opcode == 8'h02;
      is_store = opcode == 8'h03;
      is_fma = opcode == 8'h10;
      is_int = opcode inside {8'h20, 8'h21, 8'h28, 8'h29, 8'h2A, 8'h30, 8'h31, 8'h32, 8'h38, 8'h39, 8'h3A};

      uses_d = is_load || is_fma || is_int;
      uses_a = is_store || is_fma || is_int;
      uses_b = (is_fma || is_int) && !head_op[k][32];
      uses_c = is_fma && !head_op[k][33];

      // Check the allocation
      bad_config = is_config && (dest != 5'd1 || head_op[k][5:0] > 6'd32);
      over = (uses_d && {1'b0, dest} >= alloc[k])
          || (uses_a && {1'b0, src0} >= alloc[k])
          || (uses_b && {1'b0, src1} >= alloc[k])
          || (uses_c && {1'b0, src2} >= alloc[k]);
      fault[k] = bad_config || over || !(opcode == 8'h00 || is_config || is_load || is_store || is_fma || is_int);

      // Check pending loads
      hit = (uses_d && pending[k][dest])
         || (uses_a && pending[k][src0])
         || (uses_b && pending[k][src1])
         || (uses_c && pending[k][src2]);

      memory[k] = !fault[k] && (is_load || is_store);
      load_ok[k] = !fault[k] && is_load;
      alloc_ok[k] = !fault[k] && is_config;
      eligible[k] = head_valid[k] && (fault[k] || !hit) && (!memory[k] || gather_free);
    end
  end

  // Pick after the last issued wave
  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[last + 2'(i + 1)]) begin
        pick_valid = 1'b1;
        pick = last + 2'(i + 1);
      end
    end
  end

  // Register the candidate
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_wave <= 2'd0;
      cand_fault <= 1'b0;
      cand_take <= 1'b0;
      cand_load <= 1'b0;
      cand_alloc <= 1'b0;
    end else begin
      cand_valid <= pick_valid;
      if (pick_valid) begin
        cand_wave <= pick;
        cand_fault <= fault[pick];
        cand_take <= memory[pick];
        cand_load <= load_ok[pick];
        cand_alloc <= alloc_ok[pick];
      end
    end
  end

  // Nothing moves at the next edge without a head op or a load reply
  assign quiet = !pick_valid && !cand_valid && !issued;

  // Issue, never in two cycles in a row
  assign iss_valid = cand_valid && iss_ready && awake && !issued;
  assign iss_wave = cand_wave;
  // A head op stays in place until it issues, so the candidate keeps only its wave
  assign iss_op = head_op[cand_wave];
  assign iss_fault = cand_fault;
  assign take = iss_valid && cand_take;
  assign take_load = cand_load;

  always_comb begin
    issue = '0;
    issue[cand_wave] = iss_valid;
  end

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      last <= 2'd3;
    end else begin
      issued <= iss_valid;
      if (iss_valid) begin
        last <= cand_wave;
      end
    end
  end

  // Write allocations
  always_ff @(posedge sclk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        alloc[k] <= '0;
      end else if (issue[k] && cand_alloc) begin
        alloc[k] <= iss_op[5:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      resident[k] = alloc[k] != '0;
    end
  end

  // Update pending-load masks
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pend_set[k] = issue[k] && cand_load;
      pend_clear[k] = lw_done && lw_done_wave == 2'(k);
    end
  end

  always_ff @(posedge sclk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        pending[k] <= '0;
      end else if (pend_set[k] || pend_clear[k]) begin
        pending[k] <= (pending[k] | (32'(pend_set[k]) << iss_op[55:51])) & ~(32'(pend_clear[k]) << lw_done_vgpr);
      end
    end
  end

endmodule
