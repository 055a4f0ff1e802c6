// SRAM access watch

module lockstep_sram_watch (
  input logic       clk,
  input logic       enable,
  input logic       write_enable,
  input logic [7:0] address,
  input logic       tap_read
);

  int tap_read_before_write;
  int tap_read_after_write;
  int config_read_after_write;
  int writes;

  logic [1:0] was_tap_read;
  logic [1:0] was_write;
  logic [7:0] was_address [2];
  bit         hit;

  initial begin
    was_tap_read = '0;
    was_write = '0;
  end

  // Count accesses to one word within two edges of a write to it
  always @(posedge clk) begin
    if (enable === 1'b1 && write_enable === 1'b1) begin
      writes++;
      hit = 0;
      for (int k = 0; k < 2; k++) hit |= was_tap_read[k] && was_address[k] === address;
      if (hit) tap_read_before_write++;
    end
    if (enable === 1'b1 && write_enable === 1'b0) begin
      hit = 0;
      for (int k = 0; k < 2; k++) hit |= was_write[k] && was_address[k] === address;
      if (hit && tap_read === 1'b1) tap_read_after_write++;
      if (hit && tap_read === 1'b0) config_read_after_write++;
    end

    // Shift the history by one edge
    was_tap_read[1] <= was_tap_read[0];
    was_write[1] <= was_write[0];
    was_address[1] <= was_address[0];
    was_tap_read[0] <= enable === 1'b1 && write_enable === 1'b0 && tap_read === 1'b1;
    was_write[0] <= enable === 1'b1 && write_enable === 1'b1;
    was_address[0] <= address;
  end

endmodule
