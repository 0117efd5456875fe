/* Hand-written Liberty for the power breakdown test: a few cells, round figures. */
library (tiny) {
  capacitive_load_unit (1,pf);
  voltage_unit : "1V";
  nom_voltage : 1.08;
  type (A_1_0) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (sg13g2_buf_4) {
    pin (A) { direction : input; capacitance : 0.004; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_fill_1) {
    area : 1;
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
        rise_power (passive_POWER_2x1) {
          index_1 ("0.1, 0.2");
          values ("10, 10");
        }
        fall_power (scalar) { values ("30"); }
      }
    }
    pin (D) {
      direction : input;
      capacitance : 0.001;
      internal_power () {
        when : "!CLK"
        rise_power (scalar) { values ("4"); }
        fall_power (scalar) { values ("2"); }
      }
      internal_power () {
        rise_power (scalar) { values ("4"); }
        fall_power (scalar) { values ("2"); }
      }
    }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (RM_IHPSG13_2P_tiny) {
    bus (A_ADDR) {
      bus_type : A_1_0;
      direction : input;
      capacitance : 0.01;
      pin (A_ADDR[0]) { capacitance : 0.02; }
    }
    pin (A_CLK) { direction : input; clock : true; capacitance : 0.05; }
  }
}
