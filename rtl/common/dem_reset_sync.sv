module dem_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic released;

  dem_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (released)
  );

  // the pin drives the reset directly during scan capture
  assign reset = test_mode ? ~rst_n : ~released;

endmodule
