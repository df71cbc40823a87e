# rtl/barito_link_queue.v
s/  wire any_on_time_next = step_two ? on_time_step_two : (step_one ? on_time_step_one : on_time_step_zero);/  wire any_on_time_next = step_two ? on_time_step_one : (step_one ? on_time_step_one : on_time_step_zero);/
