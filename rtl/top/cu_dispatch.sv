// Dispatch input buffer

module cu_dispatch (
  input  logic             sclk,
  input  logic             gated_clk,
  input  logic             srst_n,
  input  logic             rst_n,
  input  logic             disp_valid,
  input  logic [67:0]      disp_op,
  output logic             disp_ready,
  input  logic [15:0]      queue_full,
  input  logic             enq_ready,
  input  logic [15:0]      retire,
  output logic             join_valid,
  output logic [3:0]       join_wave,
  output logic [63:0]      join_op,
  output logic [15:0]      top_done,
  output logic [15:0]      top_fault,
  output logic [15:0]      outstanding,
  output logic             buffer_empty,
  output logic [3:0]       simd_enable,
  output logic [15:0]      hysteresis
);

  logic [1:0]        held;
  logic [1:0][67:0]  entry;
  logic              ready_q;
  logic              push;
  logic              pop;
  logic [1:0]        held_next;
  logic [15:0][4:0]  in_flight;

  logic [3:0]        wave;
  logic [7:0]        opcode;
  logic [4:0]        target;
  logic              top_config;
  logic              simd_off;
  logic              wave_quiet;
  logic              leave_top;
  logic              leave_queue;

  // Decode the head op
  assign wave = entry[0][67:64];
  assign opcode = entry[0][63:56];
  assign target = entry[0][55:51];
  assign top_config = opcode == 8'h01 && (target == 5'd0 || target == 5'd2);
  assign simd_off = !simd_enable[wave[3:2]];
  assign wave_quiet = !outstanding[wave];

  // Apply the leave rules
  assign leave_top = held[0] && (top_config || simd_off) && wave_quiet;
  assign leave_queue = held[0] && !top_config && !simd_off && !queue_full[wave] && enq_ready;
  assign pop = leave_top || leave_queue;

  assign join_valid = leave_queue;
  assign join_wave = wave;
  assign join_op = entry[0][63:0];

  // Complete ops in the top
  always_comb begin
    top_done = '0;
    top_fault = '0;
    top_done[wave] = leave_top;
    top_fault[wave] = leave_top && !top_config;
  end

  // Write configuration registers 0 and 2
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      simd_enable <= 4'hF;
      hysteresis <= 16'd32;
    end else if (leave_top && top_config) begin
      if (target == 5'd0) begin
        simd_enable <= entry[0][3:0];
      end else begin
        hysteresis <= entry[0][15:0];
      end
    end
  end

  // Track the input buffer
  assign disp_ready = ready_q;
  assign push = disp_valid && disp_ready;
  assign held_next[0] = pop ? held[1] || push : held[0] || push;
  assign held_next[1] = held[1] ? !pop : push && held[0] && !pop;
  assign buffer_empty = !held[0];

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      held <= 2'b00;
    end else begin
      held <= held_next;
    end
  end

  // Reset ready from srst_n itself, so that it rises in the second cycle after
  // the reset and not the third.
  always_ff @(posedge sclk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !held_next[1];
    end
  end

  always_ff @(posedge sclk) begin
    if (pop ? held[1] || push : !held[0] && push) begin
      entry[0] <= held[1] ? entry[1] : disp_op;
    end
    if (push && held[0] && !pop) begin
      entry[1] <= disp_op;
    end
  end

  // Count outstanding ops
  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < 16; w++) begin
      if (!rst_n) begin
        in_flight[w] <= '0;
      end else if (retire[w] != (join_valid && wave == 4'(w))) begin
        in_flight[w] <= retire[w] ? in_flight[w] - 5'd1 : in_flight[w] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      outstanding[w] = in_flight[w] != '0;
    end
  end

endmodule
