// Counts, from 700 to 4,200 ns of a bench run, the rising edges of clk and of
// each gated clock, and prints each gate's share of the clk edges.
module gate_duty;
  localparam int Gates = 14;
  localparam string Names [Gates] = '{
    "u_eye.u_tile0.u_queue_gate.u_icg", "u_eye.u_tile1.u_queue_gate.u_icg",
    "u_eye.u_tile2.u_queue_gate.u_icg", "u_eye.u_tile3.u_queue_gate.u_icg",
    "u_eye.u_entry_gate.u_icg", "u_chain.u_queue_gate.u_icg", "u_syndrome.u_syndrome_gate.u_icg",
    "u_mask.u_commit_gate.u_icg", "u_regs.u_file_gate.u_icg", "u_eye.u_gate0.u_icg", "u_eye.u_gate1.u_icg",
    "u_eye.u_gate2.u_icg", "u_eye.u_gate3.u_icg", "u_kes.u_clock_gate.u_icg"};

  wire [Gates-1:0] gated = {amorgos_fme_tb.dut.u_kes.gated_clk, amorgos_fme_tb.dut.u_eye.gated_clk[3],
    amorgos_fme_tb.dut.u_eye.gated_clk[2], amorgos_fme_tb.dut.u_eye.gated_clk[1],
    amorgos_fme_tb.dut.u_eye.gated_clk[0], amorgos_fme_tb.dut.u_regs.file_clk,
    amorgos_fme_tb.dut.u_mask.commit_clk, amorgos_fme_tb.dut.u_syndrome.syndrome_clk,
    amorgos_fme_tb.dut.u_chain.queue_clk, amorgos_fme_tb.dut.u_eye.entry_clk,
    amorgos_fme_tb.dut.u_eye.u_tile3.queue_clk, amorgos_fme_tb.dut.u_eye.u_tile2.queue_clk,
    amorgos_fme_tb.dut.u_eye.u_tile1.queue_clk, amorgos_fme_tb.dut.u_eye.u_tile0.queue_clk};

  bit     counting = 1'b0;
  longint clk_edges = 0;
  longint edges [Gates];

  always @(posedge amorgos_fme_tb.dut.clk) begin
    if (counting) begin
      clk_edges++;
    end
  end

  for (genvar g = 0; g < Gates; g++) begin : g_count
    always @(posedge gated[g]) begin
      if (counting) begin
        edges[g]++;
      end
    end
  end

  initial begin
    #700;
    counting = 1'b1;
    #3500;
    counting = 1'b0;
    if (clk_edges == 0) begin
      $display("GATE_DUTY FAIL no clk edge in the window");
    end
    for (int g = 0; g < Gates; g++) begin
      $display("GATE_DUTY %s %0d %0d %.6f", Names[g], edges[g], clk_edges, real'(edges[g]) / real'(clk_edges));
    end
  end
endmodule
