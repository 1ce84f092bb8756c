// Fixture of the port-buffer check: a top with two ports wired by abutment
// to partition pins and one port that meets a top cell.
module windsock (a, y, z);
 input [1:0] a;
 output y;
 input z;
 wire n1;
 channel channel_0 (.d({a[1],
    a[0]}),
    .q(y));
 BUFx2_ASAP7_75t_L input1 (.A(z),
    .Y(n1));
endmodule
