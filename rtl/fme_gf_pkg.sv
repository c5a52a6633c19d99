// GF(2^10) arithmetic and code constants shared by the decoder units.
package fme_gf_pkg;

  // CODE
  parameter int SymbolWidth = 10;
  parameter int FieldOrder = 1023;              // order of alpha
  parameter int CodeLength = 544;
  parameter int Correctable = 15;               // t
  parameter int SyndromeCount = 2 * Correctable;
  parameter int BeatsPerCodeword = CodeLength / 2;

  // SOLVER FORMS
  // The 3t+1 array (RiBM) gives Lambda and the modified evaluator. The 2t+1
  // array gives Lambda, the auxiliary polynomial B and gamma, for the
  // Horiguchi-Koetter error value.
  parameter int FullArrayElements = 3 * Correctable + 1;
  parameter int ShortArrayElements = 2 * Correctable + 1;

  // Width of the solver's second result: Omega_0 to Omega_t-1, or B_1 to
  // B_2t-1 with gamma above them
  function automatic int evaluator_bits(input int kes_pe);
    return kes_pe == FullArrayElements ? SymbolWidth * Correctable : SymbolWidth * SyndromeCount;
  endfunction

  // DECODER LATENCY
  parameter int SyndromeLatency = 1;                 // last beat to synd_valid
  parameter int SolverLatency = SyndromeCount + 1;   // synd_valid to kes_done
  parameter int SearchLatency = 7;                   // kes_done to beat 0's error values
  parameter int MinDecodeDelay = BeatsPerCodeword - 1 + SyndromeLatency + SolverLatency + SearchLatency;

  typedef logic [SymbolWidth-1:0] gf_t;
  typedef gf_t [SymbolWidth-1:0] gf_multiples_t;    // entry i holds a * alpha^i

  // FIELD OPERATIONS
  // x^10 = x^3 + 1
  function automatic gf_t gf_times_alpha(input gf_t a);
    return {a[8:3], a[2] ^ a[9], a[1:0], a[9]};
  endfunction

  // A product is the sum of the multiples a x^i that the bits of b select.
  // An operand shared by many multipliers computes its multiples once.
  function automatic gf_multiples_t gf_multiples(input gf_t a);
    gf_multiples_t multiples;
    multiples[0] = a;
    for (int i = 1; i < SymbolWidth; i++) begin
      multiples[i] = gf_times_alpha(multiples[i-1]);
    end
    return multiples;
  endfunction

  function automatic gf_t gf_mul_multiples(input gf_multiples_t multiples, input gf_t b);
    gf_t product;
    product = '0;
    for (int i = 0; i < SymbolWidth; i++) begin
      product = product ^ ({SymbolWidth{b[i]}} & multiples[i]);
    end
    return product;
  endfunction

  // With a constant a only the XOR terms that b selects remain.
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    return gf_mul_multiples(gf_multiples(a), b);
  endfunction

  // Squaring is linear, so it is a sum of constants alpha^2i.
  function automatic gf_t gf_square(input gf_t a);
    gf_t result;
    gf_t power;
    result = '0;
    power = SymbolWidth'(1);
    for (int i = 0; i < SymbolWidth; i++) begin
      result = result ^ ({SymbolWidth{a[i]}} & power);
      power = gf_times_alpha(gf_times_alpha(power));
    end
    return result;
  endfunction

  // a^(2^count), also linear
  function automatic gf_t gf_square_repeat(input gf_t a, input int count);
    gf_t result;
    result = a;
    for (int i = 0; i < count; i++) begin
      result = gf_square(result);
    end
    return result;
  endfunction

  // CONSTANTS
  // alpha^exponent for any integer exponent, by square and multiply
  function automatic gf_t gf_alpha_power(input int exponent);
    int reduced;
    gf_t result;
    gf_t base;
    reduced = ((exponent % FieldOrder) + FieldOrder) % FieldOrder;
    result = SymbolWidth'(1);
    base = SymbolWidth'(2);
    for (int i = 0; i < SymbolWidth; i++) begin
      if (reduced[i]) begin
        result = gf_mul(result, base);
      end
      base = gf_square(base);
    end
    return result;
  endfunction

endpackage
