`timescale 1ps/1ps

module scan_tb;

  parameter int CHAINS = 4;
  parameter int FLOPS = 0;
  parameter int CYCLES = FLOPS + 256;
  localparam int CHECKED = 128;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift at 100 MHz
  always #5000 clk = ~clk;

  // Each chain must return what went in after exactly as many cycles as it has flops, inverted
  // or not. Unknown bits never match, so a chain that holds an X from the start fails here.
  function automatic bit returns_input(int chain, int length, bit inverted);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - length + 1][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int total;
    int failures;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
      @(posedge clk);
      #1000;
      seen[cycle] = scan_out;
    end

    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = -1;
      for (int candidate = 1; candidate <= CYCLES - CHECKED && length < 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (returns_input(chain, candidate, polarity[0])) begin
            length = candidate;
            inverted = polarity[0];
          end
        end
      end
      if (length < 0) begin
        $display("chain %0d: scan_out[%0d] never repeats scan_in[%0d]", chain, chain, chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops%s", chain, length, inverted ? ", inverted" : "");
        total += length;
      end
    end

    $display("scan flops: %0d in chains, %0d in the netlist", total, FLOPS);
    if (total != FLOPS) begin
      failures++;
    end
    if (failures) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
