// Output lane monitor
`timescale 1ns/1ps

module tx_monitor (
  input logic        core_clk,
  input logic        rst_n,
  input logic        txclk,
  input logic [15:0] txdata,
  input logic        txvalid
);

  import bench_pkg::*;

  int frame_seq = 0;
  logic [3:0] frame_flags = 4'd0;
  logic [15:0] frame_words [4];
  int frames_since_reset = 0;

  int word_index = 0;
  bit in_frame = 1'b0;
  logic [11:0] frame_count;
  logic [3:0] flags;
  logic [15:0] words [4];
  int core_edges = 0;
  int txclk_edges = 0;
  bit paused = 1'b0;

  // Count core edges per TXCLK period
  always @(posedge core_clk)
    core_edges++;

  always @(negedge rst_n) begin
    in_frame = 1'b0;
    frames_since_reset = 0;
    txclk_edges = 0;
  end

  // Stop checking while TXCLK runs from the test clock, and pick up the frames again after it
  function automatic void pause();
    paused = 1'b1;
  endfunction

  function automatic void resume();
    paused = 1'b0;
    in_frame = 1'b0;
    txclk_edges = 0;
  endfunction

  // Sample mid-eye on TXCLK rising, since data leaves on its falling edge
  always @(posedge txclk) begin
    if (rst_n && !paused) begin
      txclk_edges++;
      if (txclk_edges > 2)
        check(core_edges == 2, $sformatf("TXCLK period is %0d core cycles, not 2", core_edges));
      core_edges = 0;

      if (txvalid) begin
        check(!in_frame || word_index == 5, $sformatf("TXVALID high on word %0d of a frame", word_index));
        if (frames_since_reset == 0 && !in_frame) begin
          check(txdata[15:4] == 12'd0, $sformatf("first frame after reset counts %0d, not 0", txdata[15:4]));
        end else if (in_frame) begin
          check(txdata[15:4] == frame_count + 12'd1, $sformatf("frame counter %0d follows %0d", txdata[15:4], frame_count));
        end
        frame_count = txdata[15:4];
        flags = txdata[3:0];
        check(flags[0] == flags[1], $sformatf("streams 0 and 1 flags differ in frame %0d (new %b)", frame_count, flags));
        check(flags[2] == flags[3], $sformatf("streams 2 and 3 flags differ in frame %0d (new %b)", frame_count, flags));
        in_frame = 1'b1;
        word_index = 1;
      end else if (in_frame) begin
        check(word_index != 5, "header missing after four stream words");
        if (word_index == 5) begin
          in_frame = 1'b0;
        end else begin
          words[word_index - 1] = txdata;
          if (!flags[word_index - 1])
            check(txdata == 16'd0, $sformatf("stream %0d word %h without a new sample", word_index - 1, txdata));
          else
            check(txdata[15:8] != 8'h80 && txdata[7:0] != 8'h80, $sformatf("stream %0d soft value %h beyond 127", word_index - 1, txdata));
          word_index++;
          if (word_index == 5) begin
            frame_flags = flags;
            frame_words = words;
            frames_since_reset++;
            frame_seq++;
          end
        end
      end
    end
  end

endmodule
