# rtl/barito_link_queue.v
s/    end else if (removal & ~insert) begin/    end else if (removal) begin/
