// Simulation model of fakeregfile_64x64

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [64];
  logic [63:0] read_word;
  logic [63:0] stuck_mask;

  string pattern;
  string path;
  int    bit_index;
  int    last;

  // clear the array
  initial begin
    foreach (memory[i]) begin
      memory[i] = '0;
    end
    read_word = '0;
  end

  // Plant a stuck-at-1 read bit when the instance path contains the pattern.
  // A bare u_m also matches every u_macro. Give the parent as well.
  initial begin
    stuck_mask = '0;
    path = $sformatf("%m");
    bit_index = 5;
    void'($value$plusargs("bist_stuck_bit=%d", bit_index));
    if ($value$plusargs("bist_stuck=%s", pattern)) begin
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        last = start + pattern.len() - 1;
        if (path.substr(start, last) == pattern) begin
          stuck_mask[bit_index] = 1'b1;
        end
      end
    end
    if (stuck_mask != '0) begin
      $display("%m: read data bit %0d stuck at 1", bit_index);
    end
  end

  // write the unmasked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written returns the old word. Without a read
  // the output holds, which keeps two-state runs deterministic.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
    end
  end

  assign rdata_out = read_word | stuck_mask;

endmodule
