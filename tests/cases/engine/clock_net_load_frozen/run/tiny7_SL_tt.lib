/* SLVT flop with a heavier clock pin, typical corner */
library (tiny7_SL_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.7;
  nom_temperature : 25;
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

  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("0.5, 8");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 80");
    index_2 ("5, 80");
  }

  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.29;
    leakage_power () {
      when : "!CLK & !D";
      value : 18000;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 22000;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 19000;
    }
    leakage_power () {
      when : "CLK & D";
      value : 21000;
    }
    ff (IQN, IQNN) {
      next_state : "!D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 1.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("7.5, 7.5", \
                  "7.5, 7.5");
        }
        fall_constraint (constraint_2x2) {
          values ("7.5, 7.5", \
                  "7.5, 7.5");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
        }
        fall_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
        }
      }
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      max_capacitance : 8;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("19.875, 42.375", \
                  "25.5, 48");
        }
        cell_fall (delay_2x2) {
          values ("19.875, 42.375", \
                  "25.5, 48");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
    }
  }

}
