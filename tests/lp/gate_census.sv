module gate_census_probe (
  input logic CLK,
  input logic GCLK
);

  string path;

  initial begin
    path = $sformatf("%m");
    gate_census_pkg::clock_edges[path] = 0;
    gate_census_pkg::gated_edges[path] = 0;
    gate_census_pkg::active_edges[path] = 0;
  end

  always @(posedge CLK) begin
    if (gate_census_pkg::quiet) begin
      gate_census_pkg::clock_edges[path]++;
    end
  end

  always @(posedge GCLK) begin
    if (gate_census_pkg::quiet && GCLK === 1'b1) begin
      gate_census_pkg::gated_edges[path]++;
    end
    if (gate_census_pkg::armed && !gate_census_pkg::quiet && GCLK === 1'b1) begin
      gate_census_pkg::active_edges[path]++;
    end
  end

endmodule

// every clock gate of the RTL and of the netlists is one of the kit's cells
bind ICGx1_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx3_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_R gate_census_probe u_census (.CLK(CLK), .GCLK(GCLK));
