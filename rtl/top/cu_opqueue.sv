// Wave op queues

module cu_opqueue (
  input  logic             sclk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             join_valid,
  input  logic [3:0]       join_wave,
  input  logic [63:0]      join_op,
  output logic             enq_ready,
  output logic [15:0]      queue_full,
  input  logic [15:0]      issue,
  output logic [15:0]      head_valid,
  output logic [15:0][63:0] head_op,
  output logic             quiet
);

  logic [15:0][4:0]  count;
  logic [15:0][4:0]  stored;
  logic [15:0][3:0]  read_slot;
  logic [15:0][3:0]  write_slot;

  logic              enq_valid;
  logic [3:0]        enq_wave;
  logic              enq_direct;
  logic [3:0]        enq_slot;
  logic [63:0]       enq_op;

  logic [15:0]       want;
  logic [1:0]        read_go;
  logic [1:0][2:0]   read_wave;
  logic [1:0]        write_go;
  logic [1:0]        fetch_valid;
  logic [1:0][2:0]   fetch_wave;

  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][6:0]   ram_addr;
  logic [1:0][63:0]  ram_rdata;

  logic [15:0]       direct_load;
  logic [15:0]       fetch_load;
  logic [1:0]        direct_go;
  logic [1:0][63:0]  head_bus;
  logic [15:0]       issued;

  // Request refills
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      want[w] = !head_valid[w] && stored[w] != '0 && !(fetch_valid[w / 8] && fetch_wave[w / 8] == 3'(w));
    end
  end

  // Pick one refill per macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_go[m] = 1'b0;
      read_wave[m] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (want[8 * m + i]) begin
          read_go[m] = 1'b1;
          read_wave[m] = 3'(i);
        end
      end
    end
  end

  // Let refills go first. A direct load also waits for refill data, which
  // shares the head bus of its macro.
  assign enq_ready = !enq_valid || (enq_direct ? !fetch_valid[enq_wave[3]] : !read_go[enq_wave[3]]);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_go[m] = enq_valid && !enq_direct && enq_wave[3] == 1'(m) && !read_go[m];
      ram_ce[m] = read_go[m] || write_go[m];
      ram_we[m] = write_go[m];
      ram_addr[m] = read_go[m] ? {read_wave[m], read_slot[{1'(m), read_wave[m]}]} : {enq_wave[2:0], enq_slot};
    end
  end

  // Op buffer macros
  sram_128x64 u_opbuf0 (
    .clk   (sclk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (enq_op),
    .rdata (ram_rdata[0])
  );

  sram_128x64 u_opbuf1 (
    .clk   (sclk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (enq_op),
    .rdata (ram_rdata[1])
  );

  // Stage the joining op
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= join_valid || (enq_valid && !enq_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (join_valid) begin
      enq_wave <= join_wave;
      enq_direct <= count[join_wave] == '0;
      enq_slot <= write_slot[join_wave];
      enq_op <= join_op;
    end
  end

  // Track refills in flight
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_valid <= 2'b00;
    end else begin
      fetch_valid <= read_go;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_wave <= read_wave;
  end

  // Count issues a cycle late to keep iss_ready off the counters. A count one too
  // high for a cycle only sends a join through the op buffer instead of direct.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= issue;
    end
  end

  // Update queue state
  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < 16; w++) begin
      if (!rst_n) begin
        count[w] <= '0;
        stored[w] <= '0;
        read_slot[w] <= '0;
        write_slot[w] <= '0;
      end else begin
        if (join_valid && join_wave == 4'(w)) begin
          count[w] <= count[w] + 5'd1 - 5'(issued[w]);
        end else if (issued[w]) begin
          count[w] <= count[w] - 5'd1;
        end
        if (write_go[w / 8] && enq_wave == 4'(w)) begin
          stored[w] <= stored[w] + 5'd1;
        end else if (read_go[w / 8] && read_wave[w / 8] == 3'(w)) begin
          stored[w] <= stored[w] - 5'd1;
          read_slot[w] <= read_slot[w] + 4'd1;
        end
        if (join_valid && join_wave == 4'(w) && count[w] != '0) begin
          write_slot[w] <= write_slot[w] + 4'd1;
        end
      end
    end
  end

  // Nothing moves at the next edge without a join or an issue
  assign quiet = !enq_valid && fetch_valid == 2'b00 && read_go == 2'b00 && fetch_wave == '0 && issued == '0;

  assign queue_full = {count[15][4], count[14][4], count[13][4], count[12][4],
                       count[11][4], count[10][4], count[9][4], count[8][4],
                       count[7][4], count[6][4], count[5][4], count[4][4],
                       count[3][4], count[2][4], count[1][4], count[0][4]};

  // Load head-op registers
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      direct_go[m] = enq_valid && enq_direct && enq_wave[3] == 1'(m) && !fetch_valid[m];
      head_bus[m] = direct_go[m] ? enq_op : ram_rdata[m];
    end
    for (int w = 0; w < 16; w++) begin
      direct_load[w] = direct_go[w / 8] && enq_wave[2:0] == 3'(w);
      fetch_load[w] = fetch_valid[w / 8] && fetch_wave[w / 8] == 3'(w);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < 16; w++) begin
      if (!rst_n) begin
        head_valid[w] <= 1'b0;
      end else if (direct_load[w] || fetch_load[w]) begin
        head_valid[w] <= 1'b1;
      end else if (issue[w]) begin
        head_valid[w] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < 16; w++) begin
      if (direct_load[w] || fetch_load[w]) begin
        head_op[w] <= head_bus[w / 8];
      end
    end
  end

endmodule
