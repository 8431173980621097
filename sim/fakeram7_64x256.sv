// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0]   rd_out,
  input  logic [5:0]     addr_in,
  input  logic           we_in,
  input  logic [255:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [255:0] memory [64];
  logic [255:0] read_word;
  logic [255:0] stuck_one;
  logic [255:0] stuck_zero;
  logic [255:0] coupled_word;

  string pattern;
  string path;
  int    bit_index;
  int    stuck_value;
  int    last;
  string coupling_pattern;
  int    coupling_bit;
  int    coupling_value;
  bit    coupled;
  bit    show_activity;
  int    burst;
  int    longest_burst;

  // clear the array
  initial begin
    foreach (memory[i]) begin
      memory[i] = '0;
    end
    read_word = '0;
  end

  // Plant a stuck read bit when the instance path contains the pattern, at 1 unless
  // +bist_stuck_at=0 is given. A bare u_m also matches every u_macro. Give the parent as well.
  initial begin
    stuck_one = '0;
    stuck_zero = '0;
    path = $sformatf("%m");
    bit_index = 5;
    stuck_value = 1;
    void'($value$plusargs("bist_stuck_bit=%d", bit_index));
    void'($value$plusargs("bist_stuck_at=%d", stuck_value));
    if ($value$plusargs("bist_stuck=%s", pattern)) begin
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        last = start + pattern.len() - 1;
        if (path.substr(start, last) == pattern) begin
          if (stuck_value == 0) begin
            stuck_zero[bit_index] = 1'b1;
          end else begin
            stuck_one[bit_index] = 1'b1;
          end
        end
      end
    end
    if (stuck_one != '0 || stuck_zero != '0) begin
      $display("%m: read data bit %0d stuck at %0d", bit_index, stuck_value != 0);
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

  // Plant a coupling fault when the instance path contains the +bist_coupling pattern. While
  // read data bit N (+bist_coupling_bit=N, default 5) holds 1, bit N+1 reads V instead
  // (+bist_coupling_at=V, default 1). Neighbouring bits differ only under the checkerboard
  // background, so a V of 1 shows only there and a V of 0 only under the solid background.
  initial begin
    string name;
    coupled = 1'b0;
    coupling_bit = 5;
    coupling_value = 1;
    name = $sformatf("%m");
    void'($value$plusargs("bist_coupling_bit=%d", coupling_bit));
    void'($value$plusargs("bist_coupling_at=%d", coupling_value));
    if ($value$plusargs("bist_coupling=%s", coupling_pattern) && coupling_bit >= 0 && coupling_bit < 255) begin
      for (int start = 0; start + coupling_pattern.len() <= name.len(); start++) begin
        if (name.substr(start, start + coupling_pattern.len() - 1) == coupling_pattern) begin
          coupled = 1'b1;
        end
      end
    end
    if (coupled) begin
      $display("%m: read data bit %0d reads %0d while bit %0d holds 1", coupling_bit + 1, coupling_value != 0,
               coupling_bit);
    end
  end

  // couple the bits of the word read
  always_comb begin
    coupled_word = read_word;
    if (coupled && read_word[coupling_bit] === 1'b1) begin
      coupled_word[coupling_bit + 1] = coupling_value != 0;
    end
  end

  assign rd_out = (coupled_word | stuck_one) & ~stuck_zero;

  // count the longest run of back-to-back accesses for +macro_activity
  initial begin
    show_activity = $test$plusargs("macro_activity");
    burst = 0;
    longest_burst = 0;
  end

  always @(posedge clk) begin
    if (show_activity) begin
      burst = (ce_in === 1'b1) ? burst + 1 : 0;
      if (burst > longest_burst) begin
        longest_burst = burst;
      end
    end
  end

  final begin
    if (show_activity) begin
      $display("%m: longest access burst %0d cycles", longest_burst);
    end
  end

endmodule
