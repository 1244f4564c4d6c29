module dem_driver (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        clk_en,
  input  logic        chan_en,
  input  logic        scan_en,
  input  logic [30:0] tile_unary,
  input  logic [4:0]  tile_binary,
  input  logic        cal_enable,
  input  logic        cal_load,
  input  logic [30:0] cal_unary,
  input  logic [4:0]  cal_binary,
  output logic [30:0] drv_unary,
  output logic [4:0]  drv_binary
);

  logic driver_clock;

  dem_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (clk_en | reset | cal_load),
    .test_enable (scan_en),
    .gated_clk   (driver_clock)
  );

  // The compute reset clears cal_enable in the register file before it
  // reaches this stage through the channel's pipe, so it still clears the
  // drives.
  always_ff @(posedge driver_clock) begin
    if (cal_enable) begin
      drv_unary <= cal_unary;
      drv_binary <= cal_binary;
    end else if (reset | ~chan_en) begin
      drv_unary <= '0;
      drv_binary <= '0;
    end else begin
      drv_unary <= tile_unary;
      drv_binary <= tile_binary;
    end
  end

endmodule
