// Fixture: every partition pin behind a single buffer, or unread.
module channel (d, q);
 input [1:0] d;
 output q;
 wire n1;
 BUFx2_ASAP7_75t_L input1 (.A(d[0]),
    .Y(n1));
 BUFx2_ASAP7_75t_L output1 (.A(n1),
    .Y(q));
endmodule
