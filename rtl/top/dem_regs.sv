module dem_regs (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        bridge_reset,
  input  logic        scan_en,
  input  logic        access_start,
  input  logic [15:0] access_address,
  input  logic        access_write,
  input  logic [2:0]  access_size,
  input  logic [31:0] access_wdata,
  output logic        access_ready,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic [7:0]  chan_en,
  output logic [7:0]  clk_en,
  output logic [7:0]  swap_arm,
  input  logic [7:0]  swap_pending,
  output logic        link_read,
  output logic        link_write,
  output logic        link_load,
  output logic        link_weight,
  output logic [10:0] link_address,
  output logic [63:0] link_data,
  input  logic        link_response,
  input  logic [31:0] link_response_data,
  input  logic [7:0]  link_load_done,
  output logic [7:0]  cal_enable,
  output logic        cal_load,
  output logic [30:0] cal_unary,
  output logic [4:0]  cal_binary
);

  // Arm to the tile's flag and back: three stages down, the tile's port
  // register and flag, then three stages up.
  localparam int SWAP_ROUND_TRIP = 8;

  logic             word_access;
  logic             misaligned;
  logic             size_fault;
  logic             register_window;
  logic             table_window;
  logic [3:0]       index;
  logic             select_chan_en;
  logic             select_load;
  logic             select_swap_arm;
  logic             select_status;
  logic             select_table_set;
  logic             select_weight;
  logic             select_cal_enable;
  logic             select_cal_unary;
  logic             select_cal_binary;
  logic             register_fault;
  logic             table_upper;
  logic             staged_match;
  logic             table_fault;
  logic             fault;
  logic             write_enable;
  logic             table_access;
  logic             stage_lower;
  logic             commit_upper;
  logic             table_read;
  logic             outstanding;
  logic [31:0]      register_data;
  logic [7:0]       chan_en_request;
  logic [31:0]      table_set;
  logic [7:0][11:0] cost_weight;
  logic [7:0]       load_busy;
  logic [7:0]       load_start;
  logic [7:0]       swap_recent;
  logic             staged_valid;
  logic [9:0]       staged_index;
  logic [31:0]      staged_data;
  logic             link_send;
  logic [10:0]      link_address_next;
  logic [63:0]      link_data_next;
  logic             table_set_clock;
  logic             staging_clock;
  logic             link_clock;
  logic             cal_enable_write;
  logic             cal_stage;
  logic             cal_commit;
  logic             cal_staged;
  logic [30:0]      cal_staged_unary_n;
  logic [30:0]      cal_unary_n;
  logic [4:0]       cal_binary_n;
  logic             cal_enable_clock;
  logic             cal_stage_clock;
  logic             cal_pattern_clock;
  logic             cal_load_clock;

  // decode
  assign word_access = access_size == 3'd2;
  assign misaligned = ((access_size == 3'd1) & access_address[0]) | (word_access & (access_address[1:0] != 2'd0));
  assign size_fault = (access_size > 3'd2) | misaligned;
  assign register_window = access_address[15:6] == 10'd0;
  assign table_window = access_address[15:13] == 3'b001;
  assign index = access_address[5:2];

  assign select_chan_en = index == 4'd0;
  assign select_load = index == 4'd1;
  assign select_swap_arm = index == 4'd2;
  assign select_status = index == 4'd3;
  assign select_table_set = index == 4'd4;
  assign select_weight = index[3];
  assign select_cal_enable = index == 4'd5;
  assign select_cal_unary = index == 4'd6;
  assign select_cal_binary = index == 4'd7;

  // a pattern commit needs its staged unary half
  assign register_fault = ~(select_chan_en | select_load | select_swap_arm | select_status | select_table_set | select_weight
                            | select_cal_enable | select_cal_unary | select_cal_binary)
                        | ~word_access
                        | (access_write & select_status)
                        | (access_write & select_cal_binary & ~cal_staged);

  assign table_upper = access_address[2];
  assign staged_match = staged_valid & (staged_index == access_address[12:3]);
  assign table_fault = access_write & (~word_access | (table_upper & ~staged_match));

  always_comb begin
    if (size_fault) begin
      fault = 1'b1;
    end else if (register_window) begin
      fault = register_fault;
    end else if (table_window) begin
      fault = table_fault;
    end else begin
      fault = 1'b1;
    end
  end

  assign write_enable = access_start & register_window & ~fault & access_write;
  assign table_access = access_start & table_window & ~fault;
  assign stage_lower = table_access & access_write & ~table_upper;
  assign commit_upper = table_access & access_write & table_upper;
  assign table_read = table_access & ~access_write;

  // response
  assign access_ready = ~outstanding;
  assign access_done = (access_start & ~table_read & ~commit_upper) | (outstanding & link_response);
  assign access_error = access_start & fault;
  assign access_rdata = outstanding ? link_response_data : register_data;

  always_comb begin
    register_data = '0;
    if (select_chan_en) begin
      register_data[7:0] = chan_en_request;
    end
    if (select_status) begin
      register_data[23:0] = {swap_recent | swap_pending, load_busy, chan_en};
    end
    if (select_table_set) begin
      register_data = table_set;
    end
    if (select_weight) begin
      register_data[11:0] = cost_weight[index[2:0]];
    end
    if (select_cal_enable) begin
      register_data[7:0] = cal_enable;
    end
    if (select_cal_unary) begin
      register_data[30:0] = cal_unary;
    end
    if (select_cal_binary) begin
      register_data[4:0] = cal_binary;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      outstanding <= 1'b0;
    end else if (table_read | commit_upper) begin
      outstanding <= 1'b1;
    end else if (link_response) begin
      outstanding <= 1'b0;
    end
  end

  // registers
  always_ff @(posedge clk_core) begin
    if (reset) begin
      chan_en_request <= '0;
    end else if (write_enable & select_chan_en) begin
      chan_en_request <= access_wdata[7:0];
    end
  end

  dem_clock_gate u_table_set_gate (
    .clk         (clk_core),
    .enable      ((write_enable & select_table_set) | reset),
    .test_enable (scan_en),
    .gated_clk   (table_set_clock)
  );

  always_ff @(posedge table_set_clock) begin
    if (reset) begin
      table_set <= '0;
    end else begin
      table_set <= access_wdata;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_weight
    logic        weight_clock;
    logic [11:0] weight;

    dem_clock_gate u_weight_gate (
      .clk         (clk_core),
      .enable      ((write_enable & select_weight & (index[2:0] == 3'(c))) | reset),
      .test_enable (scan_en),
      .gated_clk   (weight_clock)
    );

    always_ff @(posedge weight_clock) begin
      if (reset) begin
        weight <= dem_pkg::DEFAULT_COST_WEIGHT;
      end else begin
        weight <= access_wdata[11:0];
      end
    end

    assign cost_weight[c] = weight;
  end

  // enable sequencers
  // chan_en follows the request two edges after it rises, whether the clock
  // is still running from a disable or stopped, so that every channel of one
  // write starts at the same edge. clk_en rises at the first edge.
  for (genvar c = 0; c < 8; c++) begin : g_sequencer
    logic       request_seen;
    logic       channel_enable;
    logic       clock_enable;
    logic [2:0] countdown;

    always_ff @(posedge clk_core) begin
      if (reset) begin
        request_seen <= 1'b0;
      end else begin
        request_seen <= chan_en_request[c];
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset) begin
        channel_enable <= 1'b0;
        clock_enable <= 1'b1;
        countdown <= 3'd7;
      end else if (chan_en_request[c]) begin
        clock_enable <= 1'b1;
        channel_enable <= request_seen;
      end else if (channel_enable) begin
        channel_enable <= 1'b0;
        countdown <= 3'd7;
      end else if (countdown != 3'd0) begin
        countdown <= countdown - 3'd1;
      end else begin
        clock_enable <= 1'b0;
      end
    end

    assign chan_en[c] = channel_enable;
    assign clk_en[c] = clock_enable;
  end

  // load and swap commands
  assign load_start = (write_enable & select_load) ? access_wdata[7:0] & ~load_busy : 8'd0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      load_busy <= '0;
    end else begin
      load_busy <= (load_busy | load_start) & ~link_load_done;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      swap_arm <= '0;
    end else if (write_enable & select_swap_arm) begin
      swap_arm <= access_wdata[7:0];
    end else begin
      swap_arm <= '0;
    end
  end

  // pending until the tile's own flag has come back, counted for each channel
  for (genvar c = 0; c < 8; c++) begin : g_swap_window
    logic [3:0] window;

    always_ff @(posedge clk_core) begin
      if (reset) begin
        window <= '0;
      end else if (write_enable & select_swap_arm & access_wdata[c]) begin
        window <= 4'(SWAP_ROUND_TRIP + 1);
      end else if (window != 4'd0) begin
        window <= window - 4'd1;
      end
    end

    assign swap_recent[c] = window != 4'd0;
  end

  // table staging
  always_ff @(posedge clk_core) begin
    if (bridge_reset) begin
      staged_valid <= 1'b0;
    end else if (stage_lower) begin
      staged_valid <= 1'b1;
    end else if (commit_upper) begin
      staged_valid <= 1'b0;
    end
  end

  dem_clock_gate u_staging_gate (
    .clk         (clk_core),
    .enable      (stage_lower | bridge_reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (bridge_reset) begin
      staged_index <= '0;
      staged_data <= '0;
    end else begin
      staged_index <= access_address[12:3];
      staged_data <= access_wdata;
    end
  end

  // calibration override
  assign cal_enable_write = write_enable & select_cal_enable;
  assign cal_stage = write_enable & select_cal_unary;
  assign cal_commit = write_enable & select_cal_binary;

  dem_clock_gate u_cal_enable_gate (
    .clk         (clk_core),
    .enable      (cal_enable_write | reset),
    .test_enable (scan_en),
    .gated_clk   (cal_enable_clock)
  );

  always_ff @(posedge cal_enable_clock) begin
    if (reset) begin
      cal_enable <= '0;
    end else begin
      cal_enable <= access_wdata[7:0];
    end
  end

  // The unary half waits here for the binary half, so that the drives never
  // show half of a new pattern. The staging register takes any write data
  // while it is clocked, since only a staged half is ever committed.
  dem_clock_gate u_cal_stage_gate (
    .clk         (clk_core),
    .enable      (cal_stage | cal_commit | bridge_reset),
    .test_enable (scan_en),
    .gated_clk   (cal_stage_clock)
  );

  always_ff @(posedge cal_stage_clock) begin
    if (bridge_reset) begin
      cal_staged <= 1'b0;
    end else begin
      cal_staged <= cal_stage;
    end
  end

  // The pattern and its staged half are held inverted, because the scan
  // flops have only an inverted output. It then reaches the drivers and the
  // read-back without inverters.
  always_ff @(posedge cal_stage_clock) begin
    cal_staged_unary_n <= ~access_wdata[30:0];
  end

  dem_clock_gate u_cal_pattern_gate (
    .clk         (clk_core),
    .enable      (cal_commit | reset),
    .test_enable (scan_en),
    .gated_clk   (cal_pattern_clock)
  );

  always_ff @(posedge cal_pattern_clock) begin
    if (reset) begin
      cal_unary_n <= '1;
      cal_binary_n <= '1;
    end else begin
      cal_unary_n <= cal_staged_unary_n;
      cal_binary_n <= ~access_wdata[4:0];
    end
  end

  assign cal_unary = ~cal_unary_n;
  assign cal_binary = ~cal_binary_n;

  // One-cycle pulse after every CAL_EN write and pattern commit. It opens
  // each driver's clock gate for the one edge that loads the new drives,
  // also where the channel's own gate is closed.
  dem_clock_gate u_cal_load_gate (
    .clk         (clk_core),
    .enable      (cal_enable_write | cal_commit | cal_load | reset),
    .test_enable (scan_en),
    .gated_clk   (cal_load_clock)
  );

  always_ff @(posedge cal_load_clock) begin
    if (reset) begin
      cal_load <= 1'b0;
    end else begin
      cal_load <= cal_enable_write | cal_commit;
    end
  end

  // link message
  assign link_send = table_read | commit_upper | (|load_start) | (write_enable & select_weight);

  always_comb begin
    link_address_next = access_address[12:2];
    link_data_next = {access_wdata, staged_data};
    if (|load_start) begin
      link_address_next = {3'd0, load_start};
      link_data_next = {32'd0, table_set};
    end else if (select_weight & register_window) begin
      link_address_next = {8'd0, index[2:0]};
      link_data_next = {52'd0, access_wdata[11:0]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      link_read <= 1'b0;
      link_write <= 1'b0;
      link_load <= 1'b0;
      link_weight <= 1'b0;
    end else begin
      link_read <= table_read;
      link_write <= commit_upper;
      link_load <= |load_start;
      link_weight <= write_enable & select_weight;
    end
  end

  dem_clock_gate u_link_gate (
    .clk         (clk_core),
    .enable      (link_send | reset),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    if (reset) begin
      link_address <= '0;
      link_data <= '0;
    end else begin
      link_address <= link_address_next;
      link_data <= link_data_next;
    end
  end

endmodule
