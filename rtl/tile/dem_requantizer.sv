module dem_requantizer (
  input  logic        clk,
  input  logic        clear,
  input  logic        live,
  input  logic [15:0] sample,
  output logic [4:0]  k,
  output logic [4:0]  lsb
);

  logic [2:0][5:0] r_history;
  logic [16:0]     feedback_twice;
  logic [16:0]     feedback_once;
  logic [16:0]     partial_sum;
  logic [16:0]     partial_carry;
  logic [16:0]     v_next;
  logic [16:0]     v;
  logic            live_q1;
  logic            overflow;
  logic [9:0]      code;

  // q1: v = x - 2 r[n-2] - r[n-4]
  assign feedback_twice = ~{10'b0, r_history[0], 1'b0};
  assign feedback_once = ~{11'b0, r_history[2]};

  dem_carry_save_adder #(
    .WIDTH (17)
  ) u_feedback_sum (
    .x     ({sample[15], sample}),
    .y     (feedback_twice),
    .z     (feedback_once),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  // both feedback terms are ones' complements, so their two missing ones
  // enter as the free carry LSB and the carry-in.
  assign v_next = partial_sum + {partial_carry[15:0], 1'b1} + 17'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      live_q1 <= 1'b0;
      v <= '0;
      r_history <= '0;
    end else begin
      live_q1 <= live;
      v <= v_next;
      r_history <= {r_history[1:0], v[5:0]};
    end
  end

  // q2: saturate to 10 bits, offset binary
  assign overflow = v[16] ^ v[15];
  assign code = overflow ? {10{~v[16]}} : {~v[15], v[14:6]};

  // a cleared stage passes on as a bubble with k = 0, which unlike a zero
  // sample selects no cell and leaves the cleared cell states as they are.
  always_ff @(posedge clk) begin
    if (clear | ~live_q1) begin
      k <= '0;
      lsb <= '0;
    end else begin
      k <= code[9:5];
      lsb <= code[4:0];
    end
  end

endmodule
