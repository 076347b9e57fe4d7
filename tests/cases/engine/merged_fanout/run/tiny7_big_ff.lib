/* Strong inverter and buffer for the merged-net cases, ff corner */
library (tiny7_big_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.77;
  nom_temperature : 0;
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
    cell_leakage_power : 1200;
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
          values ("5.5, 30.25", \
                  "9.25, 34");
        }
        cell_fall (delay_wide) {
          values ("5.5, 30.25", \
                  "9.25, 34");
        }
        rise_transition (delay_wide) {
          values ("5.5, 55", \
                  "5.5, 55");
        }
        fall_transition (delay_wide) {
          values ("5.5, 55", \
                  "5.5, 55");
        }
      }
    }
  }

  cell (BUFx12f_ASAP7_75t_R) {
    area : 0.19;
    cell_leakage_power : 2400;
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
          values ("10.5, 35.25", \
                  "14.25, 39");
        }
        cell_fall (delay_wide) {
          values ("10.5, 35.25", \
                  "14.25, 39");
        }
        rise_transition (delay_wide) {
          values ("5.5, 55", \
                  "5.5, 55");
        }
        fall_transition (delay_wide) {
          values ("5.5, 55", \
                  "5.5, 55");
        }
      }
    }
  }
}
