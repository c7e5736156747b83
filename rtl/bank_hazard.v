module bank_hazard (
    input [9:0] qp,
    input last_valid,
    input [9:0] last_qp,
    input second_valid,
    input [9:0] second_qp,
    input third_valid,
    input [9:0] third_qp,
    output conflict,
    output bypass,
    output [1:0] distance
);

    wire match_last = last_valid & (qp == last_qp);
    wire match_second = second_valid & (qp == second_qp);
    wire match_third = third_valid & (qp == third_qp);

    assign conflict = last_valid & (qp[1:0] == last_qp[1:0]) & (qp[9:2] != last_qp[9:2]);
    assign bypass = match_last | match_second | match_third;
    assign distance = match_last ? 2'd1 : (match_second ? 2'd2 : 2'd3);

endmodule
