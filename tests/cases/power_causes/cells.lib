/* Hand-written Liberty for the power cause tests: a few cells, round figures. */
library (tiny) {
  capacitive_load_unit (1,pf);
  voltage_unit : "1V";
  nom_voltage : 1.08;
  cell (sg13g2_buf_16) {
    pin (A) { direction : input; capacitance : 0.010; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_buf_4) {
    pin (A) { direction : input; capacitance : 0.004; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_4) {
    pin (A) { direction : input; capacitance : 0.004; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (B) { direction : input; capacitance : 0.002; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_slgcp_1) {
    pin (CLK) { direction : input; clock : true; capacitance : 0.003; }
    pin (GATE) { direction : input; capacitance : 0.001; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 0.002;
      internal_power () {
        rise_power (scalar) { values ("10"); }
        fall_power (scalar) { values ("10"); }
      }
    }
    pin (D) { direction : input; capacitance : 0.001; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (RM_IHPSG13_2P_tiny) {
    pin (A_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.05;
      internal_power () {
        when : "A_MEN";
        rise_power (scalar) { values ("20"); }
        fall_power (scalar) { values ("0"); }
      }
    }
    pin (A_MEN) { direction : input; capacitance : 0.01; }
    pin (B_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.05;
      internal_power () {
        rise_power (scalar) { values ("20"); }
        fall_power (scalar) { values ("0"); }
      }
    }
  }
}
