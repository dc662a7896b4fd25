package gate_xcheck_pkg;

  bit armed;
  int unsigned gates;
  int unsigned unknown;

endpackage

// The check starts once all three resets have been released for 8 core_clk cycles, which covers the
// core reset's 6 synchronous stages to the partitions. It then stays on through later resets.
module gate_xcheck_arm (
  input logic core_clk,
  input logic core_rst_n,
  input logic cap_rst_n,
  input logic reg_rst_n
);

  int unsigned released = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && cap_rst_n === 1'b1 && reg_rst_n === 1'b1) begin
      released++;
      if (released >= 8) begin
        gate_xcheck_pkg::armed = 1'b1;
      end
    end else begin
      released = 0;
    end
  end

  final begin
    $display("gate xcheck: %0d clock gates, %0d with an unknown enable after reset", gate_xcheck_pkg::gates,
             gate_xcheck_pkg::unknown);
  end

endmodule

module gate_xcheck_probe (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  int unsigned misses = 0;

  initial begin
    gate_xcheck_pkg::gates++;
  end

  // the latch takes ENA and SE through the low phase, so the values at the rising edge decide it
  always @(posedge CLK) begin
    if (gate_xcheck_pkg::armed && CLK === 1'b1 && ($isunknown(ENA) || $isunknown(SE))) begin
      if (misses == 0) begin
        gate_xcheck_pkg::unknown++;
        $error("%m: clock gate enable unknown after reset (ENA %b, SE %b)", ENA, SE);
      end
      misses++;
    end
  end

endmodule

bind txffe gate_xcheck_arm u_gate_xcheck_arm (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .cap_rst_n  (cap_rst_n),
  .reg_rst_n  (reg_rst_n)
);

bind ICGx1_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2p67DC_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx3_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4DC_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5p33DC_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx6p67DC_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx8DC_ASAP7_75t_R gate_xcheck_probe u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
