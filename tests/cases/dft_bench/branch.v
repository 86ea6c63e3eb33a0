// ============================================================================
// branch.v   One net with two loads, for pin fault injection
// ============================================================================

module branch_top (a, y1, y2);
 input a;
 output y1;
 output y2;

 wire n;

 sg13g2_buf_1 u_drive (.A(a),
    .X(n));
 sg13g2_buf_1 \u_x/load_1  (.A(n ),
    .X(y1));
 sg13g2_buf_1 u_load_2 (.A(n),
    .X(y2));
endmodule
