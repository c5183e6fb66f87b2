// Model of fakeregfile_128x64 with the pins of its abstract

module fakeregfile_128x64 (
  input              rclk,
  input              ren_in,
  input      [6:0]   raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input      [6:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in
);

  reg [63:0] mem [0:127];

  // read old data when a write lands on the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

`ifdef SAA_BENCH_PRELOAD
  // Take the testbench's preload word into every counter macro. Counting
  // from zero cannot reach 40-bit saturation in simulation.
  always @(saa_model::sram_preload_count) begin
    if (saa_model::sram_preload_count != 0) begin
      mem[saa_model::sram_preload_address] = saa_model::sram_preload_word;
    end
  end
`endif

endmodule
