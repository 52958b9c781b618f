library (grade_no_transition) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  default_max_fanout : 8;
  nom_voltage : 1.08;
  nom_temperature : 125;
  cell (grade_buf_1) {
    area : 7.26;
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.3;
    }
  }
}
