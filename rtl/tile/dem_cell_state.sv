module dem_cell_state (
  input  logic       clk,
  input  logic       clear,
  input  logic [4:0] k,
  input  logic       select,
  output logic [6:0] w,
  output logic [4:0] c,
  output logic       d,
  output logic       switched
);

  logic [6:0] w_carried;
  logic [7:0] w_selected_wide;
  logic [7:0] w_unselected_wide;
  logic [6:0] w_selected;
  logic [6:0] w_unselected;
  logic [2:0] c_decay;
  logic [4:0] c_kept;
  logic [5:0] c_raised;
  logic [4:0] c_toggled;
  logic [4:0] c_selected;
  logic [4:0] c_unselected;

  function automatic logic [6:0] saturate(input logic [7:0] value);
    if (value[7] ^ value[6]) begin
      return {value[7], {6{~value[7]}}};
    end
    return value[6:0];
  endfunction

  // w[n] = sat(31 sel - k - w[n-2]) for either selection
  assign w_selected_wide = {3'b000, ~k} - {w_carried[6], w_carried};
  assign w_unselected_wide = 8'd0 - {3'b000, k} - {w_carried[6], w_carried};
  assign w_selected = saturate(w_selected_wide);
  assign w_unselected = saturate(w_unselected_wide);

  // the count loses an eighth, rounded up, and gains 8 on a change of drive.
  assign c_decay = {1'b0, c[4:3]} + {2'b00, |c[2:0]};
  assign c_kept = c - {2'b00, c_decay};
  assign c_raised = {1'b0, c_kept} + 6'd8;
  assign c_toggled = c_raised[5] ? 5'd31 : c_raised[4:0];
  assign c_selected = d ? c_kept : c_toggled;
  assign c_unselected = d ? c_toggled : c_kept;

  // w[n-2] rides in the middle register for the update in l2. The previous
  // drive p is held as the change flag d ^ p, since a plain copy of d would
  // merge with the output register at the east edge.
  always_ff @(posedge clk) begin
    if (clear) begin
      w_carried <= '0;
      w <= '0;
      c <= '0;
      d <= 1'b0;
      switched <= 1'b0;
    end else begin
      w_carried <= w;
      w <= select ? w_selected : w_unselected;
      c <= select ? c_selected : c_unselected;
      d <= select;
      switched <= select ^ d;
    end
  end

endmodule
