module dem_tile #(
  parameter int COST_W = dem_pkg::COST_W
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_en,
  input  logic        chan_en,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_mark,
  input  logic [11:0] cost_weight,
  input  logic        swap_arm,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_word,
  input  logic [63:0] tbl_data,
  input  logic        tbl_busy,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [30:0] drv_unary,
  output logic [4:0]  drv_binary,
  output logic        swap_pending,
  output logic [3:0]  scan_out
);

  logic                            reset;
  logic                            table_write;
  logic                            table_busy;
  logic                            arm;
  logic                            table_bus_clock;
  logic [2:0]                      table_word;
  logic [63:0]                     table_data;
  logic                            core_clock;
  logic                            enabled;
  logic                            clear;
  logic [2:0]                      shift_a_next;
  logic [2:0]                      shift_b_next;
  logic [dem_pkg::GROUPS-1:0][2:0] shift_a;
  logic [dem_pkg::GROUPS-1:0][2:0] shift_b;
  logic [dem_pkg::GROUPS-1:0][3:0] shift_e;
  logic                            live_i;
  logic [15:0]                     sample_i;
  logic                            mark_i;
  logic                            mark_q1;
  logic [4:0]                      k_q2;
  logic [4:0]                      lsb_q2;
  logic [4:0]                      lsb_l1;
  logic [4:0]                      lsb_l2;
  logic [30:0][7:0]                rise;
  logic [30:0][7:0]                fall;
  logic [30:0]                     drive;

  // free branch port registers
  always_ff @(posedge clk_core) begin
    reset <= rst_core;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      table_write <= 1'b0;
      table_busy <= 1'b0;
      arm <= 1'b0;
    end else begin
      table_write <= tbl_write;
      table_busy <= tbl_busy;
      arm <= swap_arm;
    end
  end

  dem_clock_gate u_table_bus_gate (
    .clk         (clk_core),
    .enable      (tbl_write | reset),
    .test_enable (scan_en),
    .gated_clk   (table_bus_clock)
  );

  always_ff @(posedge table_bus_clock) begin
    if (reset) begin
      table_word <= '0;
      table_data <= '0;
    end else begin
      table_word <= tbl_word;
      table_data <= tbl_data;
    end
  end

  // clk_en is registered in the top at this tile's clock tap and drives the
  // root gate directly, because a register here would sit far ahead of the
  // gated registers in clock arrival.
  dem_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (core_clock)
  );

  // input register
  always_ff @(posedge core_clock) begin
    if (reset) begin
      enabled <= 1'b0;
    end else begin
      enabled <= chan_en;
    end
  end

  // any shift of 7 or more clears the 7-bit and 6-bit terms, so those two
  // shifts are clamped to 3 bits ahead of the register.
  assign shift_a_next = cost_weight[3] ? 3'd7 : cost_weight[2:0];
  assign shift_b_next = cost_weight[7] ? 3'd7 : cost_weight[6:4];

  // Each group of cells has its own copy of the shifts, placed with the
  // group. The copies are kept so that synthesis does not merge them.
  for (genvar g = 0; g < dem_pkg::GROUPS; g++) begin : g_weights
    (* keep *)
    always_ff @(posedge core_clock) begin
      if (reset) begin
        shift_a[g] <= '0;
        shift_b[g] <= '0;
        shift_e[g] <= '0;
      end else begin
        shift_a[g] <= shift_a_next;
        shift_b[g] <= shift_b_next;
        shift_e[g] <= cost_weight[11:8];
      end
    end
  end

  assign clear = reset | ~enabled;

  always_ff @(posedge core_clock) begin
    if (clear) begin
      live_i <= 1'b0;
      sample_i <= '0;
      mark_i <= 1'b0;
    end else begin
      live_i <= 1'b1;
      sample_i <= smp_valid ? smp_data : '0;
      mark_i <= smp_valid & smp_mark;
    end
  end

  always_ff @(posedge core_clock) begin
    if (clear) begin
      mark_q1 <= 1'b0;
    end else begin
      mark_q1 <= mark_i;
    end
  end

  dem_requantizer u_requantizer (
    .clk    (core_clock),
    .clear  (clear),
    .live   (live_i),
    .sample (sample_i),
    .k      (k_q2),
    .lsb    (lsb_q2)
  );

  dem_table_banks u_table_banks (
    .clk         (clk_core),
    .test_enable (scan_en),
    .reset       (reset),
    .write       (table_write),
    .word        (table_word),
    .data        (table_data),
    .busy        (table_busy),
    .arm         (arm),
    .mark        (mark_q1),
    .rise        (rise),
    .fall        (fall),
    .pending     (swap_pending)
  );

  dem_selection_loop #(
    .COST_W (COST_W)
  ) u_selection_loop (
    .clk     (core_clock),
    .clear   (clear),
    .k       (k_q2),
    .shift_a (shift_a),
    .shift_b (shift_b),
    .shift_e (shift_e),
    .rise    (rise),
    .fall    (fall),
    .drive   (drive)
  );

  // binary lsbs wait out the loop
  always_ff @(posedge core_clock) begin
    if (clear) begin
      lsb_l1 <= '0;
      lsb_l2 <= '0;
    end else begin
      lsb_l1 <= lsb_q2;
      lsb_l2 <= lsb_l1;
    end
  end

  // output register
  always_ff @(posedge core_clock) begin
    if (clear) begin
      drv_unary <= '0;
      drv_binary <= '0;
    end else begin
      drv_unary <= drive;
      drv_binary <= lsb_l2;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
