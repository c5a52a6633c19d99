// Register file on clk, the core side of the APB handshake.
module fme_regs (
  input  logic         clk,
  input  logic         reset,

  // handshake
  input  logic         request,
  input  logic [13:0]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic         request_write,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,

  // settings and commands
  output logic         enable,
  output logic [2:0]   instance_number,
  output logic [17:0]  stage_phase_centre,
  output logic [17:0]  stage_voltage_centre,
  output logic [17:0]  stage_width,
  output logic [17:0]  stage_height,
  output logic [11:0]  stage_slope,
  output logic [11:0]  stage_weights,
  output logic         apply_command,
  output logic         counter_clear,
  output logic         clear_command,
  output logic         stat_clear,

  // status, events and counters
  input  logic         framed,
  input  logic         apply_pending,
  input  logic         clear_busy,
  input  logic         codeword_event,
  input  logic         uncorrectable_event,
  input  logic         frame_error_event,
  input  logic         missing_marker_event,
  input  logic         chain_drop_event,
  input  logic [143:0] hit_counts,
  input  logic [63:0]  drop_counts,

  // image reads
  output logic         read_request,
  output logic [10:0]  read_index,
  input  logic         read_done,
  input  logic [31:0]  read_data
);

  localparam logic [31:0] ID_VALUE = 32'h464D_4531;

  // HANDSHAKE
  logic request_seen;

  fme_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // A request is served only after it has been seen low since the reset, and
  // one that falls while an image read is outstanding gets no acknowledge.
  logic armed;
  logic image_wait;
  logic request_fell;
  logic start;
  logic image_access;
  logic image_read;

  assign start = armed && request_seen && !image_wait && !acknowledge;
  assign image_access = request_addr[13];
  assign image_read = image_access && !request_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      image_wait <= 1'b0;
      request_fell <= 1'b0;
      read_request <= 1'b0;
    end else if (start && image_read) begin
      image_wait <= 1'b1;
      request_fell <= 1'b0;
      read_request <= 1'b1;
    end else if (image_wait) begin
      if (!request_seen) begin
        request_fell <= 1'b1;
      end
      if (read_done) begin
        image_wait <= 1'b0;
        read_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_index <= request_addr[12:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      acknowledge <= request_seen;
    end else if (start && !image_read) begin
      acknowledge <= 1'b1;
    end else if (image_wait && read_done) begin
      acknowledge <= request_seen && !request_fell;
    end
  end

  // ADDRESS DECODE
  logic [11:0] word;
  logic        register_space;
  logic        write_ctrl;
  logic        write_command;
  logic        write_weights;
  logic [2:0]  write_centre;
  logic [2:0]  write_shape;
  logic [2:0]  read_hits_low;

  assign word = request_addr[13:2];
  assign register_space = (word[11:6] == 6'd0);

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      write_centre[e] = start && request_write && register_space && (word[5:0] == 6'(16 + 4 * e));
      write_shape[e] = start && request_write && register_space && (word[5:0] == 6'(17 + 4 * e));
      read_hits_low[e] = start && !request_write && register_space && (word[5:0] == 6'(32 + 2 * e));
    end
  end

  assign write_ctrl = start && request_write && register_space && (word[5:0] == 6'd1);
  assign write_command = start && request_write && register_space && (word[5:0] == 6'd2);
  assign write_weights = start && request_write && register_space && (word[5:0] == 6'd28);

  // SETTINGS
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      instance_number <= 3'd0;
    end else if (write_ctrl) begin
      enable <= request_wdata[0];
      instance_number <= request_wdata[10:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_phase_centre <= 18'd0;
      stage_voltage_centre <= 18'd0;
      stage_width <= 18'd0;
      stage_height <= 18'd0;
      stage_slope <= 12'd0;
      stage_weights <= 12'd0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (write_centre[e]) begin
          stage_phase_centre[6*e +: 6] <= request_wdata[5:0];
          stage_voltage_centre[6*e +: 6] <= request_wdata[13:8];
        end
        if (write_shape[e]) begin
          stage_width[6*e +: 6] <= request_wdata[5:0];
          stage_height[6*e +: 6] <= request_wdata[13:8];
          stage_slope[4*e +: 4] <= request_wdata[19:16];
        end
      end
      if (write_weights) begin
        stage_weights <= request_wdata[11:0];
      end
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_command <= 1'b0;
      counter_clear <= 1'b0;
      clear_command <= 1'b0;
      stat_clear <= 1'b0;
    end else begin
      apply_command <= write_command && request_wdata[0];
      counter_clear <= write_command && request_wdata[1];
      clear_command <= write_command && request_wdata[2];
      stat_clear <= write_command && request_wdata[3];
    end
  end

  // STATISTICS COUNTERS
  // An event in the cycle of STAT_CLEAR is kept, so the counter restarts at it.
  // The 32-bit counters carry into their upper half from a flag that is set
  // when the lower half reaches all ones, to keep the increment short.
  logic [31:0] codewords;
  logic [31:0] uncorrectable;
  logic        codewords_low_full;
  logic        uncorrectable_low_full;
  logic [15:0] frame_errors;
  logic [15:0] missing_markers;
  logic [15:0] chain_drops;

  always_ff @(posedge clk) begin
    if (reset) begin
      codewords <= 32'd0;
      codewords_low_full <= 1'b0;
    end else if (stat_clear) begin
      codewords <= 32'(codeword_event);
      codewords_low_full <= 1'b0;
    end else if (codeword_event) begin
      codewords[15:0] <= codewords[15:0] + 16'd1;
      codewords_low_full <= (codewords[15:0] == 16'hFFFE);
      if (codewords_low_full) begin
        codewords[31:16] <= codewords[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      uncorrectable <= 32'd0;
      uncorrectable_low_full <= 1'b0;
    end else if (stat_clear) begin
      uncorrectable <= 32'(uncorrectable_event);
      uncorrectable_low_full <= 1'b0;
    end else if (uncorrectable_event) begin
      uncorrectable[15:0] <= uncorrectable[15:0] + 16'd1;
      uncorrectable_low_full <= (uncorrectable[15:0] == 16'hFFFE);
      if (uncorrectable_low_full) begin
        uncorrectable[31:16] <= uncorrectable[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_errors <= 16'd0;
    end else if (stat_clear) begin
      frame_errors <= 16'(frame_error_event);
    end else if (frame_error_event && frame_errors != 16'hFFFF) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      missing_markers <= 16'd0;
    end else if (stat_clear) begin
      missing_markers <= 16'(missing_marker_event);
    end else if (missing_marker_event && missing_markers != 16'hFFFF) begin
      missing_markers <= missing_markers + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_drops <= 16'd0;
    end else if (stat_clear) begin
      chain_drops <= 16'(chain_drop_event);
    end else if (chain_drop_event && chain_drops != 16'hFFFF) begin
      chain_drops <= chain_drops + 16'd1;
    end
  end

  // HITS CAPTURE
  // Reading the low word of a hit counter captures its upper 16 bits, so the
  // pair reads one value even when a commit falls between the two reads.
  logic [47:0] hits_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      hits_high <= 48'd0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (read_hits_low[e]) begin
          hits_high[16*e +: 16] <= hit_counts[48*e+32 +: 16];
        end
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] register_value;
  logic        register_mapped;
  logic        register_writable;

  always_comb begin
    register_value = 32'd0;
    register_mapped = register_space;
    register_writable = 1'b0;
    case (word[5:0])
      6'd0: register_value = ID_VALUE;
      6'd1: begin
        register_value = {21'd0, instance_number, 7'd0, enable};
        register_writable = 1'b1;
      end
      6'd2: register_writable = 1'b1;
      6'd3: register_value = {29'd0, clear_busy, apply_pending, framed};
      6'd4: register_value = codewords;
      6'd5: register_value = uncorrectable;
      6'd6: register_value = {16'd0, frame_errors};
      6'd7: register_value = {16'd0, missing_markers};
      6'd8: register_value = {16'd0, chain_drops};
      6'd9: register_value = {16'd0, drop_counts[15:0]};
      6'd10: register_value = {16'd0, drop_counts[31:16]};
      6'd11: register_value = {16'd0, drop_counts[47:32]};
      6'd12: register_value = {16'd0, drop_counts[63:48]};
      6'd16: begin
        register_value = {18'd0, stage_voltage_centre[5:0], 2'd0, stage_phase_centre[5:0]};
        register_writable = 1'b1;
      end
      6'd17: begin
        register_value = {12'd0, stage_slope[3:0], 2'd0, stage_height[5:0], 2'd0, stage_width[5:0]};
        register_writable = 1'b1;
      end
      6'd20: begin
        register_value = {18'd0, stage_voltage_centre[11:6], 2'd0, stage_phase_centre[11:6]};
        register_writable = 1'b1;
      end
      6'd21: begin
        register_value = {12'd0, stage_slope[7:4], 2'd0, stage_height[11:6], 2'd0, stage_width[11:6]};
        register_writable = 1'b1;
      end
      6'd24: begin
        register_value = {18'd0, stage_voltage_centre[17:12], 2'd0, stage_phase_centre[17:12]};
        register_writable = 1'b1;
      end
      6'd25: begin
        register_value = {12'd0, stage_slope[11:8], 2'd0, stage_height[17:12], 2'd0, stage_width[17:12]};
        register_writable = 1'b1;
      end
      6'd28: begin
        register_value = {20'd0, stage_weights};
        register_writable = 1'b1;
      end
      6'd32: register_value = hit_counts[31:0];
      6'd33: register_value = {16'd0, hits_high[15:0]};
      6'd34: register_value = hit_counts[79:48];
      6'd35: register_value = {16'd0, hits_high[31:16]};
      6'd36: register_value = hit_counts[127:96];
      6'd37: register_value = {16'd0, hits_high[47:32]};
      default: register_mapped = 1'b0;
    endcase
  end

  // RESPONSE
  // Register accesses answer in the cycle they start. An image read answers
  // when the tile returns the word, and an image write is refused at once.
  always_ff @(posedge clk) begin
    if (start && !image_read) begin
      if (image_access) begin
        response_rdata <= 32'd0;
        response_error <= 1'b1;
      end else if (request_write) begin
        response_rdata <= 32'd0;
        response_error <= !(register_mapped && register_writable);
      end else begin
        response_rdata <= register_mapped ? register_value : 32'd0;
        response_error <= !register_mapped;
      end
    end else if (image_wait && read_done) begin
      response_rdata <= read_data;
      response_error <= 1'b0;
    end
  end

endmodule
