# rtl/barito_er.v
/^  barito_link u_link0 (/,/^  );/s/    .rst_n        (link_rst_n),/    .rst_n        (test_mode ? link_rst_n : u_reset_sync.first_stage),/
