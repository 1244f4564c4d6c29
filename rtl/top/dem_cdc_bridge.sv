module dem_cdc_bridge (
  input  logic        clk_ahb,
  input  logic        rst_ahb,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        request,
  input  logic [15:0] request_address,
  input  logic        request_write,
  input  logic [2:0]  request_size,
  input  logic [31:0] request_wdata,
  output logic        fabric_reset,
  output logic        fabric_ready,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        core_reset,
  output logic        access_start,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [2:0]  access_size,
  output logic [31:0] access_wdata,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic fabric_request;
  logic fabric_reset_request;
  logic fabric_reset_pending;
  logic [5:0] fabric_reset_history;
  logic fabric_reset_held;
  logic acknowledge_at_fabric;
  logic core_reset_request_at_fabric;
  logic fabric_reset_echo;
  logic core_acknowledge;
  logic core_reset_request;
  logic core_reset_pending;
  logic [19:0] core_reset_history;
  logic core_reset_held;
  logic request_at_core;
  logic fabric_reset_request_at_core;
  logic core_reset_echo;
  logic armed;
  logic performing;
  logic accept;
  logic finish;
  logic request_clock;
  logic response_clear;
  logic response_clock;

  // crossings
  dem_sync u_request_sync (
    .clk      (clk_core),
    .async_in (fabric_request),
    .sync_out (request_at_core)
  );

  dem_sync u_acknowledge_sync (
    .clk      (clk_ahb),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_at_fabric)
  );

  dem_sync u_fabric_reset_sync (
    .clk      (clk_core),
    .async_in (fabric_reset_request),
    .sync_out (fabric_reset_request_at_core)
  );

  dem_sync u_fabric_echo_sync (
    .clk      (clk_ahb),
    .async_in (fabric_reset_request_at_core),
    .sync_out (fabric_reset_echo)
  );

  dem_sync u_core_reset_sync (
    .clk      (clk_ahb),
    .async_in (core_reset_request),
    .sync_out (core_reset_request_at_fabric)
  );

  dem_sync u_core_echo_sync (
    .clk      (clk_core),
    .async_in (core_reset_request_at_fabric),
    .sync_out (core_reset_echo)
  );

  // reset requests
  // A request rises only after the echo of the previous one has fallen, so
  // the echo that clears it is its own. A reset that comes sooner waits in
  // the pending flag. Requests, pending flags and their synchronizers are
  // never reset, so the round trip always completes.
  // A reset held longer than the worst round trip (three cycles of the other
  // clock and four of its own) has always left the request set and nothing
  // pending, so that value is forced then. This changes no behaviour and
  // gives four-state simulation a known loop.
  always_ff @(posedge clk_ahb) begin
    fabric_reset_history <= {fabric_reset_history[4:0], rst_ahb};
  end

  assign fabric_reset_held = rst_ahb & (&fabric_reset_history);

  always_ff @(posedge clk_ahb) begin
    if (fabric_reset_held) begin
      fabric_reset_request <= 1'b1;
    end else if (fabric_reset_request) begin
      fabric_reset_request <= rst_ahb | ~fabric_reset_echo;
    end else if (fabric_reset_echo) begin
      fabric_reset_request <= 1'b0;
    end else begin
      fabric_reset_request <= rst_ahb | fabric_reset_pending;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (fabric_reset_held) begin
      fabric_reset_pending <= 1'b0;
    end else begin
      fabric_reset_pending <= (rst_ahb | fabric_reset_pending) & ~fabric_reset_request & fabric_reset_echo;
    end
  end

  always_ff @(posedge clk_core) begin
    core_reset_history <= {core_reset_history[18:0], rst_core};
  end

  assign core_reset_held = rst_core & (&core_reset_history);

  always_ff @(posedge clk_core) begin
    if (core_reset_held) begin
      core_reset_request <= 1'b1;
    end else if (core_reset_request) begin
      core_reset_request <= rst_core | ~core_reset_echo;
    end else if (core_reset_echo) begin
      core_reset_request <= 1'b0;
    end else begin
      core_reset_request <= rst_core | core_reset_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_held) begin
      core_reset_pending <= 1'b0;
    end else begin
      core_reset_pending <= (rst_core | core_reset_pending) & ~core_reset_request & core_reset_echo;
    end
  end

  assign fabric_reset = rst_ahb | fabric_reset_request | fabric_reset_pending | core_reset_request_at_fabric;
  assign core_reset = rst_core | core_reset_request | core_reset_pending | fabric_reset_request_at_core;

  // fabric half
  always_ff @(posedge clk_ahb) begin
    if (fabric_reset) begin
      fabric_request <= 1'b0;
    end else if (request) begin
      fabric_request <= 1'b1;
    end else if (acknowledge_at_fabric) begin
      fabric_request <= 1'b0;
    end
  end

  assign response_valid = fabric_request & acknowledge_at_fabric & ~fabric_reset;

  // Wait for the echo to fall as well, so that the compute half is out of
  // reset and has seen the request low before a new one rises. This matters
  // when clk_core runs slower than clk_ahb.
  assign fabric_ready = ~fabric_reset & ~fabric_request & ~acknowledge_at_fabric & ~fabric_reset_echo;

  // compute half
  // A request still high from before a reset is not taken. The half takes
  // part again only after it has seen the request low.
  assign accept = armed & request_at_core & ~core_acknowledge & ~performing & access_ready;
  assign finish = performing & access_done;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      armed <= 1'b0;
      performing <= 1'b0;
      access_start <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (~request_at_core) begin
        armed <= 1'b1;
      end

      access_start <= accept;

      if (accept) begin
        performing <= 1'b1;
      end else if (access_done) begin
        performing <= 1'b0;
      end

      if (finish) begin
        core_acknowledge <= 1'b1;
      end else if (~request_at_core) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // held request, sampled after the synchronized request
  dem_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (accept | core_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (core_reset) begin
      access_address <= '0;
      access_write <= 1'b0;
      access_size <= '0;
      access_wdata <= '0;
    end else begin
      access_address <= request_address;
      access_write <= request_write;
      access_size <= request_size;
      access_wdata <= request_wdata;
    end
  end

  // held response, sampled after the synchronized acknowledge
  // The fabric samples these without a synchronizer, so the reset clears
  // them only once the echo shows the fabric half in reset.
  assign response_clear = core_reset_request & core_reset_echo;

  dem_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (finish | response_clear),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (response_clear) begin
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      response_error <= access_error;
      response_data <= access_rdata;
    end
  end

endmodule
