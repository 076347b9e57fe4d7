/* Strong inverter and buffer for the merged-net cases, ss corner */
library (tiny7_big_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.63;
  nom_temperature : 100;
  nom_process : 1;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  lu_table_template (delay_wide) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("1, 100");
  }

  cell (INVx11_ASAP7_75t_R) {
    area : 0.16;
    cell_leakage_power : 150;
    pin (A) {
      direction : input;
      capacitance : 2.0;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 200;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_wide) {
          values ("11, 60.5", \
                  "18.5, 68");
        }
        cell_fall (delay_wide) {
          values ("11, 60.5", \
                  "18.5, 68");
        }
        rise_transition (delay_wide) {
          values ("11, 110", \
                  "11, 110");
        }
        fall_transition (delay_wide) {
          values ("11, 110", \
                  "11, 110");
        }
      }
    }
  }

  cell (BUFx12f_ASAP7_75t_R) {
    area : 0.19;
    cell_leakage_power : 300;
    pin (A) {
      direction : input;
      capacitance : 2.0;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 200;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_wide) {
          values ("21, 70.5", \
                  "28.5, 78");
        }
        cell_fall (delay_wide) {
          values ("21, 70.5", \
                  "28.5, 78");
        }
        rise_transition (delay_wide) {
          values ("11, 110", \
                  "11, 110");
        }
        fall_transition (delay_wide) {
          values ("11, 110", \
                  "11, 110");
        }
      }
    }
  }
}
