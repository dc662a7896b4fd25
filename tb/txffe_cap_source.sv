module txffe_cap_source
  import txffe_tb_pkg::*;
(
  input logic cap_clk,
  output logic cap_valid,
  output logic [15:0] cap_data
);

  timeunit 1ns;
  timeprecision 100fs;

  logic [15:0] samples[2 * CAPTURE_SAMPLES];
  bit enable;
  int base;
  int sent;
  int limit;
  int gap_percent;

  initial begin
    $readmemh("tests/cases/cap_samples.hex", samples);
    enable = 0;
    base = 0;
    sent = 0;
    limit = 0;
    gap_percent = 0;
    cap_valid = 0;
    cap_data = 0;
  end

  function automatic logic [15:0] sample(input int index);
    return samples[(base + index) % (2 * CAPTURE_SAMPLES)];
  endfunction

  // samples change half a cycle after the rising edge
  always @(negedge cap_clk) begin
    if (enable && sent < limit && $urandom_range(99) >= gap_percent) begin
      cap_valid <= 1'b1;
      cap_data <= sample(sent);
      sent <= sent + 1;
    end else begin
      cap_valid <= 1'b0;
      cap_data <= 16'($urandom);
    end
  end

  function automatic void begin_stream(input int first, input int count, input int gaps);
    base = first;
    sent = 0;
    limit = count;
    gap_percent = gaps;
    enable = 1;
  endfunction

  task automatic wait_sent(input int count);
    while (sent < count)
      @(posedge cap_clk);
  endtask

  function automatic void stop();
    enable = 0;
  endfunction

endmodule
