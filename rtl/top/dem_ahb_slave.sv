module dem_ahb_slave (
  input  logic        clk_ahb,
  input  logic        reset,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [2:0]  request_size,
  output logic [31:0] request_wdata,
  input  logic        bridge_reset,
  input  logic        bridge_ready,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURED,
    REFUSED,
    WAITING,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  // The state has no reset, so it keeps its binary code: every power-up
  // value is then a state of the case below or its default arm. Recoded one
  // hot, an all-zero start matched no arm and held hreadyout low for good.
  (* fsm_encoding = "none" *)
  state_t     state;
  state_t     state_next;
  logic       start;
  logic       quiet;
  logic [1:0] quiet_history;
  logic       settled;

  // address phase, never reset
  assign start = ahb_hready & ahb_hsel & ahb_htrans[1];

  always_ff @(posedge clk_ahb) begin
    if (start) begin
      request_address <= ahb_haddr;
      request_write <= ahb_hwrite;
      request_size <= ahb_hsize;
    end
  end

  // data phase
  assign request = (state == CAPTURED) & ~bridge_reset & bridge_ready;

  // Three quiet cycles of rst_ahb take every state to IDLE, so forcing IDLE
  // after them changes nothing, but it gives four-state simulation a known
  // state. A transfer taken during the reset tail clears the history and keeps
  // its ERROR response.
  assign quiet = reset & ~start;

  always_ff @(posedge clk_ahb) begin
    quiet_history <= {quiet_history[0], quiet};
  end

  assign settled = quiet & quiet_history[1] & quiet_history[0];

  always_comb begin
    state_next = state;
    case (state)
      CAPTURED: begin
        if (bridge_reset) begin
          state_next = ERROR_FIRST;
        end else if (bridge_ready) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (response_valid & ~response_error) begin
          state_next = DONE;
        end else if (response_valid | bridge_reset) begin
          state_next = ERROR_FIRST;
        end
      end
      REFUSED: begin
        state_next = ERROR_FIRST;
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (start & bridge_reset) begin
          state_next = REFUSED;
        end else if (start) begin
          state_next = CAPTURED;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // The bridge reset covers rst_ahb and ends a captured transfer with ERROR,
  // so the state is not reset on rst_ahb itself.
  always_ff @(posedge clk_ahb) begin
    if (settled) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (request & request_write) begin
      request_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else if ((state == WAITING) & response_valid) begin
      ahb_hrdata <= response_data;
    end
  end

  assign ahb_hreadyout = (state == IDLE) | (state == DONE) | (state == ERROR_LAST);
  assign ahb_hresp = (state == ERROR_FIRST) | (state == ERROR_LAST);

endmodule
