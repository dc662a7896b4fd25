module ffe_csa #(
  parameter int COUNT = 3,
  parameter int WIDTH = 13
) (
  input  logic [COUNT-1:0][WIDTH-1:0] term,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  localparam int GROUPS = COUNT / 3;
  localparam int NEXT = COUNT - GROUPS;

  if (COUNT == 1) begin : single
    assign sum = term[0];
    assign carry = '0;
  end else if (COUNT == 2) begin : pair
    assign sum = term[0];
    assign carry = term[1];
  end else begin : level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // full adder rows
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = term[3*g];
      assign b = term[3*g+1];
      assign c = term[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    // terms left over
    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : rest
      assign reduced[r-GROUPS] = term[r];
    end

    ffe_csa #(
      .COUNT (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .term  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
