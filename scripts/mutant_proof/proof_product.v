module proof_product(input [17:0] a, input [15:0] b, output [33:0] y);
endmodule
