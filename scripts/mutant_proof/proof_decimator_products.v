// Stubs of the decimator's coefficient products, cut out of the mutant proof's models (run.py).
module proof_outer(input [16:0] a, output [23:0] y);
endmodule
module proof_middle(input [16:0] a, output [27:0] y);
endmodule
module proof_inner(input [16:0] a, output [30:0] y);
endmodule
