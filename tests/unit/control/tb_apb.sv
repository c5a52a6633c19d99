// Unit bench of the APB front end and the register file across their clocks.
`timescale 1ns / 1ps

module tb_apb;

  // CLOCKS
  // Both clocks start at a random phase, so each seed places the edges of the
  // two domains differently.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom % 889 * 0.001);
    forever #0.4445 clk = ~clk;
  end

  initial begin
    #0.001;
    #($urandom % 5000 * 0.001);
    forever #2.5 pclk = ~pclk;
  end

  // RESETS
  logic rst_n;
  logic presetn;
  logic core_reset_n;
  logic apb_reset_n;
  logic core_in_reset_n;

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

  fme_reset_sync u_core_in_reset_sync (
    .clk           (pclk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_in_reset_n)
  );

  // DUT
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [13:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        request;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  logic         enable;
  logic [2:0]   instance_number;
  logic [17:0]  stage_phase_centre;
  logic [17:0]  stage_voltage_centre;
  logic [17:0]  stage_width;
  logic [17:0]  stage_height;
  logic [11:0]  stage_slope;
  logic [11:0]  stage_weights;
  logic         apply_command;
  logic         counter_clear;
  logic         clear_command;
  logic         stat_clear;
  logic         framed;
  logic         apply_pending;
  logic         clear_busy;
  logic         codeword_event;
  logic         uncorrectable_event;
  logic         frame_error_event;
  logic         missing_marker_event;
  logic         chain_drop_event;
  logic [143:0] hit_counts;
  logic [63:0]  drop_counts;
  logic         read_request;
  logic [10:0]  read_index;
  logic         read_done;
  logic [31:0]  read_data;

  fme_apb u_apb (
    .pclk           (pclk),
    .reset          (!apb_reset_n),
    .core_in_reset  (!core_in_reset_n),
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
    .reset                (!core_reset_n),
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

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL at %0t ps: %s", $time, what);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL tb_apb: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  localparam logic [31:0] ID_VALUE = 32'h464D_4531;

  // Checks start once each reset has acted, since the start state is random.
  bit core_reset_acted = 1'b0;
  bit apb_reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      core_reset_acted <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_reset_acted <= 1'b1;
    end
  end

  // IMAGE PORT STUB
  // Answers an image read after a random wait, as the eye tiles do, and
  // checks that the register file holds the request until the answer.
  int          image_wait_max = 12;
  int          image_countdown;
  bit          image_busy;
  bit          image_answered;
  logic [10:0] image_index;

  function automatic logic [31:0] image_word(input logic [10:0] index);
    return {5'd0, index, 5'd1, index} ^ 32'hA5C3_0000;
  endfunction

  always @(posedge clk) begin
    read_done <= 1'b0;
    read_data <= 32'd0;
    if (!core_reset_n || !core_reset_acted) begin
      image_busy <= 1'b0;
      image_answered <= 1'b0;
    end else if (image_answered) begin
      if (!read_request) begin
        image_answered <= 1'b0;
      end
    end else if (image_busy) begin
      if (!read_request) begin
        fail("image read request dropped before its answer");
        image_busy <= 1'b0;
      end else if (read_index != image_index) begin
        fail("image read index changed while waiting");
      end else if (image_countdown == 0) begin
        read_done <= 1'b1;
        read_data <= image_word(image_index);
        image_busy <= 1'b0;
        image_answered <= 1'b1;
      end else begin
        image_countdown <= image_countdown - 1;
      end
    end else if (read_request) begin
      image_busy <= 1'b1;
      image_index <= read_index;
      image_countdown <= int'($urandom % (image_wait_max + 1));
    end
  end

  // CORE MODEL
  // The bench follows every access the core performs, so a completed transfer
  // can be judged against the state at the moment it was served.
  logic [31:0] model_rw [64];
  logic [15:0] model_hits_high [3];
  logic [31:0] model_codewords;
  logic [31:0] model_uncorrectable;
  logic [15:0] model_frame_errors;
  logic [15:0] model_missing_markers;
  logic [15:0] model_chain_drops;
  logic [3:0]  expected_pulses;
  int          served;             // accesses served since the transfer began
  logic [31:0] served_rdata;
  logic        served_error;
  logic [13:0] served_addr;
  logic        served_write;
  logic [31:0] served_wdata;

  function automatic logic [31:0] rw_mask(input int word);
    case (word)
      1: return 32'h0000_0701;
      16, 20, 24: return 32'h0000_3F3F;
      17, 21, 25: return 32'h000F_3F3F;
      28: return 32'h0000_0FFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit mapped(input logic [13:0] addr);
    int word;
    word = int'(addr[13:2]);
    if (addr[13]) begin
      return 1'b1;
    end
    return word <= 12 || rw_mask(word) != 0 || (word >= 32 && word <= 37);
  endfunction

  function automatic logic [31:0] model_read(input logic [13:0] addr);
    int word;
    word = int'(addr[13:2]);
    case (word)
      0: return ID_VALUE;
      2: return 32'd0;
      3: return {29'd0, clear_busy, apply_pending, framed};
      4: return model_codewords;
      5: return model_uncorrectable;
      6: return {16'd0, model_frame_errors};
      7: return {16'd0, model_missing_markers};
      8: return {16'd0, model_chain_drops};
      9, 10, 11, 12: return {16'd0, drop_counts[16*(word-9) +: 16]};
      32, 34, 36: return hit_counts[48*((word-32)/2) +: 32];
      33, 35, 37: return {16'd0, model_hits_high[(word-33)/2]};
      default: return (rw_mask(word) != 0) ? model_rw[word] : 32'd0;
    endcase
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic event_bit);
    return (event_bit && value != 16'hFFFF) ? value + 16'd1 : value;
  endfunction

  always @(posedge clk) begin
    if (!core_reset_n) begin
      for (int w = 0; w < 64; w++) begin
        model_rw[w] <= 32'd0;
      end
      for (int e = 0; e < 3; e++) begin
        model_hits_high[e] <= 16'd0;
      end
      model_codewords <= 32'd0;
      model_uncorrectable <= 32'd0;
      model_frame_errors <= 16'd0;
      model_missing_markers <= 16'd0;
      model_chain_drops <= 16'd0;
      expected_pulses <= 4'd0;
    end else begin
      // statistics counters
      if (stat_clear) begin
        model_codewords <= 32'(codeword_event);
        model_uncorrectable <= 32'(uncorrectable_event);
        model_frame_errors <= 16'(frame_error_event);
        model_missing_markers <= 16'(missing_marker_event);
        model_chain_drops <= 16'(chain_drop_event);
      end else begin
        model_codewords <= model_codewords + 32'(codeword_event);
        model_uncorrectable <= model_uncorrectable + 32'(uncorrectable_event);
        model_frame_errors <= saturating_add(model_frame_errors, frame_error_event);
        model_missing_markers <= saturating_add(model_missing_markers, missing_marker_event);
        model_chain_drops <= saturating_add(model_chain_drops, chain_drop_event);
      end

      // command pulses follow their write by one cycle
      if ({stat_clear, clear_command, counter_clear, apply_command} != expected_pulses
          && core_reset_acted) begin
        fail($sformatf("command pulses %b, expected %b",
                       {stat_clear, clear_command, counter_clear, apply_command}, expected_pulses));
      end
      expected_pulses <= 4'd0;

      // accesses served by the core
      if (u_regs.start) begin
        served <= served + 1;
        served_addr <= request_addr;
        served_write <= request_write;
        served_wdata <= request_wdata;
        if (request_write) begin
          served_rdata <= 32'd0;
          served_error <= !mapped(request_addr) || request_addr[13]
                          || (rw_mask(int'(request_addr[13:2])) == 0 && request_addr[13:2] != 12'd2);
          if (!request_addr[13] && rw_mask(int'(request_addr[13:2])) != 0) begin
            model_rw[request_addr[13:2]] <= request_wdata & rw_mask(int'(request_addr[13:2]));
          end
          if (!request_addr[13] && request_addr[13:2] == 12'd2) begin
            expected_pulses <= request_wdata[3:0];
          end
        end else if (request_addr[13]) begin
          served_rdata <= image_word(request_addr[12:2]);
          served_error <= 1'b0;
        end else begin
          served_rdata <= mapped(request_addr) ? model_read(request_addr) : 32'd0;
          served_error <= !mapped(request_addr);
          if (request_addr[13:2] == 12'd32 || request_addr[13:2] == 12'd34
              || request_addr[13:2] == 12'd36) begin
            model_hits_high[(request_addr[13:2] - 12'd32) / 2]
              <= hit_counts[48*((request_addr[13:2] - 12'd32) / 2) + 32 +: 16];
          end
        end
      end
    end
  end

  // The settings outputs must always equal the model.
  always @(negedge clk) begin
    if (core_reset_n && core_reset_acted) begin
      if (enable !== model_rw[1][0] || instance_number !== model_rw[1][10:8]) begin
        fail("CTRL outputs differ from the model");
      end
      for (int e = 0; e < 3; e++) begin
        if (stage_phase_centre[6*e +: 6] !== model_rw[16 + 4*e][5:0]
            || stage_voltage_centre[6*e +: 6] !== model_rw[16 + 4*e][13:8]
            || stage_width[6*e +: 6] !== model_rw[17 + 4*e][5:0]
            || stage_height[6*e +: 6] !== model_rw[17 + 4*e][13:8]
            || stage_slope[4*e +: 4] !== model_rw[17 + 4*e][19:16]) begin
          fail($sformatf("staged mask settings of eye %0d differ from the model", e));
        end
      end
      if (stage_weights !== model_rw[28][11:0]) begin
        fail("staged weights differ from the model");
      end
      if (u_regs.codewords !== model_codewords || u_regs.uncorrectable !== model_uncorrectable
          || u_regs.frame_errors !== model_frame_errors
          || u_regs.missing_markers !== model_missing_markers
          || u_regs.chain_drops !== model_chain_drops) begin
        fail($sformatf("statistics counters %h %h %h %h %h, model %h %h %h %h %h",
                       u_regs.codewords, u_regs.uncorrectable, u_regs.frame_errors,
                       u_regs.missing_markers, u_regs.chain_drops, model_codewords,
                       model_uncorrectable, model_frame_errors, model_missing_markers,
                       model_chain_drops));
      end
    end
  end

  // APB PROTOCOL MONITOR
  // The bus master drops its transfer as soon as presetn falls, while the
  // front end sees the reset two edges later, so cycles touched by presetn are
  // left out of the access-phase check.
  bit presetn_touched;
  bit apb_reset_sampled = 1'b0;          // the front end took the reset at the last edge

  always @(negedge presetn) begin
    presetn_touched = 1'b1;
  end

  always @(posedge pclk) begin
    if (!apb_reset_acted) begin
      presetn_touched = 1'b1;
    end
    if (apb_ready && !(apb_sel && apb_enable) && !presetn_touched && presetn) begin
      fail("apb_ready outside an access cycle");
    end
    if (!apb_ready && (apb_rdata != 32'd0 || apb_slverr) && apb_reset_acted) begin
      fail("apb_rdata or apb_slverr set outside a completing cycle");
    end
    if (apb_reset_sampled && apb_ready) begin
      fail("apb_ready while the APB reset is in effect");
    end
    apb_reset_sampled = !apb_reset_n;
    presetn_touched = !presetn;
  end

  // EVENT DRIVERS
  int  event_percent = 0;
  bit  event_on_clear = 1'b0;

  always @(negedge clk) begin
    codeword_event = ($urandom % 100) < event_percent;
    uncorrectable_event = ($urandom % 100) < event_percent;
    frame_error_event = ($urandom % 100) < event_percent;
    missing_marker_event = ($urandom % 100) < event_percent;
    chain_drop_event = ($urandom % 100) < event_percent;
    if (event_on_clear && stat_clear) begin
      {codeword_event, uncorrectable_event, frame_error_event, missing_marker_event,
       chain_drop_event} = 5'b11111;
    end
  end

  // APB MASTER
  // A transfer is abandoned when presetn falls, as the bus master is reset
  // with it.
  typedef enum int {DONE, ABORTED, HUNG} outcome_t;

  logic [31:0] last_rdata;
  logic        last_slverr;
  int          last_cycles;        // pclk cycles from setup to completion
  int          transfers = 0;

  task automatic apb_transfer(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                              output outcome_t outcome);
    int waited;
    served = 0;
    outcome = HUNG;
    @(posedge pclk);
    #0.2;
    if (!presetn) begin
      outcome = ABORTED;
      return;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #0.2;
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        outcome = ABORTED;
        break;
      end
      if (apb_ready) begin
        last_rdata = apb_rdata;
        last_slverr = apb_slverr;
        last_cycles = waited + 2;
        outcome = DONE;
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("transfer to %h never completes", addr));
        break;
      end
    end
    #0.2;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;
    transfers++;
  endtask

  // Judges a completed transfer: an error-free one must have been served
  // exactly once by the core, and return what the core saw then.
  task automatic judge(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                       input outcome_t outcome, input bit core_reset_seen, input string what);
    if (outcome != DONE) begin
      return;
    end
    if (last_slverr && core_reset_seen) begin
      if (last_rdata != 32'd0) begin
        fail($sformatf("%s: error completion with data %h", what, last_rdata));
      end
      return;
    end
    if (served != 1) begin
      fail($sformatf("%s: transfer to %h served %0d times by the core", what, addr, served));
      return;
    end
    if (served_addr != addr || served_write != write || (write && served_wdata != wdata)) begin
      fail($sformatf("%s: core served %h/%b/%h for %h/%b/%h", what, served_addr, served_write,
                     served_wdata, addr, write, wdata));
    end
    if (last_slverr != served_error) begin
      fail($sformatf("%s: %s %h slverr %b, expected %b", what, write ? "write" : "read", addr,
                     last_slverr, served_error));
    end
    if (!write && last_rdata != served_rdata) begin
      fail($sformatf("%s: read %h returns %h, expected %h", what, addr, last_rdata, served_rdata));
    end
    if (write && last_rdata != 32'd0) begin
      fail($sformatf("%s: write completes with data %h", what, last_rdata));
    end
  endtask

  bit core_reset_during;
  int tally_aborted = 0;
  int tally_reset_error = 0;
  int tally_clean = 0;
  int tally_served_unacknowledged = 0;

  always @(posedge pclk) begin
    if (!core_in_reset_n) begin
      core_reset_during = 1'b1;
    end
  end

  task automatic access(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                        input string what);
    outcome_t outcome;
    core_reset_during = !core_in_reset_n;
    apb_transfer(write, addr, wdata, outcome);
    if (outcome != DONE) begin
      fail($sformatf("%s: transfer to %h did not complete", what, addr));
    end
    judge(write, addr, wdata, outcome, core_reset_during, what);
  endtask

  task automatic expect_value(input logic [13:0] addr, input logic [31:0] value, input bit error,
                              input string what);
    access(1'b0, addr, 32'd0, what);
    if (last_rdata != value || last_slverr != error) begin
      fail($sformatf("%s: read %h gives %h/%b, expected %h/%b", what, addr, last_rdata,
                     last_slverr, value, error));
    end
  endtask

  // RESET PULSES
  task automatic pulse_presetn(input real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic pulse_rst_n(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!core_in_reset_n || !core_reset_n || !apb_reset_n) begin
      @(posedge pclk);
    end
  endtask

  // A transfer of a random kind whose result the bench can judge.
  localparam logic [8*8-1:0] RW_WORDS = {8'd1, 8'd16, 8'd17, 8'd20, 8'd21, 8'd24, 8'd25, 8'd28};

  task automatic random_transfer(output logic write, output logic [13:0] addr,
                                 output logic [31:0] wdata);
    int kind;
    kind = int'($urandom % 6);
    wdata = $urandom;
    case (kind)
      0, 1: begin
        write = 1'b1;
        addr = {4'd0, RW_WORDS[8*($urandom % 8) +: 8], 2'b00};
      end
      2: begin
        write = 1'b0;
        addr = {4'd0, RW_WORDS[8*($urandom % 8) +: 8], 2'b00};
      end
      3: begin
        write = 1'b0;
        addr = 14'h0000;
      end
      default: begin
        write = 1'b0;
        addr = {1'b1, 11'($urandom), 2'b00};
      end
    endcase
  endtask

  // SEQUENCES
  localparam logic [9*14-1:0] UNMAPPED = {14'h0034, 14'h0038, 14'h0048, 14'h004C, 14'h0074,
                                           14'h007C, 14'h0098, 14'h0100, 14'h1FFC};
  localparam logic [8*14-1:0] READ_ONLY = {14'h0000, 14'h000C, 14'h0010, 14'h0018, 14'h0024,
                                            14'h0080, 14'h0084, 14'h2000};

  outcome_t outcome;
  logic     write;
  logic [13:0] addr;
  logic [31:0] wdata;

  initial begin
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    framed = 1'b0;
    apply_pending = 1'b0;
    clear_busy = 1'b0;
    hit_counts = '0;
    drop_counts = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #30;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready();
    repeat (2) @(posedge pclk);
    if ($test$plusargs("four_state")) begin
      if ((^{apb_rdata, apb_ready, apb_slverr, request, acknowledge, read_request, enable,
             instance_number, stage_phase_centre, stage_voltage_centre, stage_width,
             stage_height, stage_slope, stage_weights, apply_command, counter_clear,
             clear_command, stat_clear}) === 1'bx) begin
        fail("a control output is unknown after reset");
      end
    end

    // REGISTER MAP
    expect_value(14'h0000, ID_VALUE, 1'b0, "ID");
    $display("a register read takes %0d pclk cycles", last_cycles);
    access(1'b1, 14'h0004, 32'hFFFF_FFFF, "CTRL write");
    expect_value(14'h0004, 32'h0000_0701, 1'b0, "CTRL");
    access(1'b1, 14'h0004, 32'h0000_0201, "CTRL write");
    expect_value(14'h0004, 32'h0000_0201, 1'b0, "CTRL");
    for (int e = 0; e < 3; e++) begin
      access(1'b1, 14'(16 * e + 14'h40), $urandom, "centre");
      access(1'b1, 14'(16 * e + 14'h44), $urandom, "shape");
    end
    access(1'b1, 14'h0070, $urandom, "weights");
    for (int e = 0; e < 3; e++) begin
      expect_value(14'(16 * e + 14'h40), model_rw[16 + 4 * e], 1'b0, "centre read back");
      expect_value(14'(16 * e + 14'h44), model_rw[17 + 4 * e], 1'b0, "shape read back");
    end
    expect_value(14'h0070, model_rw[28], 1'b0, "weights read back");
    expect_value(14'h0008, 32'd0, 1'b0, "COMMAND reads zero");
    $display("checked: register writes and read-back");

    // unmapped and read-only addresses
    begin
      for (int n = 0; n < 9; n++) begin
        expect_value(UNMAPPED[14*n +: 14], 32'd0, 1'b1, "unmapped read");
        access(1'b1, UNMAPPED[14*n +: 14], 32'hFFFF_FFFF, "unmapped write");
        if (!last_slverr) begin
          fail($sformatf("write to unmapped %h accepted", UNMAPPED[14*n +: 14]));
        end
      end
      for (int n = 0; n < 8; n++) begin
        access(1'b1, READ_ONLY[14*n +: 14], 32'hFFFF_FFFF, "read-only write");
        if (!last_slverr) begin
          fail($sformatf("write to read-only %h accepted", READ_ONLY[14*n +: 14]));
        end
      end
      // the byte offset within a word is ignored
      expect_value(14'h0003, ID_VALUE, 1'b0, "ID at byte 3");
    end
    $display("checked: unmapped and read-only addresses");

    // command pulses
    for (int b = 0; b < 16; b++) begin
      access(1'b1, 14'h0008, 32'(b) | 32'hFFFF_FFF0, "COMMAND");
      repeat (3) @(posedge clk);
    end
    $display("checked: command pulses");

    // status
    for (int n = 0; n < 8; n++) begin
      {clear_busy, apply_pending, framed} = 3'(n);
      expect_value(14'h000C, 32'(n), 1'b0, "STATUS");
    end
    $display("checked: status");

    // statistics counters with events and clears meeting
    event_percent = 50;
    event_on_clear = 1'b1;
    for (int n = 0; n < 20; n++) begin
      access(1'b0, 14'(14'h0010 + 4 * (n % 5)), 32'd0, "counter under traffic");
      if (n % 4 == 3) begin
        access(1'b1, 14'h0008, 32'h8, "STAT_CLEAR under traffic");
      end
    end
    event_percent = 0;
    event_on_clear = 1'b0;
    repeat (4) @(posedge clk);
    for (int n = 0; n < 5; n++) begin
      access(1'b0, 14'(14'h0010 + 4 * n), 32'd0, "counter at rest");
    end
    access(1'b1, 14'h0008, 32'h8, "STAT_CLEAR");
    repeat (4) @(posedge clk);
    for (int n = 0; n < 5; n++) begin
      expect_value(14'(14'h0010 + 4 * n), 32'd0, 1'b0, "counter after STAT_CLEAR");
    end
    // past the 16-bit limits
    event_percent = 100;
    repeat (65546) @(posedge clk);
    @(negedge clk);
    event_percent = 0;
    repeat (4) @(posedge clk);
    if (model_codewords < 32'h0001_0008 || model_uncorrectable < 32'h0001_0008) begin
      fail("the counters did not pass 16 bits");
    end
    expect_value(14'h0010, model_codewords, 1'b0, "CODEWORDS past 16 bits");
    expect_value(14'h0014, model_uncorrectable, 1'b0, "UNCORRECTABLE past 16 bits");
    expect_value(14'h0018, 32'h0000_FFFF, 1'b0, "FRAME_ERRORS saturates");
    expect_value(14'h001C, 32'h0000_FFFF, 1'b0, "MISSING_MARKERS saturates");
    expect_value(14'h0020, 32'h0000_FFFF, 1'b0, "CHAIN_DROPS saturates");
    $display("checked: statistics counters");

    // drop counters
    drop_counts = {16'h1234, 16'hFFFF, 16'h0001, 16'h8000};
    for (int q = 0; q < 4; q++) begin
      expect_value(14'(14'h0024 + 4 * q), {16'd0, drop_counts[16*q +: 16]}, 1'b0, "EYE_DROPS");
    end

    // hit counters: the high word is the one captured by the low read
    for (int e = 0; e < 3; e++) begin
      expect_value(14'(14'h0084 + 8 * e), 32'd0, 1'b0, "HITS_HI before any capture");
    end
    for (int n = 0; n < 6; n++) begin
      logic [47:0] captured;
      int e;
      e = n % 3;
      hit_counts = {$urandom, $urandom, $urandom, $urandom, $urandom};
      captured = hit_counts[48*e +: 48];
      expect_value(14'(14'h0080 + 8 * e), captured[31:0], 1'b0, "HITS_LO");
      hit_counts = {$urandom, $urandom, $urandom, $urandom, $urandom};
      expect_value(14'(14'h0084 + 8 * e), {16'd0, captured[47:32]}, 1'b0, "HITS_HI captured");
    end
    $display("checked: hit counter capture");

    // image reads, and a write into the image
    image_wait_max = 40;
    for (int n = 0; n < 20; n++) begin
      addr = {1'b1, 11'($urandom), 2'b00};
      expect_value(addr, image_word(addr[12:2]), 1'b0, "image read");
    end
    access(1'b1, 14'h2010, 32'h1, "image write");
    if (!last_slverr) begin
      fail("image write accepted");
    end
    $display("checked: image reads");

    // HANDSHAKE RULES
    // The core ignores a request that is high when its reset ends.
    wait_core_ready();
    force request_addr = 14'h0070;
    force request_wdata = 32'h0000_0ABC;
    force request_write = 1'b1;
    force request = 1'b1;
    pulse_rst_n(20.0);
    served = 0;
    repeat (60) @(posedge clk);
    if (served != 0 || acknowledge) begin
      fail("the core serves a request that was high when its reset ended");
    end
    force request = 1'b0;
    repeat (4) @(posedge clk);
    force request = 1'b1;
    repeat (8) @(posedge clk);
    if (served != 1 || !acknowledge) begin
      fail("the core does not serve a request that rose after its reset");
    end
    force request = 1'b0;
    repeat (8) @(posedge clk);
    release request;
    release request_addr;
    release request_wdata;
    release request_write;
    expect_value(14'h0070, 32'h0000_0ABC, 1'b0, "WEIGHTS after the held request");

    // The front end raises no request while the acknowledge is still high
    // after its reset.
    wait_core_ready();
    force acknowledge = 1'b1;
    pulse_presetn(10.0);
    fork
      apb_transfer(1'b0, 14'h0000, 32'd0, outcome);
      begin
        repeat (40) @(posedge pclk);
        if (request || apb_ready) begin
          fail("the front end goes on while the acknowledge is still high");
        end
        release acknowledge;
      end
    join
    if (outcome != DONE || last_rdata != ID_VALUE || last_slverr) begin
      fail("transfer after a held acknowledge fails");
    end
    $display("checked: handshake rules with the other side held");

    // RESETS DURING TRANSFERS
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 48; step++) begin
        logic [13:0] first_addr;
        image_wait_max = (step % 3 == 0) ? 300 : 20;
        wait_core_ready();
        random_transfer(write, addr, wdata);
        core_reset_during = !core_in_reset_n;
        fork
          begin
            apb_transfer(write, addr, wdata, outcome);
          end
          begin
            // the reset lands at a random point up to about 12 pclk cycles in
            #(step * 1.25 + ($urandom % 1250) * 0.001);
            case (kind)
              0: pulse_presetn(10.0 + (step % 4 == 0 ? 0.0 : ($urandom % 20000) * 0.001));
              1: pulse_rst_n(20.0 + (step % 4 == 0 ? 0.0 : ($urandom % 20000) * 0.001));
              default: begin
                fork
                  pulse_presetn(10.0 + ($urandom % 10000) * 0.001);
                  begin
                    #(($urandom % 5000) * 0.001);
                    pulse_rst_n(20.0);
                  end
                join
              end
            endcase
          end
        join
        judge(write, addr, wdata, outcome, core_reset_during, "transfer meeting a reset");
        if (outcome == ABORTED) begin
          tally_aborted++;
          tally_served_unacknowledged += (served > 0);
        end else if (outcome == DONE && last_slverr) begin
          tally_reset_error++;
        end else if (outcome == DONE) begin
          tally_clean++;
        end
        if (outcome == HUNG) begin
          fail("transfer hung across a reset");
        end

        // An access in the first cycle after the reset ends. The fork ends
        // when presetn rises, and for the core reset the bench waits until
        // the front end sees the core out of reset.
        if (kind == 1) begin
          while (!core_in_reset_n) begin
            @(posedge pclk);
          end
        end
        random_transfer(write, first_addr, wdata);
        core_reset_during = !core_in_reset_n;
        apb_transfer(write, first_addr, wdata, outcome);
        if (outcome != DONE) begin
          fail("first transfer after a reset did not complete");
        end
        judge(write, first_addr, wdata, outcome, core_reset_during, "first transfer after a reset");
        if (last_slverr && !core_reset_during) begin
          fail($sformatf("first transfer after reset %0d at step %0d ends in error", kind, step));
        end
        // and the next one must be clean
        wait_core_ready();
        access(1'b0, 14'h0000, 32'd0, "read after a reset");
        if (last_rdata != ID_VALUE || last_slverr) begin
          fail("ID read after a reset fails");
        end
      end
    end
    $display("checked: resets alone and together in every cycle of a transfer");
    $display("  %0d aborted (%0d of them served by the core), %0d ended by the core reset, %0d clean",
             tally_aborted, tally_served_unacknowledged, tally_reset_error, tally_clean);

    // RANDOM TRAFFIC WITH RESETS
    image_wait_max = 30;
    event_percent = 10;
    for (int n = 0; n < 300; n++) begin
      random_transfer(write, addr, wdata);
      if ($urandom % 10 == 0) begin
        core_reset_during = !core_in_reset_n;
        fork
          apb_transfer(write, addr, wdata, outcome);
          begin
            #(($urandom % 60000) * 0.001);
            if ($urandom % 2 == 0) begin
              pulse_presetn(10.0 + ($urandom % 30000) * 0.001);
            end else begin
              pulse_rst_n(20.0 + ($urandom % 30000) * 0.001);
            end
          end
        join
        judge(write, addr, wdata, outcome, core_reset_during, "random transfer with a reset");
      end else begin
        core_reset_during = !core_in_reset_n;
        apb_transfer(write, addr, wdata, outcome);
        judge(write, addr, wdata, outcome, core_reset_during, "random transfer");
      end
      if (outcome == HUNG) begin
        fail("random transfer hung");
      end
    end
    event_percent = 0;
    $display("checked: %0d transfers in all", transfers);

    if (errors == 0) begin
      $display("BENCH PASS tb_apb");
    end else begin
      $display("BENCH FAIL tb_apb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $display("BENCH FAIL tb_apb: watchdog");
    $finish;
  end

endmodule
