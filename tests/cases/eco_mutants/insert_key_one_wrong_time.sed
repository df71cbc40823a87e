# rtl/barito_link_queue.v
s/  wire insert_key_one = insert_deadline == time_plus_one;/  wire insert_key_one = insert_deadline == time_now;/
