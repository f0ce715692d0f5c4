library (kit) {
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
}
