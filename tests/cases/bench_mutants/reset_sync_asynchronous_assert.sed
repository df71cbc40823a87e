# rtl/barito_reset_sync.v
s/  assign rst_n_out = test_mode ? rst_n_in : second_stage;/  assign rst_n_out = test_mode ? rst_n_in : second_stage \& rst_n_in;/
