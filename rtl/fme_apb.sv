// APB front end on pclk, passing each transfer to the core by a level handshake.
module fme_apb (
  input  logic        pclk,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [13:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic [13:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_seen;

  fme_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // A transfer is taken in its setup cycle or any later access cycle, but only
  // once the previous handshake has returned to zero on both levels.
  logic active;
  logic start;
  logic finish;

  assign active = apb_sel && !apb_ready;
  assign start = active && !core_in_reset && !request && !acknowledge_seen;
  assign finish = active && request && acknowledge_seen && !core_in_reset;

  // HANDSHAKE
  always_ff @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (core_in_reset || finish) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      request_addr <= apb_addr;
      request_wdata <= apb_wdata;
      request_write <= apb_write;
    end
  end

  // COMPLETION
  // The core in reset ends the transfer at once, even one that is waiting for
  // an acknowledge, and apb_enable needs no check since a setup cycle is
  // always followed by an access cycle.
  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else if (active && core_in_reset) begin
      apb_ready <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata <= 32'd0;
    end else if (finish) begin
      apb_ready <= 1'b1;
      apb_slverr <= response_error;
      apb_rdata <= request_write ? 32'd0 : response_rdata;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end
  end

endmodule
