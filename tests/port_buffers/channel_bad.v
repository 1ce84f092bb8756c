// Fixture: input pin d[0] meets logic without a buffer.
module channel (d, q);
 input [1:0] d;
 output q;
 wire n1;
 AND2x2_ASAP7_75t_L _1_ (.A(d[0]),
    .B(d[1]),
    .Y(n1));
 BUFx2_ASAP7_75t_L output1 (.A(n1),
    .Y(q));
endmodule
