# rtl/barito_er_bist_ctrl.v
s/wire starting = ~busy & (bist_start | request);/wire starting = ~busy \& bist_start;/
