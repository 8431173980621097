// Input stream port

module dru_stream_in #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             enable,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic                  ready_q;
  logic                  pin_valid;
  logic [WIDTH-1:0]      pin_data;
  logic [1:0][WIDTH-1:0] skid_data;
  logic [1:0]            skid_count;
  logic [1:0]            count_next;
  logic                  skid_head;
  logic                  skid_tail;
  logic                  skid_push;
  logic                  skid_pop;

  // drop ready as soon as reset is asserted
  assign port_ready = ready_q & port_rst_n;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= port_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= port_data;
  end

  // present the oldest word
  assign out_valid = (skid_count != 2'd0) | pin_valid;
  assign out_data = (skid_count != 2'd0) ? skid_data[skid_head] : pin_data;

  // park a pin word that is not taken
  assign skid_pop = (skid_count != 2'd0) & out_ready;
  assign skid_push = pin_valid & ((skid_count != 2'd0) | ~out_ready);
  assign count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // A pin word is copied into the free tail entry even when it goes straight
  // out, which keeps out_ready off the data enables. The entry only counts
  // once the tail moves.
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      skid_data[skid_tail] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= count_next;
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
    end
  end

  // Ready counts the word that may still arrive on the current ready, so the
  // two skid entries hold everything in flight when out_ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & ((count_next == 2'd0) | ((count_next == 2'd1) & ~ready_q));
    end
  end

endmodule
