module dem_top (
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  input  logic         rst_ahb_n,
  input  logic [127:0] smp_data,
  input  logic [7:0]   smp_valid,
  input  logic [7:0]   smp_mark,
  output logic [247:0] drv_unary,
  output logic [39:0]  drv_binary,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  logic             rst_core;
  logic             rst_ahb;
  logic             request;
  logic [15:0]      request_address;
  logic             request_write;
  logic [2:0]       request_size;
  logic [31:0]      request_wdata;
  logic             fabric_reset;
  logic             fabric_ready;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_data;
  logic             core_reset;
  logic             access_start;
  logic [15:0]      access_address;
  logic             access_write;
  logic [2:0]       access_size;
  logic [31:0]      access_wdata;
  logic             access_ready;
  logic             access_done;
  logic             access_error;
  logic [31:0]      access_rdata;
  logic [7:0]       chan_en;
  logic [7:0]       clk_en;
  logic [7:0]       swap_arm;
  logic [7:0]       swap_pending;
  logic [4:0]       link_read;
  logic [4:0]       link_write;
  logic [4:0]       link_load;
  logic [4:0]       link_weight;
  logic [4:0][10:0] link_address;
  logic [4:0][63:0] link_data;
  logic [4:0]       up_response;
  logic [4:0][31:0] up_data;
  logic [4:0][7:0]  up_done;
  logic [7:0]       reset_row;
  logic [7:0]       chan_en_row;
  logic [7:0]       clk_en_row;
  logic [7:0]       swap_arm_row;
  logic [7:0][11:0] cost_weight_row;
  logic [7:0]       tbl_write_row;
  logic [7:0]       tbl_busy_row;
  logic [3:0][2:0]  tbl_word_pair;
  logic [3:0][63:0] tbl_data_pair;
  logic [7:0]       cal_enable;
  logic             cal_load;
  logic [30:0]      cal_unary;
  logic [4:0]       cal_binary;

  // resets
  dem_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (rst_core)
  );

  dem_reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_n     (rst_ahb_n),
    .test_mode (test_mode),
    .reset     (rst_ahb)
  );

  // register port
  dem_ahb_slave u_ahb_slave (
    .clk_ahb         (clk_ahb),
    .reset           (rst_ahb),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_size    (request_size),
    .request_wdata   (request_wdata),
    .bridge_reset    (fabric_reset),
    .bridge_ready    (fabric_ready),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  dem_cdc_bridge u_bridge (
    .clk_ahb         (clk_ahb),
    .rst_ahb         (rst_ahb),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_size    (request_size),
    .request_wdata   (request_wdata),
    .fabric_reset    (fabric_reset),
    .fabric_ready    (fabric_ready),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_reset      (core_reset),
    .access_start    (access_start),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_size     (access_size),
    .access_wdata    (access_wdata),
    .access_ready    (access_ready),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata)
  );

  dem_regs u_regs (
    .clk_core           (clk_core),
    .reset              (rst_core),
    .bridge_reset       (core_reset),
    .scan_en            (scan_en),
    .access_start       (access_start),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_size        (access_size),
    .access_wdata       (access_wdata),
    .access_ready       (access_ready),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .chan_en            (chan_en),
    .clk_en             (clk_en),
    .swap_arm           (swap_arm),
    .swap_pending       (swap_pending),
    .link_read          (link_read[0]),
    .link_write         (link_write[0]),
    .link_load          (link_load[0]),
    .link_weight        (link_weight[0]),
    .link_address       (link_address[0]),
    .link_data          (link_data[0]),
    .link_response      (up_response[0]),
    .link_response_data (up_data[0]),
    .link_load_done     (up_done[0]),
    .cal_enable         (cal_enable),
    .cal_load           (cal_load),
    .cal_unary          (cal_unary),
    .cal_binary         (cal_binary)
  );

  // table memories and the link down the west strip
  assign up_response[4] = 1'b0;
  assign up_data[4] = '0;
  assign up_done[4] = '0;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;

    dem_link_node #(
      .INDEX (p)
    ) u_node (
      .clk_core        (clk_core),
      .reset           (reset_row[2 * p]),
      .scan_en         (scan_en),
      .down_read_in    (link_read[p]),
      .down_write_in   (link_write[p]),
      .down_load_in    (link_load[p]),
      .down_weight_in  (link_weight[p]),
      .down_address_in (link_address[p]),
      .down_data_in    (link_data[p]),
      .down_read       (link_read[p + 1]),
      .down_write      (link_write[p + 1]),
      .down_load       (link_load[p + 1]),
      .down_weight     (link_weight[p + 1]),
      .down_address    (link_address[p + 1]),
      .down_data       (link_data[p + 1]),
      .up_response_in  (up_response[p + 1]),
      .up_data_in      (up_data[p + 1]),
      .up_done_in      (up_done[p + 1]),
      .up_response     (up_response[p]),
      .up_data         (up_data[p]),
      .up_done         (up_done[p]),
      .ram_enable      (ram_enable),
      .ram_write       (ram_write),
      .ram_address     (ram_address),
      .ram_write_data  (ram_write_data),
      .ram_read_data   (ram_read_data),
      .cost_weight     (cost_weight_row[2 * p +: 2]),
      .tbl_write       (tbl_write_row[2 * p +: 2]),
      .tbl_word        (tbl_word_pair[p]),
      .tbl_data        (tbl_data_pair[p]),
      .tbl_busy        (tbl_busy_row[2 * p +: 2])
    );

    dem_table_ram u_ram (
      .clk        (clk_core),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // channels
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic [15:0] sample_data;
    logic        sample_valid;
    logic        sample_mark;
    logic [30:0] tile_unary;
    logic [4:0]  tile_binary;
    logic        tile_swap_pending;

    dem_channel_pipe u_pipe (
      .clk_core         (clk_core),
      .reset            (rst_core),
      .chan_en          (chan_en[c]),
      .clk_en           (clk_en[c]),
      .swap_arm         (swap_arm[c]),
      .swap_pending_row (tile_swap_pending),
      .reset_row        (reset_row[c]),
      .chan_en_row      (chan_en_row[c]),
      .clk_en_row       (clk_en_row[c]),
      .swap_arm_row     (swap_arm_row[c]),
      .swap_pending     (swap_pending[c])
    );

    dem_feeder u_feeder (
      .clk_core     (clk_core),
      .reset        (reset_row[c]),
      .clk_en       (clk_en_row[c]),
      .chan_en      (chan_en_row[c]),
      .scan_en      (scan_en),
      .smp_data     (smp_data[16 * c +: 16]),
      .smp_valid    (smp_valid[c]),
      .smp_mark     (smp_mark[c]),
      .sample_data  (sample_data),
      .sample_valid (sample_valid),
      .sample_mark  (sample_mark)
    );

    dem_tile u_tile (
      .clk_core     (clk_core),
      .rst_core     (reset_row[c]),
      .clk_en       (clk_en_row[c]),
      .chan_en      (chan_en_row[c]),
      .smp_data     (sample_data),
      .smp_valid    (sample_valid),
      .smp_mark     (sample_mark),
      .cost_weight  (cost_weight_row[c]),
      .swap_arm     (swap_arm_row[c]),
      .tbl_write    (tbl_write_row[c]),
      .tbl_word     (tbl_word_pair[c / 2]),
      .tbl_data     (tbl_data_pair[c / 2]),
      .tbl_busy     (tbl_busy_row[c]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[4 * c +: 4]),
      .drv_unary    (tile_unary),
      .drv_binary   (tile_binary),
      .swap_pending (tile_swap_pending),
      .scan_out     (scan_out[4 * c +: 4])
    );

    dem_driver u_driver (
      .clk_core    (clk_core),
      .reset       (reset_row[c]),
      .clk_en      (clk_en_row[c]),
      .chan_en     (chan_en_row[c]),
      .scan_en     (scan_en),
      .tile_unary  (tile_unary),
      .tile_binary (tile_binary),
      .cal_enable  (cal_enable[c]),
      .cal_load    (cal_load),
      .cal_unary   (cal_unary),
      .cal_binary  (cal_binary),
      .drv_unary   (drv_unary[31 * c +: 31]),
      .drv_binary  (drv_binary[5 * c +: 5])
    );
  end

  // the top's own chains are stitched after placement
  assign scan_out[37:32] = '0;

endmodule
