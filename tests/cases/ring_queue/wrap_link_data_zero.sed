# rtl/barito_link_queue.v
s/^  wire \[32\*N-1:0\] data_ahead = {entry_data\[32\*N-33:0\], entry_data\[32\*N-1 -: 32\]};$/  wire [32*N-1:0] data_ahead = {entry_data[32*N-33:0], 32'd0};/
