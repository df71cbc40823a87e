# rtl/barito_link_queue.v
s/  wire insert_key_zero = insert_deadline == time_now;/  wire insert_key_zero = insert_deadline == time_plus_one;/
