// Gather buffers and output queue

module cu_store_path (
  input  logic             sclk,
  input  logic             gated_clk,
  input  logic             srst_n,
  input  logic             rst_n,
  input  logic [3:0]       take,
  input  logic [3:0]       take_load,
  input  logic [3:0][1:0]  iss_wave,
  input  logic [3:0][63:0] iss_op,
  input  logic [3:0]       sd_valid,
  input  logic [3:0][2:0]  sd_row,
  input  logic [3:0][63:0] sd_data,
  input  logic [3:0]       ret_valid,
  input  logic [3:0]       ret_load,
  output logic [3:0]       gather_free,
  output logic             store_empty,
  output logic             st_valid,
  output logic             st_load,
  output logic [3:0]       st_wave,
  output logic [4:0]       st_vgpr,
  output logic [31:0]      st_addr,
  output logic [511:0]     st_data,
  input  logic             st_ready,
  output logic             quiet
);

  typedef struct packed {
    logic         load;
    logic [3:0]   wave;
    logic [4:0]   vgpr;
    logic [31:0]  addr;
    logic [511:0] data;
  } request_t;

  logic [3:0]             busy;
  logic [3:0]             full;
  logic [3:0]             is_load;
  logic [3:0][1:0]        slot;
  logic [3:0][4:0]        vgpr;
  logic [3:0][31:0]       addr;
  logic [3:0][7:0][63:0]  data;

  logic [1:0]             last;
  logic                   move_go;
  logic [3:0]             move_sel;
  request_t               move_request;

  logic [1:0]             out_valid;
  request_t               head;
  request_t               tail;
  logic                   pop;
  logic                   clear;
  logic                   head_load;

  // Track gather buffers
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
        full[s] <= 1'b0;
      end else if (move_sel[s]) begin
        busy[s] <= 1'b0;
        full[s] <= 1'b0;
      end else begin
        if (take[s]) begin
          busy[s] <= 1'b1;
        end
        if ((sd_valid[s] && sd_row[s] == 3'd7) || (ret_valid[s] && ret_load[s])) begin
          full[s] <= 1'b1;
        end
      end
    end
  end

  assign gather_free = ~busy;

  // Capture request fields at issue
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (take[s]) begin
        is_load[s] <= take_load[s];
        slot[s] <= iss_wave[s];
        vgpr[s] <= take_load[s] ? iss_op[s][55:51] : iss_op[s][50:46];
        addr[s] <= iss_op[s][31:0];
      end
    end
  end

  // Gather store rows
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 8; r++) begin
        if (sd_valid[s] && sd_row[s] == 3'(r)) begin
          data[s][r] <= sd_data[s];
        end
      end
    end
  end

  // Pick one full buffer per cycle
  always_comb begin
    move_go = !out_valid[1] && full != 4'b0000;
    move_sel = '0;
    for (int i = 3; i >= 0; i--) begin
      if (full[last + 2'(i + 1)]) begin
        move_sel = '0;
        move_sel[last + 2'(i + 1)] = move_go;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (move_sel[s]) begin
          last <= 2'(s);
        end
      end
    end
  end

  // Build the request, zero data for a load
  always_comb begin
    move_request = '0;
    for (int s = 0; s < 4; s++) begin
      if (move_sel[s]) begin
        move_request.load = is_load[s];
        move_request.wave = {2'(s), slot[s]};
        move_request.vgpr = vgpr[s];
        move_request.addr = addr[s];
        move_request.data = is_load[s] ? '0 : data[s];
      end
    end
  end

  // Shift the output queue. Its registers stay on sclk, since srst_n
  // clears them at its first edge, before the domain enable has opened.
  assign pop = out_valid[0] && st_ready;
  assign clear = !srst_n || !rst_n;
  assign head_load = clear || (out_valid[0] ? pop : move_go);

  always_ff @(posedge sclk) begin
    if (clear) begin
      out_valid <= 2'b00;
    end else begin
      out_valid[0] <= (out_valid[0] && !pop) || out_valid[1] || move_go;
      out_valid[1] <= (out_valid[1] && !pop) || (move_go && out_valid[0] && !pop);
    end
  end

  // Clear the head entry when it empties, so that st_* read zero without a
  // request. The head entry is the port register.
  always_ff @(posedge sclk) begin
    if (head_load) begin
      if (clear) begin
        head <= '0;
      end else if (out_valid[1]) begin
        head <= tail;
      end else if (move_go) begin
        head <= move_request;
      end else begin
        head <= '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (move_go && out_valid[0] && !pop) begin
      tail <= move_request;
    end
  end

  assign st_valid = out_valid[0];
  assign st_load = head.load;
  assign st_wave = head.wave;
  assign st_vgpr = head.vgpr;
  assign st_addr = head.addr;
  assign st_data = head.data;

  // Nothing moves at the next edge without a take or partition rows
  assign quiet = full == 4'b0000 && out_valid == 2'b00;

  assign store_empty = busy == 4'b0000 && out_valid == 2'b00;

endmodule
