// Simulation model of fakeregfile_64x64

// Writes into the accumulator register files, by sum (0 for AC, 1 for AP) and lane, which the
// bench counts against the pixels of the iterations that accumulate.
package accumulator_trace;
  int writes [2][4];
endpackage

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
  logic [63:0] stuck_one;
  logic [63:0] stuck_zero;
  logic [63:0] coupled_word;
  logic [5:0]  address_one;
  logic [5:0]  address_zero;

  string pattern;
  string path;
  int    bit_index;
  int    address_bit;
  int    stuck_value;
  int    last;
  bit    on_address;
  string coupling_pattern;
  int    coupling_bit;
  int    coupling_value;
  bit    coupled;
  int    accumulator_lane;
  int    accumulator_sum;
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
  // With +bist_stuck_raddr=N the fault sits on bit N of the read address instead, so the
  // write port and the array work and only reads through the second port go astray.
  initial begin
    stuck_one = '0;
    stuck_zero = '0;
    address_one = '0;
    address_zero = '0;
    path = $sformatf("%m");
    bit_index = 5;
    stuck_value = 1;
    void'($value$plusargs("bist_stuck_bit=%d", bit_index));
    void'($value$plusargs("bist_stuck_at=%d", stuck_value));
    on_address = $value$plusargs("bist_stuck_raddr=%d", address_bit);
    if ($value$plusargs("bist_stuck=%s", pattern)) begin
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        last = start + pattern.len() - 1;
        if (path.substr(start, last) == pattern) begin
          if (on_address && stuck_value == 0) begin
            address_zero[address_bit] = 1'b1;
          end else if (on_address) begin
            address_one[address_bit] = 1'b1;
          end else if (stuck_value == 0) begin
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
    if (address_one != '0 || address_zero != '0) begin
      $display("%m: read address bit %0d stuck at %0d", address_bit, stuck_value != 0);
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
      read_word <= memory[(raddr_in | address_one) & ~address_zero];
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
    if ($value$plusargs("bist_coupling=%s", coupling_pattern) && coupling_bit >= 0 && coupling_bit < 63) begin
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

  assign rdata_out = (coupled_word | stuck_one) & ~stuck_zero;

  // find the lane and sum of this instance
  initial begin
    string name;
    name = $sformatf("%m");
    accumulator_lane = -1;
    accumulator_sum = 0;
    for (int start = 0; start + 10 < name.len(); start++) begin
      if (name.substr(start, start + 4) == "u_acc" && name.substr(start + 6, start + 9) == ".u_a") begin
        accumulator_lane = name.substr(start + 5, start + 5).atoi();
        accumulator_sum = (name.substr(start + 10, start + 10) == "p") ? 1 : 0;
      end
    end
  end

  // record each write
  always @(posedge wclk) begin
    if (accumulator_lane >= 0 && wen_in === 1'b1) begin
      accumulator_trace::writes[accumulator_sum][accumulator_lane]++;
    end
  end

  // count the longest run of back-to-back accesses on either port for +macro_activity
  initial begin
    show_activity = $test$plusargs("macro_activity");
    burst = 0;
    longest_burst = 0;
  end

  always @(posedge wclk) begin
    if (show_activity) begin
      burst = (wen_in === 1'b1 || ren_in === 1'b1) ? burst + 1 : 0;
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
