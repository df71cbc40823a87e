# rtl/barito_link_output.v
s/      valid_q <= ~link_ready & ~turns_late;/      valid_q <= ~link_ready;/
