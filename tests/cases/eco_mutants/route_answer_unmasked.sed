# rtl/barito_er_input.v
s/assign table_rdata = table_data & {16{table_answer}};/assign table_rdata = table_data;/
