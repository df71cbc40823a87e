# rtl/barito_link_queue.v
s/    end else if (insert & ~removal) begin/    end else if (insert) begin/
