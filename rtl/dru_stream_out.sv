// Output stream port

module dru_stream_out #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;

  // drop valid as soon as reset is asserted
  assign port_valid = valid_q & port_rst_n;
  assign port_data = data_q;

  // accept while the skid register is empty
  assign in_ready = ~skid_valid;

  // reload the port register when it is empty or taken
  assign load = ~valid_q | port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= skid_valid | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= skid_valid ? skid_data : in_data;
    end
  end

  // hold a word that arrives while the port stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the skid data on every cycle that it is empty rather than on a stall
  // only, which keeps port_ready off its enables.
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
