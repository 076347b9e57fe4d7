/* Two inverters and two buffers in two threshold flavours, for the engine self check */
library (tiny) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1nW";
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 50");
    index_2 ("1, 5");
  }
  cell (INV_L) {
    area : 1.0;
    cell_footprint : inv;
    cell_leakage_power : 5.0;
    pin (A) { direction : input; capacitance : 1.0; }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) { values ("10, 14", "12, 16"); }
        cell_fall (delay_2x2) { values ("10, 14", "12, 16"); }
        rise_transition (delay_2x2) { values ("10, 20", "12, 22"); }
        fall_transition (delay_2x2) { values ("10, 20", "12, 22"); }
      }
    }
  }
  cell (INV_R) {
    area : 1.0;
    cell_footprint : inv;
    cell_leakage_power : 0.5;
    pin (A) { direction : input; capacitance : 1.0; }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) { values ("14, 18", "16, 20"); }
        cell_fall (delay_2x2) { values ("14, 18", "16, 20"); }
        rise_transition (delay_2x2) { values ("12, 24", "14, 26"); }
        fall_transition (delay_2x2) { values ("12, 24", "14, 26"); }
      }
    }
  }
  cell (BUF_L) {
    area : 1.5;
    cell_footprint : buf;
    leakage_power () { value : 8.0; when : "A"; }
    leakage_power () { value : 6.0; when : "!A"; }
    pin (A) { direction : input; capacitance : 1.0; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("20, 24", "22, 26"); }
        cell_fall (delay_2x2) { values ("20, 24", "22, 26"); }
        rise_transition (delay_2x2) { values ("10, 20", "12, 22"); }
        fall_transition (delay_2x2) { values ("10, 20", "12, 22"); }
      }
    }
  }
}
