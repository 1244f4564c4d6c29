module dem_cost_unit #(
  parameter int COST_W = dem_pkg::COST_W
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic [11:0]             weights,
  input  logic [30:0][6:0]        w,
  input  logic [30:0][4:0]        c,
  input  logic [30:0]             d,
  input  logic [30:0]             switched,
  input  logic [30:0][7:0]        rise,
  input  logic [30:0][7:0]        fall,
  output logic [30:0][COST_W-1:0] cost
);

  logic [3:0]  shift_a;
  logic [3:0]  shift_b;
  logic [3:0]  shift_e;
  logic [9:0]  largest;
  logic        weights_fit;
  logic [30:0] saturated;

  assign shift_a = weights[3:0];
  assign shift_b = weights[7:4];
  assign shift_e = weights[11:8];

  for (genvar i = 0; i < 31; i++) begin : g_cell
    logic [6:0] a;
    logic [5:0] b;
    logic [8:0] e;
    logic [8:0] sum;
    logic [8:0] carry;
    logic [COST_W:0] low;

    // cost terms
    assign a = {w[i][6], ~w[i][5:0]};
    assign b = switched[i] ? 6'd31 : d[i] ? {1'b0, ~c[i]} : {1'b0, c[i]} + 6'd31;
    assign e = switched[i] ? 9'd255 : d[i] ? {1'b0, ~fall[i]} : {1'b0, rise[i]} + 9'd255;

    // weighted sum
    dem_carry_save_adder #(
      .WIDTH (9)
    ) u_terms (
      .x     ({2'b00, a >> shift_a}),
      .y     ({3'b000, b >> shift_b}),
      .z     (e >> shift_e),
      .sum   (sum),
      .carry (carry)
    );

    // only the low COST_W bits are added, because any set bit above them saturates.
    assign low = {1'b0, sum[COST_W-1:0]} + {1'b0, carry[COST_W-2:0], 1'b0};
    assign saturated[i] = low[COST_W] | (|sum[8:COST_W]) | (|carry[8:COST_W-1]);
    assign cost[i] = saturated[i] ? '1 : low[COST_W-1:0];
  end

  // largest sum at these weights
  assign largest = {3'b000, 7'd127 >> shift_a} + {4'b0000, 6'd62 >> shift_b} + {1'b0, 9'd510 >> shift_e};
  assign weights_fit = largest < 10'(2 ** COST_W);

  // checked only while the loop runs, since states and weights are unknown before reset.
  always @(posedge clk) begin
    if (!clear) begin
      cost_fits: assert (!(weights_fit && |saturated));
    end
  end

endmodule
