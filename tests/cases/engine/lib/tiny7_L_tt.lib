/* Small ASAP7-like library for the engine unit tests: low Vt, typical corner */
library (tiny7_L_tt) {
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

  cell (INVx1_ASAP7_75t_L) {
    area : 0.044;
    cell_leakage_power : 500;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 10;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("9.375, 31.875", \
                  "15, 37.5");
        }
        cell_fall (delay_2x2) {
          values ("9.375, 31.875", \
                  "15, 37.5");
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

  cell (INVx2_ASAP7_75t_L) {
    area : 0.058;
    cell_leakage_power : 1000;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("8.625, 19.875", \
                  "14.25, 25.5");
        }
        cell_fall (delay_2x2) {
          values ("8.625, 19.875", \
                  "14.25, 25.5");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.073;
    cell_leakage_power : 800;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 8;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("16.875, 39.375", \
                  "22.5, 45");
        }
        cell_fall (delay_2x2) {
          values ("16.875, 39.375", \
                  "22.5, 45");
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

  cell (BUFx4_ASAP7_75t_L) {
    area : 0.102;
    cell_leakage_power : 1600;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 16;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("16.125, 27.375", \
                  "21.75, 33");
        }
        cell_fall (delay_2x2) {
          values ("16.125, 27.375", \
                  "21.75, 33");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (NAND2x1_ASAP7_75t_L) {
    area : 0.073;
    cell_leakage_power : 600;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!(A B)";
      max_capacitance : 4;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("10.875, 33.375", \
                  "16.5, 39");
        }
        cell_fall (delay_2x2) {
          values ("10.875, 33.375", \
                  "16.5, 39");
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
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("10.875, 33.375", \
                  "16.5, 39");
        }
        cell_fall (delay_2x2) {
          values ("10.875, 33.375", \
                  "16.5, 39");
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

  cell (NAND2x2_ASAP7_75t_L) {
    area : 0.131;
    cell_leakage_power : 1200;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (B) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "!(A B)";
      max_capacitance : 12;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("10.125, 21.375", \
                  "15.75, 27");
        }
        cell_fall (delay_2x2) {
          values ("10.125, 21.375", \
                  "15.75, 27");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("10.125, 21.375", \
                  "15.75, 27");
        }
        cell_fall (delay_2x2) {
          values ("10.125, 21.375", \
                  "15.75, 27");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (TIEHIx1_ASAP7_75t_L) {
    area : 0.044;
    cell_leakage_power : 300;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.29;
    leakage_power () {
      when : "!CLK & !D";
      value : 1800;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 2200;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 1900;
    }
    leakage_power () {
      when : "CLK & D";
      value : 2100;
    }
    ff (IQN, IQNN) {
      next_state : "!D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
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
          values ("24.375, 46.875", \
                  "30, 52.5");
        }
        cell_fall (delay_2x2) {
          values ("24.375, 46.875", \
                  "30, 52.5");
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

  cell (DFFHQNx2_ASAP7_75t_L) {
    area : 0.306;
    leakage_power () {
      when : "!CLK & !D";
      value : 2800;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 3200;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 2900;
    }
    leakage_power () {
      when : "CLK & D";
      value : 3100;
    }
    ff (IQN, IQNN) {
      next_state : "!D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 1;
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
      max_capacitance : 16;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("23.625, 34.875", \
                  "29.25, 40.5");
        }
        cell_fall (delay_2x2) {
          values ("23.625, 34.875", \
                  "29.25, 40.5");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (DHLx1_ASAP7_75t_L) {
    area : 0.219;
    leakage_power () {
      when : "!D";
      value : 1400;
    }
    leakage_power () {
      when : "D";
      value : 1600;
    }
    latch (IQ, IQN) {
      data_in : "D";
      enable : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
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
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 8;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("20.625, 43.125", \
                  "26.25, 48.75");
        }
        cell_fall (delay_2x2) {
          values ("20.625, 43.125", \
                  "26.25, 48.75");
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
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("16.875, 39.375", \
                  "22.5, 45");
        }
        cell_fall (delay_2x2) {
          values ("16.875, 39.375", \
                  "22.5, 45");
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

  cell (DHLx2_ASAP7_75t_L) {
    area : 0.233;
    leakage_power () {
      when : "!D";
      value : 2400;
    }
    leakage_power () {
      when : "D";
      value : 2600;
    }
    latch (IQ, IQN) {
      data_in : "D";
      enable : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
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
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 16;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("19.875, 31.125", \
                  "25.5, 36.75");
        }
        cell_fall (delay_2x2) {
          values ("19.875, 31.125", \
                  "25.5, 36.75");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("16.125, 27.375", \
                  "21.75, 33");
        }
        cell_fall (delay_2x2) {
          values ("16.125, 27.375", \
                  "21.75, 33");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

}
