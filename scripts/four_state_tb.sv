`timescale 1ps/10fs

module four_state_tb;

  localparam real CLK_HALF = 444.45;     // 1.125 GHz
  localparam real PCLK_HALF = 2500.0;    // 200 MHz
  localparam real PCLK_OFFSET = 1317.0;  // keeps pclk edges off the clk grid
  localparam real RESET_FALL = 100.0;
  localparam real RST_LENGTH = 20000.0;
  localparam real PRESET_LENGTH = 10000.0;
  localparam int CODEWORD_BEATS = 272;
  localparam int LATENCY = 316;
  localparam int MAX_REPORTS = 20;

  // The synchronizers have two cleared and two plain stages, so a reset that
  // falls between edges reaches the synchronous resets after the second edge
  // of its clock and acts on the third. Outputs are judged from the fourth edge.
  localparam int FIRST_JUDGED_EDGE = 4;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        rec_cw_start = 1'b0;
  logic [19:0] rec_decision = '0;
  logic [59:0] rec_phase = '0;
  logic [59:0] rec_voltage = '0;
  logic        chain_in_valid = 1'b0;
  logic [63:0] chain_in_data = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [13:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         out_valid;
  wire         out_cw_start;
  wire         out_cw_end;
  wire [19:0]  out_decision;
  wire [1:0]   out_sym_corrected;
  wire         out_uncorrectable;
  wire         out_frame_error;
  wire         chain_out_valid;
  wire [63:0]  chain_out_data;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire [7:0]   scan_out;

  amorgos_fme dut (.*);

  // JUDGEMENT
  int clk_edges = 0;           // since the fall of rst_n
  int pclk_edges = 0;          // since the fall of presetn
  int judged_clk = 0;
  int judged_pclk = 0;
  int unknowns = 0;
  int valid_beats = 0;
  int codeword_ends = 0;
  logic ready_sampled = 1'b0;
  logic slverr_sampled = 1'b0;
  logic [31:0] rdata_sampled = '0;

  task automatic report_unknown(input string name, input string clock, input int edge_index);
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      $display("FAIL four_state: %s is X or Z at %s edge %0d after its reset fell (%0.1f ns)",
               name, clock, edge_index, $realtime / 1000.0);
    end
  endtask

  task automatic judge_clk_outputs;
    if ($isunknown(out_valid)) report_unknown("out_valid", "clk", clk_edges);
    if ($isunknown(out_cw_start)) report_unknown("out_cw_start", "clk", clk_edges);
    if ($isunknown(out_cw_end)) report_unknown("out_cw_end", "clk", clk_edges);
    if ($isunknown(out_sym_corrected)) report_unknown("out_sym_corrected", "clk", clk_edges);
    if ($isunknown(out_uncorrectable)) report_unknown("out_uncorrectable", "clk", clk_edges);
    if ($isunknown(out_frame_error)) report_unknown("out_frame_error", "clk", clk_edges);
    if ($isunknown(chain_out_valid)) report_unknown("chain_out_valid", "clk", clk_edges);
    judged_clk++;
    valid_beats += (out_valid === 1'b1);
    codeword_ends += (out_cw_end === 1'b1);
  endtask

  task automatic judge_pclk_outputs;
    if ($isunknown(apb_ready)) report_unknown("apb_ready", "pclk", pclk_edges);
    if ($isunknown(apb_slverr)) report_unknown("apb_slverr", "pclk", pclk_edges);
    judged_pclk++;
  endtask

  // CLOCKS
  // Outputs are sampled just before each rising edge, where the next stage
  // would capture them.
  initial begin
    forever begin
      #(CLK_HALF);
      if ($realtime > RESET_FALL) begin
        clk_edges++;
      end
      if (clk_edges >= FIRST_JUDGED_EDGE) begin
        judge_clk_outputs();
      end
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      if ($realtime > RESET_FALL) begin
        pclk_edges++;
      end
      if (pclk_edges >= FIRST_JUDGED_EDGE) begin
        judge_pclk_outputs();
      end
      ready_sampled = apb_ready;
      slverr_sampled = apb_slverr;
      rdata_sampled = apb_rdata;
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // RESETS
  initial begin
    #(RESET_FALL);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PRESET_LENGTH);
    presetn = 1'b1;
    #(RST_LENGTH - PRESET_LENGTH);
    rst_n = 1'b1;
  end

  // APB
  int apb_failures = 0;

  task automatic apb_transfer(input logic write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (ready_sampled !== 1'b1 && waited < 200);
    read_data = rdata_sampled;
    error = slverr_sampled;
    if (ready_sampled !== 1'b1) begin
      $display("FAIL four_state: APB transfer to 0x%04h got no apb_ready in 200 pclk cycles", address);
      apb_failures++;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  logic enabled = 1'b0;

  initial begin
    logic [31:0] read_data;
    logic error;
    #(RESET_FALL + RST_LENGTH + 60000.0);
    apb_transfer(1'b1, 14'h0004, 32'h0000_0501, read_data, error);
    if (error !== 1'b0) begin
      $display("FAIL four_state: write of CTRL ended with apb_slverr %b", error);
      apb_failures++;
    end
    enabled = 1'b1;
    apb_transfer(1'b0, 14'h0000, 32'd0, read_data, error);
    $display("APB read of ID: 0x%08h, apb_slverr %b", read_data, error);
    if (read_data !== 32'h464D_4531 || error !== 1'b0) begin
      $display("FAIL four_state: ID read 0x%08h with apb_slverr %b, expected 0x464d4531", read_data, error);
      apb_failures++;
    end
    apb_transfer(1'b0, 14'h0004, 32'd0, read_data, error);
    $display("APB read of CTRL: 0x%08h, apb_slverr %b", read_data, error);
  end

  // TRAFFIC
  // Random beats from the end of reset. The first marker follows the enable,
  // the second is due 272 beats later, and an early third one interrupts that
  // codeword, so that the stream carries a decoded codeword and a framing error.
  int beat = 0;
  int first_start = -1;
  int run_beats = 0;
  logic traffic_done = 1'b0;

  initial begin
    int unsigned seed;
    seed = 32'd20251;
    wait (rst_n === 1'b1);
    forever begin
      @(negedge clk);
      rec_decision = {$random(seed)};
      rec_phase = {$random(seed), $random(seed)};
      rec_voltage = {$random(seed), $random(seed)};
      chain_in_valid = (beat % 97) < 3;
      chain_in_data = {$random(seed), $random(seed)};
      if (first_start < 0 && enabled && beat % 8 == 0) begin
        first_start = beat;
      end
      rec_cw_start = first_start >= 0 &&
                     (beat == first_start || beat == first_start + CODEWORD_BEATS ||
                      beat == first_start + CODEWORD_BEATS + 40);
      beat++;
      if (first_start >= 0 && beat > first_start + CODEWORD_BEATS + 40 + LATENCY + 12) begin
        traffic_done = 1'b1;
      end
    end
  end

  // END OF RUN
  initial begin
    fork
      wait (traffic_done === 1'b1);
      #(4_000_000.0);
    join_any
    @(negedge clk);
    $display("judged %0d clk edges and %0d pclk edges from edge %0d after each reset fell",
             judged_clk, judged_pclk, FIRST_JUDGED_EDGE);
    $display("beats sent %0d, first marker at beat %0d, out_valid beats %0d, codeword ends %0d",
             beat, first_start, valid_beats, codeword_ends);
    if (traffic_done !== 1'b1) begin
      $display("FAIL four_state: the traffic did not finish within the run");
    end
    if (valid_beats == 0 || codeword_ends < 2) begin
      $display("FAIL four_state: expected framed beats and two codeword ends on out_*, saw %0d and %0d",
               valid_beats, codeword_ends);
    end
    if (unknowns > MAX_REPORTS) begin
      $display("FAIL four_state: %0d unknown control outputs in all", unknowns);
    end
    if (unknowns == 0 && apb_failures == 0 && traffic_done === 1'b1 && valid_beats > 0 && codeword_ends >= 2) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
