# rtl/barito_er_input.v
s/assign unrouted = (hold_valid | capture_valid) \& ~(|launch_mask);/assign unrouted = capture_valid \& ~(|launch_mask);/
