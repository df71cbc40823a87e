VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 13 ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 0 0 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 1920 0 ) N ;
    - _102_ sg13g2_inv_1 + PLACED ( 3840 0 ) N ;
    - _103_ sg13g2_buf_2 + PLACED ( 5760 0 ) N ;
    - clkbuf_0_clk sg13g2_buf_2 + PLACED ( 0 3780 ) FS ;
    - clkbuf_1_gated sg13g2_buf_2 + PLACED ( 1920 3780 ) FS ;
    - output1 sg13g2_buf_2 + PLACED ( 3840 3780 ) FS ;
    - u_ctrl.enable_q$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 0 7560 ) N ;
    - u_ctrl.tie_low sg13g2_tielo + PLACED ( 9600 7560 ) N ;
    - u_link0 case_link + FIXED ( 20000 0 ) N ;
    - u_pipe.data_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 0 11340 ) FS ;
    - u_pipe.data_q\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 9600 11340 ) FS ;
    - u_pipe.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 0 15120 ) N ;
END COMPONENTS
END DESIGN
