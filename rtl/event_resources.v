module event_resources (
    input [3:0] kind,
    output uses_grant,
    output uses_cpl,
    output uses_rtx,
    output uses_continuation
);

    // kinds: 0 SEND, 1 OPEN, 2 CLOSE, 3 BADOP, 4 ACK, 5 NAK, 6 SACK,
    // 7 FATAL_NAK, 8 TIMER, 9 CONT_RTX, 10 CONT_FATAL
    assign uses_grant = (kind <= 4'd3);
    assign uses_cpl = (kind == 4'd1) | (kind == 4'd2) | ((kind >= 4'd4) & (kind <= 4'd8)) | (kind == 4'd10);
    assign uses_rtx = (kind == 4'd5) | (kind == 4'd6) | (kind == 4'd8) | (kind == 4'd9);
    assign uses_continuation = (kind >= 4'd5) & (kind <= 4'd9);

endmodule
