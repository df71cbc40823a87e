# rtl/barito_link_rx_buffer.v
s/      credit_pulse <= 1'b0;/      credit_pulse <= clk ? pop : credit_pulse;/
