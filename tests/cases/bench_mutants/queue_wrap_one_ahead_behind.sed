# rtl/barito_link_queue.v
s/      wire \[11:0\] new_after = insert_deadline - deadline;/      wire [11:0] new_after = insert_deadline - deadline - {10'd0, deadline[11] \& ~insert_deadline[11], 1'b0};/
