module dem_table_banks (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             reset,
  input  logic             write,
  input  logic [2:0]       word,
  input  logic [63:0]      data,
  input  logic             busy,
  input  logic             arm,
  input  logic             mark,
  output logic [30:0][7:0] rise,
  output logic [30:0][7:0] fall,
  output logic             pending
);

  logic [30:0][7:0] shadow_rise;
  logic [30:0][7:0] shadow_fall;
  logic             taken;
  logic             active_clock;
  logic             flag_clock;

  // shadow bank, one gate per word
  for (genvar m = 0; m < 8; m++) begin : g_word
    logic word_clock;

    dem_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((write & (word == 3'(m))) | reset),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    for (genvar j = 0; j < 4; j++) begin : g_slot
      if (4 * m + j < 31) begin : g_used
        logic [7:0] rise_value;
        logic [7:0] fall_value;

        always_ff @(posedge word_clock) begin
          if (reset) begin
            rise_value <= '0;
            fall_value <= '0;
          end else begin
            rise_value <= data[16 * j +: 8];
            fall_value <= data[16 * j + 8 +: 8];
          end
        end

        assign shadow_rise[4 * m + j] = rise_value;
        assign shadow_fall[4 * m + j] = fall_value;
      end
    end
  end

  // active bank, copied as the marked sample leaves q1
  assign taken = pending & mark & ~busy;

  dem_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (taken | reset),
    .test_enable (test_enable),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset) begin
      rise <= '0;
      fall <= '0;
    end else begin
      rise <= shadow_rise;
      fall <= shadow_fall;
    end
  end

  // swap flag, set again by an arm at the copy edge
  dem_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (arm | taken | reset),
    .test_enable (test_enable),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= arm | (pending & ~taken);
    end
  end

endmodule
