module dem_link_node #(
  parameter int INDEX = 0
) (
  input  logic             clk_core,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             down_read_in,
  input  logic             down_write_in,
  input  logic             down_load_in,
  input  logic             down_weight_in,
  input  logic [10:0]      down_address_in,
  input  logic [63:0]      down_data_in,
  output logic             down_read,
  output logic             down_write,
  output logic             down_load,
  output logic             down_weight,
  output logic [10:0]      down_address,
  output logic [63:0]      down_data,
  input  logic             up_response_in,
  input  logic [31:0]      up_data_in,
  input  logic [7:0]       up_done_in,
  output logic             up_response,
  output logic [31:0]      up_data,
  output logic [7:0]       up_done,
  output logic             ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [63:0]      ram_write_data,
  input  logic [63:0]      ram_read_data,
  output logic [1:0][11:0] cost_weight,
  output logic [1:0]       tbl_write,
  output logic [2:0]       tbl_word,
  output logic [63:0]      tbl_data,
  output logic [1:0]       tbl_busy
);

  logic        down_clock;
  logic        up_clock;
  logic        mine;
  logic [1:0]  load_start;
  logic [1:0]  load_done;
  logic        access_done;
  logic [31:0] access_data;

  // Drop a message that reaches this stage after the reset has started,
  // because the register file has already forgotten it.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      down_read <= 1'b0;
      down_write <= 1'b0;
      down_load <= 1'b0;
      down_weight <= 1'b0;
    end else begin
      down_read <= down_read_in;
      down_write <= down_write_in;
      down_load <= down_load_in;
      down_weight <= down_weight_in;
    end
  end

  // The payload is held until the next message, and a table access that
  // waits for a load takes its word and data from here.
  dem_clock_gate u_down_gate (
    .clk         (clk_core),
    .enable      (down_read_in | down_write_in | down_load_in | down_weight_in | reset),
    .test_enable (scan_en),
    .gated_clk   (down_clock)
  );

  always_ff @(posedge down_clock) begin
    if (reset) begin
      down_address <= '0;
      down_data <= '0;
    end else begin
      down_address <= down_address_in;
      down_data <= down_data_in;
    end
  end

  // decode
  assign mine = down_address[10:9] == 2'(INDEX);
  assign load_start = down_load ? down_address[2 * INDEX +: 2] : 2'd0;

  // cost weights of this pair
  for (genvar j = 0; j < 2; j++) begin : g_weight
    logic        weight_clock;
    logic [11:0] weight;

    dem_clock_gate u_weight_gate (
      .clk         (clk_core),
      .enable      ((down_weight & (down_address[2:0] == 3'(2 * INDEX + j))) | reset),
      .test_enable (scan_en),
      .gated_clk   (weight_clock)
    );

    always_ff @(posedge weight_clock) begin
      if (reset) begin
        weight <= dem_pkg::DEFAULT_COST_WEIGHT;
      end else begin
        weight <= down_data[11:0];
      end
    end

    assign cost_weight[j] = weight;
  end

  dem_table_loader u_loader (
    .clk_core      (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .load_start    (load_start),
    .load_set      (down_data[8 * INDEX +: 8]),
    .access_read   (down_read & mine),
    .access_write  (down_write & mine),
    .access_word   (down_address[8:1]),
    .access_half   (down_address[0]),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .ram_read_data (ram_read_data),
    .tbl_write     (tbl_write),
    .tbl_word      (tbl_word),
    .tbl_data      (tbl_data),
    .tbl_busy      (tbl_busy),
    .load_done     (load_done),
    .access_done   (access_done),
    .access_data   (access_data)
  );

  assign ram_write_data = down_data;

  // up stage
  always_ff @(posedge clk_core) begin
    if (reset) begin
      up_response <= 1'b0;
      up_done <= '0;
    end else begin
      up_response <= up_response_in | access_done;
      up_done <= up_done_in | (8'(load_done) << (2 * INDEX));
    end
  end

  dem_clock_gate u_up_gate (
    .clk         (clk_core),
    .enable      (up_response_in | access_done | reset),
    .test_enable (scan_en),
    .gated_clk   (up_clock)
  );

  always_ff @(posedge up_clock) begin
    if (reset) begin
      up_data <= '0;
    end else begin
      up_data <= access_done ? access_data : up_data_in;
    end
  end

endmodule
