package dem_pkg;

  // cost precision, 5 to 7 bits
  parameter int COST_W = 6;

  // documented shifts (s_e, s_b, s_a)
  parameter logic [11:0] DEFAULT_COST_WEIGHT = {4'(11 - COST_W), 4'(9 - COST_W), 4'(8 - COST_W)};

  // cells served by one copy of a register shared across the selection loop
  parameter int GROUP_CELLS = 8;
  parameter int GROUPS = (31 + GROUP_CELLS - 1) / GROUP_CELLS;

endpackage
