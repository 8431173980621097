// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0]    rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [63:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [63:0] memory [256];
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

  // A write returns the old word and replaces the stored one. Without an
  // access the output holds, which keeps two-state runs deterministic.
  always @(posedge clk) begin
    if (ce_in) begin
      read_word <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  assign rd_out = read_word | stuck_mask;

endmodule
