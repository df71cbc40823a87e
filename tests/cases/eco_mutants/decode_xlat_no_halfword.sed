# rtl/barito_er_ahb.v
s/& (phase_word | phase_half);/\& phase_word;/
