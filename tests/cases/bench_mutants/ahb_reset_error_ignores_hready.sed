# rtl/barito_er_ahb.v
s/      resp_out <= ~ready_out & ~ahb_hready;/      resp_out <= ~ready_out;/
