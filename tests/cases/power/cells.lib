library (power_case_cells) {
  cell (sg13g2_buf_2) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_dfrbpq_1) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
      clear : "!RESET_B";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L ,\
               L - H : - : H ,\
               H - - : - : N ";
    }
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (GATE) { direction : input; clock_gate_enable_pin : true; }
    pin (SCE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK * int_GATE"; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
  cell (sg13g2_fill_1) {
    area : 1.8144;
  }
}
