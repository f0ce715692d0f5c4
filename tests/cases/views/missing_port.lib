library (block_ss) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("block") {
    pin("clk_core") {
      direction : input;
      clock : true;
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
