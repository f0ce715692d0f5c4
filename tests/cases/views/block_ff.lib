library (block_ff) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  cell ("block") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("in_valid") {
      direction : input;
    }
    pin("out_valid") {
      direction : output;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
    pin("in_data[1]") {
      direction : input;
    }
    pin("in_data[0]") {
      direction : input;
    }
    }
  }
}
