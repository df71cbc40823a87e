module case_top (clk,
    rst_n,
    in_a,
    out_q);
 input clk;
 input rst_n;
 input in_a;
 output out_q;

 wire clk_root;
 wire gated_clk;
 wire gated_leaf;
 wire load_enable;
 wire next_data;
 wire enable_copy;
 wire low;
 wire \u_ctrl.enable_q ;
 wire \u_pipe.data_q[0] ;
 wire \u_pipe.data_q[1] ;

 sg13g2_buf_2 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_slgcp_1 \u_pipe.u_gate.u_cell  (.CLK(clk_root),
    .GATE(load_enable),
    .SCE(1'b0),
    .GCLK(gated_clk));
 sg13g2_buf_2 clkbuf_1_gated (.A(gated_clk),
    .X(gated_leaf));
 sg13g2_dfrbpq_1 \u_ctrl.enable_q$_DFF_PP0_  (.CLK(clk_root),
    .D(in_a),
    .RESET_B(rst_n),
    .Q(\u_ctrl.enable_q ));
 sg13g2_dfrbpq_1 \u_pipe.data_q[0]$_DFF_PP0_  (.CLK(gated_leaf),
    .D(next_data),
    .RESET_B(rst_n),
    .Q(\u_pipe.data_q[0] ));
 sg13g2_dfrbpq_1 \u_pipe.data_q[1]$_DFF_PP0_  (.CLK(gated_leaf),
    .D(\u_pipe.data_q[0] ),
    .RESET_B(rst_n),
    .Q(\u_pipe.data_q[1] ));
 sg13g2_nand2_1 _101_ (.A(\u_ctrl.enable_q ),
    .B(in_a),
    .Y(load_enable));
 sg13g2_inv_1 _102_ (.A(in_a),
    .Y(next_data));
 sg13g2_buf_2 _103_ (.A(\u_ctrl.enable_q ),
    .X(enable_copy));
 sg13g2_buf_2 output1 (.A(\u_pipe.data_q[1] ),
    .X(out_q));
 sg13g2_tielo \u_ctrl.tie_low  (.L_LO(low));
 case_link u_link0 (.clk(clk_root),
    .enable(enable_copy),
    .spare(low));
endmodule
