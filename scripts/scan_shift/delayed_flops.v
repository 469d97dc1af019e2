// Flops with a delayed output

// The cell models switch Q in zero time. Behind a clock tree, a flop whose clock
// arrives a few delta cycles late then samples its neighbour's new Q and a shift
// drops a bit, so each flop here adds 1 ns to Q, well inside the 40 ns shift period.

`timescale 1ns/10ps

module delayed_sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
    wire q;
    wire q_n;
    sg13g2_dfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #1 Q = q;
    assign #1 Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
    wire q;
    wire q_n;
    sg13g2_dfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #1 Q = q;
    assign #1 Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #1 Q = q;
endmodule

module delayed_sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #1 Q = q;
endmodule

module delayed_sg13g2_sdfbbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B,
                                input SCD, input SCE, input SET_B);
    wire q;
    wire q_n;
    sg13g2_sdfbbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B),
                        .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
    assign #1 Q = q;
    assign #1 Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B,
                                input SCD, input SCE);
    wire q;
    wire q_n;
    sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B),
                        .SCD(SCD), .SCE(SCE));
    assign #1 Q = q;
    assign #1 Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B,
                                input SCD, input SCE);
    wire q;
    wire q_n;
    sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B),
                        .SCD(SCD), .SCE(SCE));
    assign #1 Q = q;
    assign #1 Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #1 Q = q;
endmodule

module delayed_sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #1 Q = q;
endmodule
