// Clock, scan inputs and scan output record for the shift runs of the netlists
`timescale 1ns/1ps

module hac_scan_shift_driver #(
  parameter int CHAINS = 1
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift clock, 100 MHz
  localparam real PERIOD_NS = 10.0;

  // Each chain gets its own marker, followed by zeros so that only the marker's
  // edges move through the netlist
  localparam int MARKER_BITS = 64;

  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    logic [31:0] state;
    logic [MARKER_BITS-1:0] bits;
    state = 32'h1d87_2b41 ^ (32'(chain + 1) * 32'h9e37_79b9);
    for (int i = 0; i < MARKER_BITS; i++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      bits[i] = state[0];
    end
    return bits;
  endfunction

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Input and output streams, one character a cycle, sampled at the falling edge
  // where the netlist has settled, before the next input bit is applied
  initial begin
    int cycles;
    string inputs [CHAINS];
    string outputs [CHAINS];
    logic [MARKER_BITS-1:0] markers [CHAINS];

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles=N");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      markers[chain] = marker(chain);
      inputs[chain] = "";
      outputs[chain] = "";
    end
    // Unknown until the first falling edge, so that a flop holds a known
    // value only once the marker has reached it
    scan_in = 'x;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        logic bit_out;
        bit_out = scan_out[chain];
        bit_in = cycle < MARKER_BITS ? markers[chain][cycle] : 1'b0;
        outputs[chain] = {outputs[chain], bit_out === 1'b1 ? "1" : bit_out === 1'b0 ? "0" : "x"};
        inputs[chain] = {inputs[chain], bit_in ? "1" : "0"};
        scan_in[chain] = bit_in;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %0d IN %s", chain, inputs[chain]);
      $display("SCAN %0d OUT %s", chain, outputs[chain]);
    end
    $display("SCAN END %0d cycles", cycles);
    $finish;
  end

endmodule
