module dem_feeder (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        clk_en,
  input  logic        chan_en,
  input  logic        scan_en,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_mark,
  output logic [15:0] sample_data,
  output logic        sample_valid,
  output logic        sample_mark
);

  logic feeder_clock;

  dem_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (clk_en | reset),
    .test_enable (scan_en),
    .gated_clk   (feeder_clock)
  );

  always_ff @(posedge feeder_clock) begin
    if (reset | ~chan_en) begin
      sample_data <= '0;
      sample_valid <= 1'b0;
      sample_mark <= 1'b0;
    end else begin
      sample_data <= smp_data;
      sample_valid <= smp_valid;
      sample_mark <= smp_mark;
    end
  end

endmodule
