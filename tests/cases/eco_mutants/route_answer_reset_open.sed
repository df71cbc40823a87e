# rtl/barito_er_input.v
s/table_answer <= 1'b0;/table_answer <= 1'b1;/
