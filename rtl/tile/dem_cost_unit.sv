module dem_cost_unit #(
  parameter int COST_W = dem_pkg::COST_W
) (
  input  logic                            clk,
  input  logic                            clear,
  input  logic [dem_pkg::GROUPS-1:0][2:0] shift_a,
  input  logic [dem_pkg::GROUPS-1:0][2:0] shift_b,
  input  logic [dem_pkg::GROUPS-1:0][3:0] shift_e,
  input  logic [30:0][6:0]                w,
  input  logic [30:0][4:0]                c,
  input  logic [30:0]                     d,
  input  logic [30:0]                     switched,
  input  logic [30:0][7:0]                rise,
  input  logic [30:0][7:0]                fall,
  output logic [30:0][COST_W-1:0]         cost
);

  logic [30:0] saturated;

  for (genvar i = 0; i < 31; i++) begin : g_cell
    localparam int GROUP = i / dem_pkg::GROUP_CELLS;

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
      .x     ({2'b00, a >> shift_a[GROUP]}),
      .y     ({3'b000, b >> shift_b[GROUP]}),
      .z     (e >> shift_e[GROUP]),
      .sum   (sum),
      .carry (carry)
    );

    // only the low COST_W bits are added, because any set bit above them saturates.
    assign low = {1'b0, sum[COST_W-1:0]} + {1'b0, carry[COST_W-2:0], 1'b0};
    assign saturated[i] = low[COST_W] | (|sum[8:COST_W]) | (|carry[8:COST_W-1]);
    assign cost[i] = saturated[i] ? '1 : low[COST_W-1:0];
  end

  // largest sum at each group's weights
  for (genvar group = 0; group < dem_pkg::GROUPS; group++) begin : g_bound
    localparam int FIRST = group * dem_pkg::GROUP_CELLS;
    localparam int LAST = (FIRST + dem_pkg::GROUP_CELLS > 31) ? 30 : FIRST + dem_pkg::GROUP_CELLS - 1;

    logic [9:0] largest;
    logic       weights_fit;

    assign largest = {3'b000, 7'd127 >> shift_a[group]} + {4'b0000, 6'd62 >> shift_b[group]} + {1'b0, 9'd510 >> shift_e[group]};
    assign weights_fit = largest < 10'(2 ** COST_W);

    // every state value gives a term inside its range, so a saturated cost at
    // weights that fit is a design error, whatever the registers hold
    always @(posedge clk) begin
      if (!clear) begin
        cost_fits: assert (!(weights_fit && |saturated[LAST:FIRST]));
      end
    end
  end

endmodule
