# rtl/barito_reset_sync.v
s/      second_stage <= first_stage;/      second_stage <= 1'b1;/
