// Key-equation solver, reformulated inversionless Berlekamp-Massey, one iteration a cycle.
module fme_kes
  import fme_gf_pkg::*;
#(
  parameter int KES_PE = 46
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              synd_valid,
  input  logic [299:0]                      syndromes,
  output logic                              kes_done,
  output logic [159:0]                      lambda,      // Lambda_j in bits 10j+9:10j
  output logic [evaluator_bits(KES_PE)-1:0] evaluator,   // see RESULTS
  output logic [4:0]                        kes_length   // L
);

  // KES_PE = 46 builds the 3t+1 array, KES_PE = 31 the 2t+1 array.
  localparam bit SHORT = KES_PE == ShortArrayElements;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (KES_PE + GROUP_SIZE - 1) / GROUP_SIZE;

  // No module of this name exists, so any other element count stops elaboration.
  if (KES_PE != FullArrayElements && KES_PE != ShortArrayElements) begin : g_unsupported
    fme_kes_needs_31_or_46_elements u_unsupported ();
  end

  // ITERATION CONTROL
  logic [4:0] iterations_left;
  logic       iterating;
  logic       solver_enable;
  logic       gated_clk;

  assign iterating = iterations_left != 5'd0;
  assign solver_enable = synd_valid | iterating | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      iterations_left <= 5'd0;
    end else if (synd_valid) begin
      iterations_left <= 5'(SyndromeCount);
    end else if (iterating) begin
      iterations_left <= iterations_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kes_done <= 1'b0;
    end else begin
      kes_done <= iterations_left == 5'd1;
    end
  end

  // The gate opens for reset too, so the solver's reset terms reach their flops.
  fme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (solver_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BROADCAST REGISTERS
  // Every group of elements has its own copy of delta_0, gamma and the update
  // select, so no broadcast net spans the whole array. The copies hold equal
  // values, so keep goes on their declarations and on their processes, where
  // it reaches the flip-flops and stops synthesis from merging them into one.
  gf_multiples_t delta0_multiples [GROUPS];
  gf_multiples_t gamma_multiples [GROUPS];
  logic          group_select [GROUPS];
  gf_t           head_delta;              // element 0's delta, from group 0
  gf_t           delta0_next;
  logic [5:0]    counter;                 // k, two's complement
  logic [5:0]    counter_next;
  logic          select_next;
  logic          first_select;

  // The select for the next iteration comes from element 0's next value and
  // the next k, so the zero test stays off the broadcast registers' outputs.
  assign counter_next = group_select[0] ? ~counter : counter + 6'd1;
  assign select_next = (delta0_next != '0) & ~counter_next[5];
  assign first_select = syndromes[9:0] != '0;

  always_ff @(posedge gated_clk) begin
    if (reset | synd_valid) begin
      counter <= 6'd0;
    end else begin
      counter <= counter_next;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *) gf_t  delta0_copy;         // discrepancy
    (* keep *) gf_t  gamma_copy;          // partner, previous discrepancy
    (* keep *) logic select_copy;

    (* keep *) always_ff @(posedge gated_clk) begin
      if (synd_valid) begin
        delta0_copy <= syndromes[9:0];
      end else begin
        delta0_copy <= delta0_next;
      end
    end

    (* keep *) always_ff @(posedge gated_clk) begin
      if (synd_valid) begin
        gamma_copy <= 10'h001;
      end else if (select_copy) begin
        gamma_copy <= delta0_copy;
      end
    end

    (* keep *) always_ff @(posedge gated_clk) begin
      if (reset) begin
        select_copy <= 1'b0;
      end else if (synd_valid) begin
        select_copy <= first_select;
      end else begin
        select_copy <= select_next;
      end
    end

    assign delta0_multiples[g] = gf_multiples(delta0_copy);
    assign gamma_multiples[g] = gf_multiples(gamma_copy);
    assign group_select[g] = select_copy;

    if (g == 0) begin : g_head
      assign head_delta = delta0_copy;
    end
  end

  // PROCESSING ELEMENTS
  // delta_i <- gamma delta_(i+1) + delta_0 theta_i
  // theta_i <- delta_(i+1) on an update, else held
  //
  // In the 2t+1 array delta_i holds coefficient i+r of Lambda S below x^2t and
  // of Lambda x^2t from there on, and theta_i the same of B. The shift would
  // carry (B S)_2t-1 into Lambda_0, so theta is cleared as it reaches
  // coefficient 2t-1, which no discrepancy reads. A token moving down one
  // element an iteration marks the element to clear.
  gf_t  delta [KES_PE + 1];
  logic clear [KES_PE + 1];

  assign delta[KES_PE] = '0;
  assign clear[KES_PE] = 1'b0;

  for (genvar i = 0; i < KES_PE; i++) begin : g_pe
    localparam int GROUP = i / GROUP_SIZE;

    gf_t initial_delta;
    gf_t initial_theta;
    gf_t delta_next;
    gf_t theta;

    if (i < SyndromeCount) begin : g_syndrome
      assign initial_delta = syndromes[10*i +: 10];
    end else if (i == KES_PE - 1) begin : g_one
      assign initial_delta = 10'h001;
    end else begin : g_zero
      assign initial_delta = '0;
    end

    if (SHORT && i == SyndromeCount - 1) begin : g_theta_cleared
      assign initial_theta = '0;
    end else begin : g_theta_loaded
      assign initial_theta = initial_delta;
    end

    // clear token
    if (SHORT && i < SyndromeCount - 1) begin : g_token
      logic token;

      always_ff @(posedge gated_clk) begin
        if (synd_valid) begin
          token <= 1'(i == SyndromeCount - 2);
        end else begin
          token <= clear[i+1];
        end
      end

      assign clear[i] = token;
    end else begin : g_no_token
      assign clear[i] = 1'b0;
    end

    assign delta_next = gf_mul_multiples(gamma_multiples[GROUP], delta[i+1]) ^ gf_mul_multiples(delta0_multiples[GROUP], theta);

    always_ff @(posedge gated_clk) begin
      if (synd_valid) begin
        theta <= initial_theta;
      end else if (clear[i]) begin
        theta <= '0;
      end else if (group_select[GROUP]) begin
        theta <= delta[i+1];
      end
    end

    // Element 0 keeps its delta in the group copies.
    if (i == 0) begin : g_head
      assign delta0_next = delta_next;
      assign delta[0] = head_delta;
    end else begin : g_body
      gf_t delta_register;

      always_ff @(posedge gated_clk) begin
        if (synd_valid) begin
          delta_register <= initial_delta;
        end else begin
          delta_register <= delta_next;
        end
      end

      assign delta[i] = delta_register;
    end
  end

  // RESULTS
  // After 2t iterations the 3t+1 array holds Lambda in elements t to 2t and
  // the modified evaluator in elements 0 to t-1. The 2t+1 array holds Lambda_j
  // in element j and B_i in theta_i. B_0 and B_2t are zero whenever L <= t,
  // so evaluator carries B_1 to B_2t-1 and gamma above them.
  if (SHORT) begin : g_short_results
    for (genvar j = 0; j <= Correctable; j++) begin : g_lambda
      assign lambda[10*j +: 10] = delta[j];
    end

    for (genvar i = 1; i < SyndromeCount; i++) begin : g_auxiliary
      assign evaluator[10*(i-1) +: 10] = g_pe[i].theta;
    end

    assign evaluator[10*(SyndromeCount-1) +: 10] = g_group[0].gamma_copy;
  end else begin : g_full_results
    for (genvar j = 0; j <= Correctable; j++) begin : g_lambda
      assign lambda[10*j +: 10] = delta[Correctable + j];
    end

    for (genvar j = 0; j < Correctable; j++) begin : g_omega
      assign evaluator[10*j +: 10] = delta[j];
    end
  end

  // L = (2t - k) / 2, and k is even here.
  assign kes_length = 5'(6'(Correctable) - {counter[5], counter[5:1]});

endmodule
