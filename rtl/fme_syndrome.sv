// Syndrome accumulation of RS(544,514), two symbols a cycle in Horner form.
module fme_syndrome
  import fme_gf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [19:0]  beat_symbols,
  input  logic [3:0]   beat_flags,   // {frame_error, cw_end, cw_start, framed}
  output logic         synd_valid,
  output logic [299:0] syndromes
);

  // BEAT FLAGS
  logic framed;
  logic cw_start;
  logic cw_end;
  logic frame_error;
  logic hand_off;

  assign framed = beat_flags[0];
  assign cw_start = beat_flags[1];
  assign cw_end = beat_flags[2];
  assign frame_error = beat_flags[3];
  assign hand_off = framed & cw_end & ~frame_error;

  // HORNER STEP
  // Symbol 0 holds the higher position, so r <- r x^2 + s0 x + s1 at x = alpha^j.
  // A codeword's first beat starts from zero, so the accumulators need no
  // clearing and may run freely over unframed beats, which never reach a hand-off.
  for (genvar j = 0; j < SyndromeCount; j++) begin : g_syndrome
    localparam gf_t ROOT = gf_alpha_power(j);
    localparam gf_t ROOT_SQUARED = gf_alpha_power(2 * j);

    gf_t accumulator;
    gf_t carried;
    gf_t accumulator_next;

    assign carried = cw_start ? '0 : gf_mul(ROOT_SQUARED, accumulator);
    assign accumulator_next = carried ^ gf_mul(ROOT, beat_symbols[9:0]) ^ beat_symbols[19:10];

    always_ff @(posedge clk) begin
      accumulator <= accumulator_next;
    end

    always_ff @(posedge clk) begin
      if (hand_off) begin
        syndromes[10*j +: 10] <= accumulator_next;
      end
    end
  end

  // HAND-OFF
  always_ff @(posedge clk) begin
    if (reset) begin
      synd_valid <= 1'b0;
    end else begin
      synd_valid <= hand_off;
    end
  end

endmodule
