# rtl/barito_er_input.v
s/  wire older_late_next = older_late | ((older_event\[26:15\] - time_next) >= 12'd2048);/  wire older_late_next = older_late | (((older_event[26:15] - time_next) \& 12'hFDF) >= 12'd2048);/
