module dem_selection_loop #(
  parameter int COST_W = dem_pkg::COST_W
) (
  input  logic                            clk,
  input  logic                            clear,
  input  logic [4:0]                      k,
  input  logic [dem_pkg::GROUPS-1:0][2:0] shift_a,
  input  logic [dem_pkg::GROUPS-1:0][2:0] shift_b,
  input  logic [dem_pkg::GROUPS-1:0][3:0] shift_e,
  input  logic [30:0][7:0]                rise,
  input  logic [30:0][7:0]                fall,
  output logic [30:0]                     drive
);

  logic [dem_pkg::GROUPS-1:0][4:0] k_l1;
  logic [30:0][6:0]                w;
  logic [30:0][4:0]                c;
  logic [30:0]                     d;
  logic [30:0]                     switched;
  logic [30:0][COST_W-1:0]         cost;
  logic [30:0][29:0]               beaten;
  logic [30:0]                     select;

  // l1: costs from the states after sample n-2, compared in pairs
  dem_cost_unit #(
    .COST_W (COST_W)
  ) u_cost_unit (
    .clk      (clk),
    .clear    (clear),
    .shift_a  (shift_a),
    .shift_b  (shift_b),
    .shift_e  (shift_e),
    .w        (w),
    .c        (c),
    .d        (d),
    .switched (switched),
    .rise     (rise),
    .fall     (fall),
    .cost     (cost)
  );

  dem_comparator_array #(
    .COST_W (COST_W)
  ) u_comparator_array (
    .clk    (clk),
    .clear  (clear),
    .cost   (cost),
    .beaten (beaten)
  );

  // k for l2, one copy per group of cells, kept apart in synthesis
  for (genvar g = 0; g < dem_pkg::GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (clear) begin
        k_l1[g] <= '0;
      end else begin
        k_l1[g] <= k;
      end
    end
  end

  // l2: rank counts and state updates
  for (genvar i = 0; i < 31; i++) begin : g_cell
    localparam int GROUP = i / dem_pkg::GROUP_CELLS;

    dem_rank_counter u_rank_counter (
      .beaten (beaten[i]),
      .k      (k_l1[GROUP]),
      .select (select[i])
    );

    dem_cell_state u_cell_state (
      .clk      (clk),
      .clear    (clear),
      .k        (k_l1[GROUP]),
      .select   (select[i]),
      .w        (w[i]),
      .c        (c[i]),
      .d        (d[i]),
      .switched (switched[i])
    );
  end

  assign drive = d;

endmodule
