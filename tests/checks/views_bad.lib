library (views_bad_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  cell ("views_bad") {
    pin("data_out") {
      direction : output;
    }
  }
}
