// Scan shift testbench for the stitched isu netlist.
`timescale 1ns/10ps

module isu_scan_tb;

  localparam real PERIOD = 10.0;  // shift clock of the shift constraints

  logic        clk = 1'b0;
  logic        clk_sensor = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clken = 1'b0;  // the register clock then runs through its gate's test enable alone
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Only the clocks, the reset and the test ports are driven. The rest float, since shift ignores the D inputs.
  isu dut (
    .clk        (clk),
    .clk_sensor (clk_sensor),
    .rst_n      (rst_n),
    .reg_clken  (reg_clken),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD * 2) clk_sensor = ~clk_sensor;

  int errors = 0;

  `include "scan_chains.svh"

  // STIMULUS
  // Each chain is first flushed with zeros, which checks the order through the inversion parity alone, and then
  // loaded with random bits.
  localparam int FLUSH = MAX_LENGTH + 8;
  localparam int EDGES = FLUSH + MAX_LENGTH + 32;

  logic stream [CHAIN_COUNT][EDGES];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // After a number of edges the flop at a position holds the bit shifted in that many edges earlier
  task automatic check_flop(input int chain, input int position, input logic parity, input int edges,
                            input string name, input logic qn);
    logic expected;
    expected = stream[chain][edges - position] ^ parity;
    if (qn !== expected) begin
      report_error($sformatf("chain %0d position %0d (%s) holds %b, expected %b", chain, position, name, qn,
                             expected));
    end
  endtask

  // SHIFT
  // scan_in changes a quarter period after each rising edge, and scan_out and the flops are checked then
  initial begin
    int seed;
    int length;
    logic expected;

    seed = 32'h5ca7;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        stream[chain][bit_index] = bit_index < FLUSH ? 1'b0 : 1'($random(seed));
      end
    end

    $display("shifting %0d chains of up to %0d flops (%0d flops), %0d edges", CHAIN_COUNT, MAX_LENGTH, FLOP_COUNT,
             EDGES);
    for (int edges = 0; edges <= EDGES; edges++) begin
      for (int chain = 0; chain < CHAIN_COUNT && edges > 0; chain++) begin
        length = chain_length(chain);
        if (edges >= length) begin
          expected = stream[chain][edges - length] ^ chain_parity(chain);
          if (scan_out[chain] !== expected) begin
            report_error($sformatf("scan_out[%0d] after %0d edges is %b, expected %b", chain, edges, scan_out[chain],
                                   expected));
          end
        end
      end
      if (edges == FLUSH || edges == EDGES) begin
        check_flops(edges);
      end
      if (edges < EDGES) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          scan_in[chain] = stream[chain][edges];
        end
        @(posedge clk);
        #(PERIOD / 4);
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
