# LATE_DROPS and SENT of release 1.2: a read clears the counter as a write does, and keeps the
# increment of its own cycle.

# CLEAR ON EVERY ACCESS
# The three clear terms drop write_q: its pin takes request & address_q[10], the term's first input.
disconnect _15391_/C
connect _15391_/C _04167_
disconnect _15385_/C
connect _15385_/C _04167_
disconnect _15194_/C
connect _15194_/C _04167_

# READ CLEAR
# LATE_DROPS: not write_q and the clear, from its inverse _04362_. SENT: the clear _04171_ and the
# inverse of write_q, on an and-or spare whose B1 stays low.
disconnect spare_spread01_nor0/A
connect spare_spread01_nor0/A _04362_
disconnect spare_spread01_nor0/B
connect spare_spread01_nor0/B _00135_
create_net eco_late_drops_read
connect spare_spread01_nor0/Y eco_late_drops_read
disconnect spare_spread01_andor0/A1
connect spare_spread01_andor0/A1 _04171_
disconnect spare_spread01_andor0/A2
connect spare_spread01_andor0/A2 net381
create_net eco_sent_read
connect spare_spread01_andor0/X eco_sent_read

# INCREMENT KEPT BY A READ
# Bits 1:0 of LATE_DROPS and bit 0 of SENT take the increment while a read clears the counter. SENT's
# increment is taken from net268, its buffered copy beside the counter, which keeps the new wire short.
disconnect spare_edge00_andor0/A1
connect spare_edge00_andor0/A1 u_cfg.late_increment[0]
disconnect spare_edge00_andor0/A2
connect spare_edge00_andor0/A2 eco_late_drops_read
disconnect spare_edge00_andor0/B1
connect spare_edge00_andor0/B1 _04364_
create_net eco_late_drops_0
connect spare_edge00_andor0/X eco_late_drops_0
disconnect u_cfg.late_drops\[0\]$_DFF_PP0_/D
connect u_cfg.late_drops\[0\]$_DFF_PP0_/D eco_late_drops_0

disconnect spare_edge00_mux0/A0
connect spare_edge00_mux0/A0 _04369_
disconnect spare_edge00_mux0/A1
connect spare_edge00_mux0/A1 u_cfg.late_increment[1]
disconnect spare_edge00_mux0/S
connect spare_edge00_mux0/S eco_late_drops_read
create_net eco_late_drops_1
connect spare_edge00_mux0/X eco_late_drops_1
disconnect u_cfg.late_drops\[1\]$_DFF_PP0_/D
connect u_cfg.late_drops\[1\]$_DFF_PP0_/D eco_late_drops_1

disconnect spare_spread02_mux0/A0
connect spare_spread02_mux0/A0 _04464_
disconnect spare_spread02_mux0/A1
connect spare_spread02_mux0/A1 net268
disconnect spare_spread02_mux0/S
connect spare_spread02_mux0/S eco_sent_read
create_net eco_sent_0
connect spare_spread02_mux0/X eco_sent_0
disconnect u_cfg.sent\[0\]$_DFFE_PP0P_/D
connect u_cfg.sent\[0\]$_DFFE_PP0P_/D eco_sent_0
