# rtl/barito_er_input.v
s/table_answer <= table_capture;/table_answer <= table_read;/
