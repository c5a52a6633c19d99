// Solver results of the gated array against a free-running copy.
module solver_array_check
  import fme_gf_pkg::*;
#(
  parameter int KES_PE = 31,
  parameter bit TRACE = 1'b0
) (
  input logic         clk,
  input logic         reset,
  input logic         synd_valid,
  input logic [299:0] syndromes
);

  localparam int EVALUATOR_BITS = evaluator_bits(KES_PE);
  localparam bit SHORT = KES_PE == ShortArrayElements;
  localparam int GROUPS = (KES_PE + 7) / 8;

  // COPIES
  // Each step of the proof is one clk edge. The copies' clock inputs are tied
  // high, and their flops load in a step exactly when their clock net is high
  // (see clock_enable_map.v), so a gated flop loads when its gate is enabled.
  // The copies differ only in scan_en, which reaches nothing in fme_kes but
  // the gate's test enable, so the free copy's gate is always open.
  logic                      gated_done;
  logic [159:0]              gated_lambda;
  logic [EVALUATOR_BITS-1:0] gated_evaluator;
  logic [4:0]                gated_length;
  logic                      free_done;
  logic [159:0]              free_lambda;
  logic [EVALUATOR_BITS-1:0] free_evaluator;
  logic [4:0]                free_length;

  fme_kes #(.KES_PE(KES_PE)) u_gated (
    .clk        (1'b1),
    .reset      (reset),
    .scan_en    (1'b0),
    .synd_valid (synd_valid),
    .syndromes  (syndromes),
    .kes_done   (gated_done),
    .lambda     (gated_lambda),
    .evaluator  (gated_evaluator),
    .kes_length (gated_length)
  );

  fme_kes #(.KES_PE(KES_PE)) u_free (
    .clk        (1'b1),
    .reset      (reset),
    .scan_en    (1'b1),
    .synd_valid (synd_valid),
    .syndromes  (syndromes),
    .kes_done   (free_done),
    .lambda     (free_lambda),
    .evaluator  (free_evaluator),
    .kes_length (free_length)
  );

  // LOAD SPACING
  // Codewords are 272 cycles apart and the solver takes 31, so no load arrives
  // while the solver iterates.
  always_comb begin
    assume (!(synd_valid && u_free.iterating));
  end

  // START
  // The proof starts in reset. Registers without reset start anywhere, so no
  // state after a reset is left out.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // TRACE INPUT
  // A wrong enable's trace loads one fixed syndrome vector in the cycle after
  // reset, which keeps the unrolled arithmetic of both copies constant. Every
  // vector is the syndrome of some error pattern.
  localparam logic [299:0] TRACE_SYNDROMES = {
    10'h2d4, 10'h1f9, 10'h38c, 10'h0a7, 10'h16e, 10'h3b2,
    10'h05d, 10'h29a, 10'h1c3, 10'h374, 10'h0e8, 10'h241,
    10'h3f0, 10'h11b, 10'h2c6, 10'h097, 10'h35d, 10'h1a4,
    10'h268, 10'h0f3, 10'h3a9, 10'h14e, 10'h2b1, 10'h07c,
    10'h1d5, 10'h332, 10'h0b9, 10'h24f, 10'h3e6, 10'h183
  };

  logic second = 1'b0;   // the cycle after the first

  always_ff @(posedge clk) begin
    second <= first;
  end

  if (TRACE) begin : g_trace
    always_comb begin
      assume (synd_valid == second);
      assume (syndromes == TRACE_SYNDROMES);
    end
  end

  logic checking = 1'b0;   // from the first reset on

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // RESULTS AT DONE
  always_comb begin
    if (checking) begin
      assert (gated_done == free_done);
    end
    if (checking && free_done) begin
      assert (gated_lambda == free_lambda);
      assert (gated_evaluator == free_evaluator);
      assert (gated_length == free_length);
    end
  end

  // RESULTS HELD UNTIL THE NEXT LOAD
  // The free copy goes on iterating after kes_done, so the gated results are
  // compared with the free copy's results as they were at kes_done.
  logic                      holding = 1'b0;
  logic [159:0]              done_lambda;
  logic [EVALUATOR_BITS-1:0] done_evaluator;
  logic [4:0]                done_length;

  always_ff @(posedge clk) begin
    if (reset || synd_valid) begin
      holding <= 1'b0;
    end else if (free_done) begin
      holding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (free_done) begin
      done_lambda <= free_lambda;
      done_evaluator <= free_evaluator;
      done_length <= free_length;
    end
  end

  always_comb begin
    if (checking && holding) begin
      assert (gated_lambda == done_lambda);
      assert (gated_evaluator == done_evaluator);
      assert (gated_length == done_length);
    end
  end

  // INVARIANTS FOR INDUCTION
  // From a load to kes_done the copies take the same edges, so every register
  // behind the gate agrees. From kes_done until the next load no iteration is
  // left.
  logic running;

  assign running = u_free.iterating || free_done;

  always_comb begin
    if (checking) begin
      assert (u_gated.iterations_left == u_free.iterations_left);
    end
    if (checking && (holding || free_done)) begin
      assert (u_free.iterations_left == 5'd0);
    end
    if (checking && running) begin
      assert (u_gated.counter == u_free.counter);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      if (checking && running) begin
        assert (u_gated.g_group[g].delta0_copy == u_free.g_group[g].delta0_copy);
        assert (u_gated.g_group[g].gamma_copy == u_free.g_group[g].gamma_copy);
        assert (u_gated.g_group[g].select_copy == u_free.g_group[g].select_copy);
      end
    end
  end

  for (genvar i = 0; i < KES_PE; i++) begin : g_pe
    always_comb begin
      if (checking && running) begin
        assert (u_gated.g_pe[i].theta == u_free.g_pe[i].theta);
      end
    end

    if (i > 0) begin : g_body
      always_comb begin
        if (checking && running) begin
          assert (u_gated.g_pe[i].g_body.delta_register == u_free.g_pe[i].g_body.delta_register);
        end
      end
    end

    if (SHORT && i < SyndromeCount - 1) begin : g_token
      always_comb begin
        if (checking && running) begin
          assert (u_gated.g_pe[i].g_token.token == u_free.g_pe[i].g_token.token);
        end
      end
    end
  end

endmodule
