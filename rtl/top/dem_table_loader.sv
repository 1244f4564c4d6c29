module dem_table_loader (
  input  logic            clk_core,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [1:0]      load_start,
  input  logic [1:0][3:0] load_set,
  input  logic            access_read,
  input  logic            access_write,
  input  logic [7:0]      access_word,
  input  logic            access_half,
  output logic            ram_enable,
  output logic            ram_write,
  output logic [7:0]      ram_address,
  input  logic [63:0]     ram_read_data,
  output logic [1:0]      tbl_write,
  output logic [2:0]      tbl_word,
  output logic [63:0]     tbl_data,
  output logic [1:0]      tbl_busy,
  output logic [1:0]      load_done,
  output logic            access_done,
  output logic [31:0]     access_data
);

  logic [1:0]      pending;
  logic [1:0][3:0] set;
  logic            loading;
  logic            channel;
  logic [2:0]      word;
  logic            start;
  logic            start_channel;
  logic            access_waiting;
  logic            access_writing;
  logic            access_go;
  logic            ram_for_load;
  logic            return_load;
  logic            return_access;
  logic            return_channel;
  logic [2:0]      return_word;
  logic            capture_clock;

  // commands, lower channel first
  assign start = ~loading & (|pending);
  assign start_channel = ~pending[0];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending | load_start) & ~({start & start_channel, start & ~start_channel});
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_start[0]) begin
      set[0] <= load_set[0];
    end
    if (load_start[1]) begin
      set[1] <= load_set[1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      tbl_busy <= '0;
    end else begin
      tbl_busy <= (tbl_busy | load_start) & ~load_done;
    end
  end

  // eight words on consecutive cycles
  always_ff @(posedge clk_core) begin
    if (reset) begin
      loading <= 1'b0;
    end else if (start) begin
      loading <= 1'b1;
      channel <= start_channel;
      word <= 3'd0;
    end else if (loading) begin
      loading <= word != 3'd7;
      word <= word + 3'd1;
    end
  end

  // table access waits for every load of this memory
  assign access_go = access_waiting & ~loading & ~(|pending);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      access_waiting <= 1'b0;
    end else if (access_read | access_write) begin
      access_waiting <= 1'b1;
      access_writing <= access_write;
    end else if (access_go) begin
      access_waiting <= 1'b0;
    end
  end

  // memory port
  always_ff @(posedge clk_core) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= loading | access_go;
      ram_write <= access_go & access_writing;
    end
  end

  always_ff @(posedge clk_core) begin
    if (loading) begin
      ram_for_load <= 1'b1;
      ram_address <= {channel, set[channel], word};
    end else if (access_go) begin
      ram_for_load <= 1'b0;
      ram_address <= access_word;
    end
  end

  // read data, valid only in the cycle after the read
  always_ff @(posedge clk_core) begin
    if (reset) begin
      return_load <= 1'b0;
      return_access <= 1'b0;
    end else begin
      return_load <= ram_enable & ~ram_write & ram_for_load;
      return_access <= ram_enable & ~ram_write & ~ram_for_load;
    end
  end

  always_ff @(posedge clk_core) begin
    return_channel <= ram_address[7];
    return_word <= ram_address[2:0];
  end

  dem_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (return_load | return_access | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (reset) begin
      tbl_data <= '0;
    end else begin
      tbl_data <= ram_read_data;
    end
  end

  // tile write, aligned with tbl_busy
  always_ff @(posedge clk_core) begin
    if (reset) begin
      tbl_write <= '0;
    end else begin
      tbl_write <= {return_load & return_channel, return_load & ~return_channel};
    end
  end

  always_ff @(posedge clk_core) begin
    tbl_word <= return_word;
  end

  assign load_done = tbl_write & {2{tbl_word == 3'd7}};

  // access response, after the write or with the read data
  always_ff @(posedge clk_core) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= return_access | (ram_enable & ram_write);
    end
  end

  assign access_data = access_half ? tbl_data[63:32] : tbl_data[31:0];

endmodule
