// Amorgos-FME, the Reed-Solomon-weighted PAM4 mask-test engine.
module amorgos_fme
  import fme_pkg::*;
#(
  parameter int KES_PE = 31
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        rec_cw_start,
  input  logic [19:0] rec_decision,
  input  logic [59:0] rec_phase,
  input  logic [59:0] rec_voltage,

  output logic        out_valid,
  output logic        out_cw_start,
  output logic        out_cw_end,
  output logic [19:0] out_decision,
  output logic [1:0]  out_sym_corrected,
  output logic        out_uncorrectable,
  output logic        out_frame_error,

  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [63:0] chain_out_data,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [13:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,        // stitched at scan insertion
  output logic [7:0]  scan_out
);

  // Scan insertion drives scan_out from the chains.
  assign scan_out = 8'd0;

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;
  logic core_in_reset_n;
  logic reset;
  logic apb_reset;
  logic core_in_reset;

  fme_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_n)
  );

  fme_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .sync_reset_n  (apb_reset_n)
  );

  // The core reset seen on pclk, so the front end catches even a short one.
  fme_reset_sync u_core_in_reset_sync (
    .clk           (pclk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_in_reset_n)
  );

  assign reset = ~core_reset_n;
  assign apb_reset = ~apb_reset_n;
  assign core_in_reset = ~core_in_reset_n;

  // SETTINGS AND COMMANDS
  logic        enable;
  logic [2:0]  instance_number;
  logic [17:0] stage_phase_centre;
  logic [17:0] stage_voltage_centre;
  logic [17:0] stage_width;
  logic [17:0] stage_height;
  logic [11:0] stage_slope;
  logic [11:0] stage_weights;
  logic        apply_command;
  logic        counter_clear;
  logic        clear_command;
  logic        stat_clear;

  // FRAMING
  logic [139:0] beat_data;
  logic [3:0]   beat_flags;
  logic         framed;
  logic         frame_error_event;
  logic         missing_marker_event;

  fme_frame u_frame (
    .clk                  (clk),
    .reset                (reset),
    .enable               (enable),
    .rec_cw_start         (rec_cw_start),
    .rec_decision         (rec_decision),
    .rec_phase            (rec_phase),
    .rec_voltage          (rec_voltage),
    .beat_data            (beat_data),
    .beat_flags           (beat_flags),
    .framed               (framed),
    .frame_error_event    (frame_error_event),
    .missing_marker_event (missing_marker_event)
  );

  // RECORD BUFFER
  logic [139:0] delayed_data;
  logic [3:0]   delayed_flags;
  logic         delayed_primed;

  fme_record u_record (
    .clk            (clk),
    .reset          (reset),
    .beat_data      (beat_data),
    .beat_flags     (beat_flags),
    .delayed_data   (delayed_data),
    .delayed_flags  (delayed_flags),
    .delayed_primed (delayed_primed)
  );

  // DECODER
  logic         synd_valid;
  logic [299:0] syndromes;
  logic         kes_done;
  logic [159:0] lambda;
  logic [fme_gf_pkg::evaluator_bits(KES_PE)-1:0] evaluator;
  logic [4:0]   kes_length;
  logic         error_valid;
  logic [19:0]  error_value;
  logic         error_last;
  logic         uncorrectable;

  fme_syndrome u_syndrome (
    .clk          (clk),
    .reset        (reset),
    .beat_symbols (beat_data[19:0]),
    .beat_flags   (beat_flags),
    .synd_valid   (synd_valid),
    .syndromes    (syndromes)
  );

  fme_kes #(
    .KES_PE (KES_PE)
  ) u_kes (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .synd_valid (synd_valid),
    .syndromes  (syndromes),
    .kes_done   (kes_done),
    .lambda     (lambda),
    .evaluator  (evaluator),
    .kes_length (kes_length)
  );

  fme_chien #(
    .KES_PE       (KES_PE),
    .DECODE_DELAY (RecordDelay)
  ) u_chien (
    .clk           (clk),
    .reset         (reset),
    .kes_done      (kes_done),
    .lambda        (lambda),
    .evaluator     (evaluator),
    .kes_length    (kes_length),
    .error_valid   (error_valid),
    .error_value   (error_value),
    .error_last    (error_last),
    .uncorrectable (uncorrectable)
  );

  // MASK TESTER
  logic         apply_pending;
  logic [143:0] hit_counts;
  logic [9:0]   update_valid;
  logic [59:0]  update_phase;
  logic [59:0]  update_voltage;
  logic         record_valid;
  logic [63:0]  record_data;
  logic         codeword_event;
  logic         uncorrectable_event;

  fme_mask u_mask (
    .clk                  (clk),
    .reset                (reset),
    .delayed_data         (delayed_data),
    .delayed_flags        (delayed_flags),
    .delayed_primed       (delayed_primed),
    .error_valid          (error_valid),
    .error_value          (error_value),
    .error_last           (error_last),
    .uncorrectable        (uncorrectable),
    .stage_phase_centre   (stage_phase_centre),
    .stage_voltage_centre (stage_voltage_centre),
    .stage_width          (stage_width),
    .stage_height         (stage_height),
    .stage_slope          (stage_slope),
    .stage_weights        (stage_weights),
    .apply_command        (apply_command),
    .counter_clear        (counter_clear),
    .instance_number      (instance_number),
    .out_valid            (out_valid),
    .out_cw_start         (out_cw_start),
    .out_cw_end           (out_cw_end),
    .out_decision         (out_decision),
    .out_sym_corrected    (out_sym_corrected),
    .out_uncorrectable    (out_uncorrectable),
    .out_frame_error      (out_frame_error),
    .apply_pending        (apply_pending),
    .hit_counts           (hit_counts),
    .update_valid         (update_valid),
    .update_phase         (update_phase),
    .update_voltage       (update_voltage),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .codeword_event       (codeword_event),
    .uncorrectable_event  (uncorrectable_event)
  );

  // EYE IMAGE
  logic        read_request;
  logic [10:0] read_index;
  logic        read_done;
  logic [31:0] read_data;
  logic        clear_busy;
  logic [63:0] drop_counts;

  fme_eye u_eye (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_phase   (update_phase),
    .update_voltage (update_voltage),
    .clear_command  (clear_command),
    .stat_clear     (stat_clear),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_done      (read_done),
    .read_data      (read_data),
    .clear_busy     (clear_busy),
    .drop_counts    (drop_counts)
  );

  // SUMMARY CHAIN
  logic chain_drop_event;

  fme_chain u_chain (
    .clk             (clk),
    .reset           (reset),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .drop_event      (chain_drop_event)
  );

  // APB
  logic        request;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  fme_apb u_apb (
    .pclk           (pclk),
    .reset          (apb_reset),
    .core_in_reset  (core_in_reset),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  fme_regs u_regs (
    .clk                  (clk),
    .reset                (reset),
    .request              (request),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .request_write        (request_write),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .enable               (enable),
    .instance_number      (instance_number),
    .stage_phase_centre   (stage_phase_centre),
    .stage_voltage_centre (stage_voltage_centre),
    .stage_width          (stage_width),
    .stage_height         (stage_height),
    .stage_slope          (stage_slope),
    .stage_weights        (stage_weights),
    .apply_command        (apply_command),
    .counter_clear        (counter_clear),
    .clear_command        (clear_command),
    .stat_clear           (stat_clear),
    .framed               (framed),
    .apply_pending        (apply_pending),
    .clear_busy           (clear_busy),
    .codeword_event       (codeword_event),
    .uncorrectable_event  (uncorrectable_event),
    .frame_error_event    (frame_error_event),
    .missing_marker_event (missing_marker_event),
    .chain_drop_event     (chain_drop_event),
    .hit_counts           (hit_counts),
    .drop_counts          (drop_counts),
    .read_request         (read_request),
    .read_index           (read_index),
    .read_done            (read_done),
    .read_data            (read_data)
  );

endmodule
