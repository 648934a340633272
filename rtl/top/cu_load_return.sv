// Load return staging and drain

module cu_load_return (
  input  logic             sclk,
  input  logic             gated_clk,
  input  logic             srst_n,
  input  logic             rst_n,
  input  logic             ld_valid,
  input  logic [3:0]       ld_wave,
  input  logic [4:0]       ld_vgpr,
  input  logic [511:0]     ld_data,
  output logic             ld_credit,
  input  logic [3:0]       awake,
  input  logic [3:0]       lw_ready,
  input  logic [3:0]       lw_done,
  output logic [3:0]       lw_valid,
  output logic [1:0]       lw_wave,
  output logic [4:0]       lw_vgpr,
  output logic [2:0]       lw_row,
  output logic [63:0]      lw_data,
  output logic [3:0]       load_busy,
  output logic             stage_empty,
  output logic             quiet
);

  logic              row_valid;
  logic [3:0]        row_wave;
  logic [4:0]        row_vgpr;
  logic [511:0]      row_data;

  logic [5:0]        write_ptr;
  logic [5:0]        read_ptr;
  logic [6:0]        fill;
  logic [63:0][8:0]  tag;
  logic              read_go;

  logic              ram_ce;
  logic [5:0]        ram_addr;
  logic [511:0]      ram_rdata;

  logic              drain_valid;
  logic [3:0]        drain_wave;
  logic [4:0]        drain_vgpr;
  logic [2:0]        drain_row;
  logic              send;

  logic [6:0]        credit_due;
  logic              credit_q;
  logic [3:0][6:0]   replies;

  // Register rows at the south edge
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= ld_valid && srst_n;
    end
  end

  always_ff @(posedge sclk) begin
    if (ld_valid) begin
      row_wave <= ld_wave;
      row_vgpr <= ld_vgpr;
      row_data <= ld_data;
    end
  end

  // Give incoming rows the port
  assign read_go = !row_valid && fill != '0 && !drain_valid;
  assign ram_ce = row_valid || read_go;
  assign ram_addr = row_valid ? write_ptr : read_ptr;

  sram_64x256 u_stage_lo (
    .clk   (sclk),
    .ce    (ram_ce),
    .we    (row_valid),
    .addr  (ram_addr),
    .wdata (row_data[255:0]),
    .rdata (ram_rdata[255:0])
  );

  sram_64x256 u_stage_hi (
    .clk   (sclk),
    .ce    (ram_ce),
    .we    (row_valid),
    .addr  (ram_addr),
    .wdata (row_data[511:256]),
    .rdata (ram_rdata[511:256])
  );

  // Advance staging pointers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (row_valid) begin
        write_ptr <= write_ptr + 6'd1;
        fill <= fill + 7'd1;
      end
      if (read_go) begin
        read_ptr <= read_ptr + 6'd1;
        fill <= fill - 7'd1;
      end
    end
  end

  // Store staging tags
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (row_valid && write_ptr == 6'(i)) begin
        tag[i] <= {row_wave, row_vgpr};
      end
    end
  end

  // Send eight rows from the staging output. The macro holds its read data
  // through later writes, so the drain needs no copy of the row.
  assign send = lw_valid != 4'b0000;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lw_valid[s] = drain_valid && drain_wave[3:2] == 2'(s) && awake[s] && lw_ready[s];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_row <= '0;
    end else if (read_go) begin
      drain_valid <= 1'b1;
      drain_row <= '0;
    end else if (send) begin
      drain_valid <= drain_row != 3'd7;
      drain_row <= drain_row + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_go) begin
      {drain_wave, drain_vgpr} <= tag[read_ptr];
    end
  end

  assign lw_wave = drain_wave[1:0];
  assign lw_vgpr = drain_vgpr;
  assign lw_row = drain_row;
  assign lw_data = ram_rdata[64 * drain_row +: 64];

  // Return 64 credits after reset, then one per entry read. The counters
  // stay on sclk, since srst_n clears them at its first edge.
  always_ff @(posedge sclk) begin
    if (!srst_n || !rst_n) begin
      credit_due <= 7'd64;
      credit_q <= 1'b0;
    end else begin
      credit_q <= read_go || credit_due != '0;
      if (!read_go && credit_due != '0) begin
        credit_due <= credit_due - 7'd1;
      end
    end
  end

  assign ld_credit = credit_q;

  // Count replies until written back
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        replies[s] <= '0;
      end else if ((row_valid && row_wave[3:2] == 2'(s)) != lw_done[s]) begin
        replies[s] <= lw_done[s] ? replies[s] - 7'd1 : replies[s] + 7'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      load_busy[s] = replies[s] != '0;
    end
  end

  assign stage_empty = !row_valid && fill == '0 && !drain_valid;

  // Nothing moves at the next edge without a row or a partition reply
  assign quiet = stage_empty && credit_due == '0 && !credit_q;

endmodule
