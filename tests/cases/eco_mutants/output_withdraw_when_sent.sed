# rtl/barito_link_output.v
s/  wire held_turns_late = valid_q & ~link_ready & turns_late;/  wire held_turns_late = valid_q \& turns_late;/
