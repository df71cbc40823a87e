# rtl/barito_link_queue.v
s/  wire insert_late_next = (insert_key_zero & step_one) | (insert_key_one & step_two);/  wire insert_late_next = insert_key_zero \& step_one;/
