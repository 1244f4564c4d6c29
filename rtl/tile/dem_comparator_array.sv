module dem_comparator_array #(
  parameter int COST_W = dem_pkg::COST_W
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic [30:0][COST_W-1:0] cost,
  output logic [30:0][29:0]       beaten
);

  // beaten[i] lists every other cell in index order, 1 where that cell beats i.
  for (genvar i = 1; i < 31; i++) begin : g_row
    for (genvar j = 0; j < i; j++) begin : g_pair
      logic lower_wins;

      // middle register, ties to the lower index
      always_ff @(posedge clk) begin
        if (clear) begin
          lower_wins <= 1'b0;
        end else begin
          lower_wins <= (cost[j] <= cost[i]);
        end
      end

      assign beaten[i][j] = lower_wins;
      assign beaten[j][i - 1] = ~lower_wins;
    end
  end

endmodule
