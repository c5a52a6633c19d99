// Chien search, Forney error values and the verdict, two positions a cycle.
module fme_chien
  import fme_gf_pkg::*;
#(
  parameter int KES_PE = 46,
  parameter int DECODE_DELAY = 311
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              kes_done,
  input  logic [159:0]                      lambda,
  input  logic [evaluator_bits(KES_PE)-1:0] evaluator,
  input  logic [4:0]                        kes_length,
  output logic                              error_valid,
  output logic [19:0]                       error_value,
  output logic                              error_last,
  output logic                              uncorrectable
);

  // KES_PE = 46 reads the modified evaluator, KES_PE = 31 the auxiliary
  // polynomial B and gamma.
  localparam bit SHORT = KES_PE == ShortArrayElements;

  // Beat 0 reaches fme_syndrome 271 cycles before the last beat. The hand-off,
  // the solver, the search load, the evaluation and Forney add 39 cycles, so
  // DECODE_DELAY must be at least 310. A larger value holds back the search
  // start, which is safe because the solver's results stay until its next load.
  localparam int START_DELAY = DECODE_DELAY - MinDecodeDelay;

  // No modules of these names exist, so an unsupported setting stops elaboration.
  if (KES_PE != FullArrayElements && KES_PE != ShortArrayElements) begin : g_unsupported_count
    fme_chien_needs_31_or_46_elements u_unsupported ();
  end

  if (START_DELAY < 0) begin : g_unsupported_delay
    fme_chien_needs_decode_delay_310 u_unsupported ();
  end

  // SEARCH START
  logic start;

  if (START_DELAY == 0) begin : g_start_now
    assign start = kes_done;
  end else begin : g_start_later
    logic [START_DELAY-1:0] start_pipe;

    always_ff @(posedge clk) begin
      if (reset) begin
        start_pipe <= '0;
      end else begin
        start_pipe <= (start_pipe << 1) | START_DELAY'(kes_done);
      end
    end

    assign start = start_pipe[START_DELAY-1];
  end

  // SEARCH CONTROL
  logic       searching;
  logic [8:0] beat_index;
  logic       search_last;
  logic [4:0] search_length;

  assign search_last = beat_index == 9'(BeatsPerCodeword - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
    end else if (search_last) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
    end else if (start) begin
      beat_index <= '0;
    end else if (searching) begin
      beat_index <= beat_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      search_length <= kes_length;
    end
  end

  // LOCATOR TERMS
  // For beat k the terms are scaled to position 543-2k: Lambda_j X^-j. One
  // more factor alpha^j gives position 542-2k. The terms step on between
  // searches too, since nothing reads them then.
  gf_t locator_term [Correctable + 1];
  gf_t locator_neighbour [Correctable + 1];

  for (genvar j = 0; j <= Correctable; j++) begin : g_locator
    localparam gf_t START_SCALE = gf_alpha_power(-(CodeLength - 1) * j);
    localparam gf_t STEP = gf_alpha_power(2 * j);
    localparam gf_t NEIGHBOUR = gf_alpha_power(j);

    gf_t term;

    always_ff @(posedge clk) begin
      if (start) begin
        term <= gf_mul(START_SCALE, lambda[10*j +: 10]);
      end else begin
        term <= gf_mul(STEP, term);
      end
    end

    assign locator_term[j] = term;
    assign locator_neighbour[j] = gf_mul(NEIGHBOUR, term);
  end

  // X^-1 Lambda'(X^-1) is the odd part of Lambda at X^-1.
  gf_t locator_even [2];
  gf_t locator_odd [2];

  always_comb begin
    locator_even[0] = '0;
    locator_even[1] = '0;
    locator_odd[0] = '0;
    locator_odd[1] = '0;
    for (int j = 0; j <= Correctable; j++) begin
      if (j % 2 == 0) begin
        locator_even[0] = locator_even[0] ^ locator_term[j];
        locator_even[1] = locator_even[1] ^ locator_neighbour[j];
      end else begin
        locator_odd[0] = locator_odd[0] ^ locator_term[j];
        locator_odd[1] = locator_odd[1] ^ locator_neighbour[j];
      end
    end
  end

  // PIPELINE FLAGS
  // The next codeword's search can start in the cycle after the last beat's
  // evaluation, so its length travels with the beats instead of being read
  // from the search registers. Stage i is the i-th Forney register after the
  // evaluation, and the output register follows the last one.
  localparam int FORNEY_STAGES = 4;

  logic                     eval_valid;
  logic                     eval_first;
  logic                     eval_last;
  logic [4:0]               eval_length;
  logic [FORNEY_STAGES-1:0] stage_valid;
  logic [FORNEY_STAGES-1:0] stage_last;
  logic [FORNEY_STAGES-1:0] stage_early;
  logic [FORNEY_STAGES-1:0] stage_uncorrectable;
  logic                     verdict;

  always_ff @(posedge clk) begin
    if (reset) begin
      eval_valid <= 1'b0;
      eval_first <= 1'b0;
      eval_last <= 1'b0;
      stage_valid <= '0;
      stage_last <= '0;
      stage_uncorrectable <= '0;
    end else begin
      eval_valid <= searching;
      eval_first <= searching & (beat_index == '0);
      eval_last <= searching & search_last;
      stage_valid <= {stage_valid[FORNEY_STAGES-2:0], eval_valid};
      stage_last <= {stage_last[FORNEY_STAGES-2:0], eval_last};
      stage_uncorrectable <= {stage_uncorrectable[FORNEY_STAGES-2:0], eval_last & verdict};
    end
  end

  always_ff @(posedge clk) begin
    eval_length <= search_length;
    stage_early <= {stage_early[FORNEY_STAGES-2:0], eval_length[4]};
  end

  // ROOT COUNT AND VERDICT
  // Lambda_0 is a product of non-zero discrepancies, so Lambda has at most 15
  // roots and five bits never overflow.
  logic [4:0] root_count;
  logic [4:0] root_base;
  logic [4:0] root_total;
  logic [1:0] eval_root;

  assign root_base = eval_first ? '0 : root_count;
  assign root_total = root_base + 5'(eval_root[0]) + 5'(eval_root[1]);
  assign verdict = eval_length[4] | (root_total != eval_length);

  always_ff @(posedge clk) begin
    if (eval_valid) begin
      root_count <= root_total;
    end
  end

  // ERROR VALUES
  // Each form leaves the value of position p, valid in the output stage, in
  // forney_value[p].
  gf_t forney_value [2];

  if (SHORT) begin : g_short
    // B^(X) = X^(2t-1) B(X^-1) has term i equal to B_i X^(2t-1-i), scaled to
    // position 543-2k like the locator terms.
    gf_t auxiliary_term [1:SyndromeCount-1];
    gf_t auxiliary_neighbour [1:SyndromeCount-1];
    gf_t auxiliary_sum [2];

    for (genvar i = 1; i < SyndromeCount; i++) begin : g_auxiliary
      localparam int EXPONENT = SyndromeCount - 1 - i;
      localparam gf_t START_SCALE = gf_alpha_power((CodeLength - 1) * EXPONENT);
      localparam gf_t STEP = gf_alpha_power(-2 * EXPONENT);
      localparam gf_t NEIGHBOUR = gf_alpha_power(-EXPONENT);

      gf_t term;

      always_ff @(posedge clk) begin
        if (start) begin
          term <= gf_mul(START_SCALE, evaluator[10*(i-1) +: 10]);
        end else begin
          term <= gf_mul(STEP, term);
        end
      end

      assign auxiliary_term[i] = term;
      assign auxiliary_neighbour[i] = gf_mul(NEIGHBOUR, term);
    end

    always_comb begin
      auxiliary_sum[0] = '0;
      auxiliary_sum[1] = '0;
      for (int i = 1; i < SyndromeCount; i++) begin
        auxiliary_sum[0] = auxiliary_sum[0] ^ auxiliary_term[i];
        auxiliary_sum[1] = auxiliary_sum[1] ^ auxiliary_neighbour[i];
      end
    end

    // Scale gamma Lambda_0. Gamma is taken at the start, while the solver
    // still holds it. The product is loaded as beat 0 enters stage 0,
    // because the last beats of the codeword before still need the old one.
    gf_t search_gamma;
    gf_t scale;

    always_ff @(posedge clk) begin
      if (start) begin
        search_gamma <= evaluator[10*(SyndromeCount-1) +: 10];
      end
    end

    always_ff @(posedge clk) begin
      if (eval_first) begin
        scale <= gf_mul(search_gamma, locator_term[0]);
      end
    end

    // Horiguchi-Koetter value. With Omega = S Lambda mod x^2t the solver's
    // results satisfy Lambda Omega_B + x B Omega = gamma Lambda_0 x^2t, so at
    // a root Forney's X Omega(X^-1) / Lambda'(X^-1) equals
    // gamma Lambda_0 / (B^(X) Lambda_odd(X^-1)). The inverse of that
    // denominator d is d^1022. The chain d^3, d^15, d^255 takes one multiplier
    // a stage, gamma Lambda_0 d^2 travels beside it, and the output stage
    // forms (d^255)^4 gamma Lambda_0 d^2. Zero maps to zero.
    for (genvar p = 0; p < 2; p++) begin : g_position
      gf_t                      eval_odd;
      gf_t                      eval_auxiliary;
      gf_t                      denominator;
      gf_t                      power3;
      gf_t                      power15;
      gf_t                      power255;
      gf_t  [FORNEY_STAGES-2:0] numerator_pipe;

      always_ff @(posedge clk) begin
        eval_odd <= locator_odd[p];
        eval_auxiliary <= auxiliary_sum[p];
      end

      always_ff @(posedge clk) begin
        denominator <= gf_mul(eval_odd, eval_auxiliary);
        power3 <= gf_mul(gf_square(denominator), denominator);
        power15 <= gf_mul(gf_square_repeat(power3, 2), power3);
        power255 <= gf_mul(gf_square_repeat(power15, 4), power15);
      end

      always_ff @(posedge clk) begin
        numerator_pipe <= {numerator_pipe[FORNEY_STAGES-3:0], gf_mul(gf_square(denominator), scale)};
      end

      assign forney_value[p] = gf_mul(gf_square_repeat(power255, 2), numerator_pipe[FORNEY_STAGES-2]);
    end
  end else begin : g_full
    // Omega_j X^-(j+2t), since the modified evaluator is X^2t times the usual
    // Omega at a root.
    gf_t evaluator_term [Correctable];
    gf_t evaluator_neighbour [Correctable];
    gf_t evaluator_sum [2];

    for (genvar j = 0; j < Correctable; j++) begin : g_evaluator
      localparam gf_t START_SCALE = gf_alpha_power(-(CodeLength - 1) * (j + SyndromeCount));
      localparam gf_t STEP = gf_alpha_power(2 * (j + SyndromeCount));
      localparam gf_t NEIGHBOUR = gf_alpha_power(j + SyndromeCount);

      gf_t term;

      always_ff @(posedge clk) begin
        if (start) begin
          term <= gf_mul(START_SCALE, evaluator[10*j +: 10]);
        end else begin
          term <= gf_mul(STEP, term);
        end
      end

      assign evaluator_term[j] = term;
      assign evaluator_neighbour[j] = gf_mul(NEIGHBOUR, term);
    end

    always_comb begin
      evaluator_sum[0] = '0;
      evaluator_sum[1] = '0;
      for (int j = 0; j < Correctable; j++) begin
        evaluator_sum[0] = evaluator_sum[0] ^ evaluator_term[j];
        evaluator_sum[1] = evaluator_sum[1] ^ evaluator_neighbour[j];
      end
    end

    // Forney value X^-2t Omega(X^-1) over the odd part d. The inverse of d is
    // d^1022 = (d^511)^2. The chain d^3, d^15, d^255, d^511 takes one
    // multiplier a stage, and the last squaring sits in front of the product.
    // Zero maps to zero.
    for (genvar p = 0; p < 2; p++) begin : g_position
      gf_t  [FORNEY_STAGES-1:0] evaluator_pipe;
      gf_t  [FORNEY_STAGES-2:0] odd_pipe;
      gf_t                      eval_odd;
      gf_t                      eval_evaluator;
      gf_t                      power3;
      gf_t                      power15;
      gf_t                      power255;
      gf_t                      power511;

      always_ff @(posedge clk) begin
        eval_odd <= locator_odd[p];
        eval_evaluator <= evaluator_sum[p];
      end

      always_ff @(posedge clk) begin
        evaluator_pipe <= {evaluator_pipe[FORNEY_STAGES-2:0], eval_evaluator};
        odd_pipe <= {odd_pipe[FORNEY_STAGES-3:0], eval_odd};
      end

      always_ff @(posedge clk) begin
        power3 <= gf_mul(gf_square(eval_odd), eval_odd);
        power15 <= gf_mul(gf_square_repeat(power3, 2), power3);
        power255 <= gf_mul(gf_square_repeat(power15, 4), power15);
        power511 <= gf_mul(gf_square(power255), odd_pipe[FORNEY_STAGES-2]);
      end

      assign forney_value[p] = gf_mul(evaluator_pipe[FORNEY_STAGES-1], gf_square(power511));
    end
  end

  // OUTPUT
  for (genvar p = 0; p < 2; p++) begin : g_position
    logic [FORNEY_STAGES-1:0] root_pipe;

    always_ff @(posedge clk) begin
      eval_root[p] <= (locator_even[p] ^ locator_odd[p]) == '0;
      root_pipe <= {root_pipe[FORNEY_STAGES-2:0], eval_root[p]};
    end

    // Early-uncorrectable codewords change nothing.
    always_ff @(posedge clk) begin
      if (reset) begin
        error_value[10*p +: 10] <= '0;
      end else if (stage_valid[FORNEY_STAGES-1] & root_pipe[FORNEY_STAGES-1] & ~stage_early[FORNEY_STAGES-1]) begin
        error_value[10*p +: 10] <= forney_value[p];
      end else begin
        error_value[10*p +: 10] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      error_last <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      error_valid <= stage_valid[FORNEY_STAGES-1];
      error_last <= stage_last[FORNEY_STAGES-1];
      uncorrectable <= stage_uncorrectable[FORNEY_STAGES-1];
    end
  end

endmodule
