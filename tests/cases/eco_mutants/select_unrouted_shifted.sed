# rtl/barito_er_ahb.v
s/& (4'b0001 << phase_index\[1:0\]);/\& (4'b0010 << phase_index[1:0]);/
