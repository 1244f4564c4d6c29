module dem_channel_pipe (
  input  logic clk_core,
  input  logic reset,
  input  logic chan_en,
  input  logic clk_en,
  input  logic swap_arm,
  input  logic swap_pending_row,
  output logic reset_row,
  output logic chan_en_row,
  output logic clk_en_row,
  output logic swap_arm_row,
  output logic swap_pending
);

  logic [3:0] down_first;
  logic [3:0] down_second;
  logic       up_first;
  logic       up_second;

  // The stages carry no reset of their own. They settle from the register
  // file within three cycles, and the reset travels in step with the
  // enables, so clk_en_row is high whenever the tile's registered reset is.
  // keep holds one copy per channel, which flat synthesis would otherwise
  // merge into one reset chain that drives every row
  (* keep *)
  always_ff @(posedge clk_core) begin
    down_first <= {reset, chan_en, clk_en, swap_arm};
    down_second <= down_first;
  end

  // tile clock tap
  (* keep *)
  always_ff @(posedge clk_core) begin
    reset_row <= down_second[3];
    chan_en_row <= down_second[2];
    clk_en_row <= down_second[1];
    swap_arm_row <= down_second[0];
  end

  // back to the register file
  always_ff @(posedge clk_core) begin
    up_first <= swap_pending_row;
    up_second <= up_first;
    swap_pending <= up_second;
  end

endmodule
