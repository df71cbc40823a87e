# rtl/barito_link_queue.v
s/      head_word = head_word | (entry_data\[32\*index +: 32\] \& {32{first_on_time\[index\]}});/      head_word = head_word | (entry_data[32*index +: 32] \& {32{first_on_time[index]}} \& ((index == 7) ? 32'hFFFF_FF7F : 32'hFFFF_FFFF));/
