`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 160;
  localparam real HALF_PERIOD = 5.0;   // both clocks at 100 MHz in shift
  localparam int MAX_REPORTS = 10;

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
  logic        scan_en = 1'b1;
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

  function automatic int length(input int chain);
    return LENGTHS[32 * chain +: 32];
  endfunction

  // PATTERNS
  // Each chain gets its own word, opening with 0011 pairs so that every flop
  // sees both values and both transitions.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int longest = 0;

  initial begin
    int unsigned seed;
    seed = 32'd7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 16 ? bit_index[1] : $random(seed);
      end
      if (length(chain) > longest) begin
        longest = length(chain);
      end
    end
  end

  // SHIFT
  // After edge k the last flop of a chain of length L holds the bit driven
  // before edge k-L+1, so scan_out shows pattern bit k-L from edge L on and
  // is still unknown after edge L-1, which pins the length exactly.
  int errors [CHAINS];
  int matched [CHAINS];
  logic unknown_before [CHAINS];
  int reports = 0;
  int failures;

  task automatic judge(input int chain, input int edges);
    logic expected;
    if (edges == length(chain) - 1) begin
      unknown_before[chain] = $isunknown(scan_out[chain]);
    end
    if (edges >= length(chain) && edges - length(chain) < PATTERN_BITS) begin
      expected = pattern[chain][edges - length(chain)] ^ INVERTED[chain];
      if (scan_out[chain] === expected) begin
        matched[chain]++;
      end else begin
        errors[chain]++;
        reports++;
        if (reports <= MAX_REPORTS) begin
          $display("FAIL scan_shift: chain %0d after edge %0d: scan_out %b, expected %b (bit %0d)",
                   chain, edges, scan_out[chain], expected, edges - length(chain));
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      matched[chain] = 0;
      unknown_before[chain] = 1'b0;
    end
    #1;
    for (int edges = 0; edges < longest + PATTERN_BITS; edges++) begin
      #(HALF_PERIOD - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        judge(chain, edges);
        scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : 1'b0;
      end
      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;
    end
    #(HALF_PERIOD - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain, longest + PATTERN_BITS);
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d on %0s, %0s, %0d of %0d bits matched, unknown after edge %0d: %0s",
               chain, length(chain), ON_PCLK[chain] ? "pclk" : "clk",
               INVERTED[chain] ? "inverting" : "not inverting", matched[chain], PATTERN_BITS,
               length(chain) - 1, unknown_before[chain] ? "yes" : "no");
      if (!unknown_before[chain]) begin
        $display("FAIL scan_shift: chain %0d shows a known value after %0d edges, so it is shorter than %0d",
                 chain, length(chain) - 1, length(chain));
        errors[chain]++;
      end
      if (matched[chain] != PATTERN_BITS) begin
        $display("FAIL scan_shift: chain %0d matched %0d of %0d bits", chain, matched[chain], PATTERN_BITS);
        errors[chain]++;
      end
      failures += errors[chain];
    end
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
