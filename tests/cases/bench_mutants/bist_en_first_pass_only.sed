# rtl/barito_er_bist_ctrl.v
s/      bus_en <= ((phase == ENTRY) \& (step != 4'd0)) | (phase == MARCH) | ((phase == EXIT) \& (step == 4'd0));/      bus_en <= ((phase == ENTRY) \& (step != 4'd0)) | ((phase == MARCH) \& ~pass);/
