# rtl/barito_link_queue.v
s/  wire       removal = take | drop_head;/  wire       removal = take;/
